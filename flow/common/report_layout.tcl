# Layout timing and utilization

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)

# After the tree, the port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
if {[info exists ::env(PRE_TIMING_TCL)]} {
  source $::env(PRE_TIMING_TCL)
}
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Read the extracted parasitics of a finished layout, and estimate them from the placement before.
if {[info exists ::env(SPEF_IN)]} {
  read_spef $::env(SPEF_IN)
} else {
  estimate_parasitics -placement
}

# utilization of the area outside the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
puts [format "utilization outside macros %.1f%%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# setup and hold over both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
