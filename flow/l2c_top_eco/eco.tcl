# ECC log ECO on the routed top

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(LAYER_RC)
source $::env(FASTROUTE_TCL)
source $::env(EDITS_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_OUT) w]

proc log {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_new_nets $name
  }
  return $net
}

set eco_new_nets {}
set touched [dict create]
set start [clock seconds]
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}

# Keep every net's global route, so that only the nets changed below route again.
global_route -start_incremental

# The windows, one for each group of the log's multiplexers: ECO_WINDOWS holds NAME x0 y0 x1 y1
# in um for each, separated by semicolons. Each is freed of its fill.
set windows [dict create]
foreach item [split $::env(ECO_WINDOWS) ";"] {
  if {[string trim $item] eq ""} {
    continue
  }
  lassign [string trim $item] name x0 y0 x1 y1
  dict set windows $name [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
proc window_name {name} {
  return "ecc_log_${name}_window"
}
set fill_removed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name window} $windows {
    lassign $window left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] $name]
      odb::dbInst_destroy $inst
      break
    }
  }
}
dict for {name window} $windows {
  set count [llength [lsearch -all -index 2 -exact $fill_removed $name]]
  log "window [window_name $name] at [lmap value $window {expr {$value / double($dbu)}}] um: $count fill cells removed"
}

# lock every placed cell, so that only the patch moves
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log "[llength $locked] cells locked"

# cut the old drivers off the root nets
set old_drivers {}
foreach name $eco_roots {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: root net $name is not in the database"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: root net $name had $drivers drivers"
  }
  dict set touched $name 1
}
log "[llength $eco_roots] root nets cut from their old drivers"

# add the patch cells at the centres of their windows
set added {}
set window_of [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins window_key
  if {![dict exists $windows $window_key]} {
    error "eco: $name names no window $window_key"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [find_net $net_name]
    dict set touched $net_name 1
  }
  lassign [dict get $windows $window_key] left bottom right top
  $inst setLocation [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set window_of $name $window_key
}
log "[llength $added] patch cells added, [llength $eco_new_nets] new nets"

# move the log's pins off select nets that other logic shares
foreach split $eco_splits {
  lassign $split shared_name new_name pins
  set shared [$block findNet $shared_name]
  set new [$block findNet $new_name]
  if {$shared eq "NULL" || $new eq "NULL"} {
    error "eco: split of $shared_name to $new_name lacks a net"
  }
  foreach item $pins {
    lassign $item inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne $shared} {
      error "eco: $inst_name/$pin is not on $shared_name"
    }
    $iterm disconnect
    $iterm connect $new
  }
  dict set touched $shared_name 1
  log "[llength $pins] pins moved from $shared_name to $new_name"
  # A shared net left with no load is dead, and so is its driver.
  set left 0
  set source ""
  foreach iterm [$shared getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } else {
      incr left
    }
  }
  if {$left == 0 && [llength [$shared getBTerms]] == 0 && $source ne ""} {
    lappend old_drivers $source
  }
}

# Sweep gates that no longer drive anything. Their input nets lose a pin and route again.
set swept {}
set candidates [lsort -unique [lmap inst $old_drivers {$inst getName}]]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    if {[lsearch -exact $added $inst] >= 0} {
      error "eco: patch cell [$inst getName] drives nothing"
    }
    lappend swept [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
      }
      dict set touched [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          lappend next [[$load getInst] getName]
        }
      }
    }
    log "swept [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
  }
  set candidates [lsort -unique $next]
}
log "[llength $swept] dead gates swept"

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Fence each window's cells into it while they are placed and sized.
set fences [dict create]
dict for {name window} $windows {
  lassign $window left bottom right top
  set region [odb::dbRegion_create $block [window_name $name]]
  odb::dbBox_create $region $left $bottom $right $top
  dict set fences $name [list $region [odb::dbGroup_create $region [window_name $name]]]
}
foreach inst $added {
  [lindex [dict get $fences [dict get $window_of [$inst getName]]] 1] addInst $inst
}

proc check_windows {when} {
  set outside 0
  foreach inst $::added {
    set box [$inst getBBox]
    lassign [dict get $::windows [dict get $::window_of [$inst getName]]] left bottom right top
    if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
      log "outside its window $when: [$inst getName] at [$box xMin] [$box yMin]"
      incr outside
    }
  }
  if {$outside} {
    error "eco: $outside patch cells lie outside their windows $when"
  }
}

# place the patch in its windows
detailed_placement
check_windows "after placement"
check_placement -verbose
dict for {name window} $windows {
  set count [llength [lsearch -all -exact [dict values $window_of] $name]]
  log "[window_name $name]: $count patch cells placed"
}

# Time the patch as placed, with the wires estimated from the placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
log "placed: worst setup [format %.3f [worst_slack -max]] ns"

# Route the changed nets again from scratch. Their old wires would end at pins that moved
# or no longer exist.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
log "[llength $rerouted] nets to route again: [join $rerouted { }]"
global_route -end_incremental
log "global routing done after [expr {[clock seconds] - $start}] s"

# Repair the patch's setup on the global routes. Only the patch's own cells and the nets that
# it drives may change, and any buffer that the repair adds joins the patch in the window.
estimate_parasitics -global_routing
log "routed globally: worst setup [format %.3f [worst_slack -max]] ns"
# The west data drivers and their gates are sized by the edits and kept as they are: the repair,
# timing without the margin of the extraction factor, traded them for smaller cells and chains.
set fixed [dict create]
foreach name $eco_fixed {
  dict set fixed $name 1
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  if {![dict exists $fixed [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
foreach inst $added {
  if {[dict exists $fixed [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

global_route -start_incremental
repair_timing -setup -sequence $::env(ECO_REPAIR_MOVES) -setup_margin $::env(ECO_REPAIR_MARGIN)
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    # A repair cell joins the window nearest to where the repair put it.
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    dict for {name window} $windows {
      lassign $window left bottom right top
      set dx [expr {max(0, max($left - $x, $x - $right))}]
      set dy [expr {max(0, max($bottom - $y, $y - $top))}]
      if {$dx + $dy < $best} {
        set best [expr {$dx + $dy}]
        set nearest $name
      }
    }
    log "repair added [$inst getName] ([[$inst getMaster] getName]) in [window_name $nearest]"
    lappend added $inst
    dict set window_of [$inst getName] $nearest
    [lindex [dict get $fences $nearest] 1] addInst $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
global_connect
detailed_placement
check_windows "after the repair"
global_route -end_incremental
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
estimate_parasitics -global_routing
log "repaired: worst setup [format %.3f [worst_slack -max]] ns"
dict for {name fence} $fences {
  lassign $fence region group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
set sizes {}
foreach inst $added {
  lappend sizes [[$inst getMaster] getName]
}
log "patch cells [join [lsort $sizes] { }]"

# Judge the attempt on the global routes before detailed routing: the routes' estimates are
# written as parasitics and timed in a session of their own, as the check of the changed nets
# times extracted ones (func mode, slow corner, capacitance scaled by its factor). Detailed
# routing starts only at ECO_GRT_MIN_SLACK or better.
set grt_db $::env(REPORT_DIR)/eco_grt.odb
write_db $grt_db
estimate_parasitics -global_routing -spef_file $::env(REPORT_DIR)/eco_grt.spef
set grt_spef [lindex [lsort [glob -nocomplain $::env(REPORT_DIR)/eco_grt*slow*.spef $::env(REPORT_DIR)/eco_grt.spef]] 0]
set stream [open $::env(REPORT_DIR)/eco_grt_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set judge_report $::env(REPORT_DIR)/eco_grt_judge.txt
exec env LIBS=$::env(ECO_JUDGE_LIBS) CAP_SCALE=$::env(ECO_JUDGE_CAP) SDC_IN=$::env(ECO_JUDGE_SDC) MODE=func CORNER=slow \
  DB_IN=$grt_db SPEF_IN=$grt_spef NETS_FILE=$::env(REPORT_DIR)/eco_grt_nets.txt REPORT_OUT=$judge_report \
  {*}$::env(ECO_JUDGE) > $::env(REPORT_DIR)/eco_grt_judge.log 2>@1
set stream [open $::env(REPORT_DIR)/eco_grt_judge.log]
set judged [regexp -line {^touched: (\d+) of (\d+) nets timed, worst setup (\S+) ns, worst hold (\S+) ns, design setup (\S+) ns, hold (\S+) ns} \
  [read $stream] -> timed_nets all_nets grt_setup grt_hold design_setup design_hold]
close $stream
if {!$judged || $timed_nets == 0} {
  error "eco: the judgement at global route gave no slack, see $::env(REPORT_DIR)/eco_grt_judge.log"
}
# The gate is the worst path through a changed net. The design's worst is logged: on nets that
# the ECO left alone, the global routes' estimate differs from the release's extraction.
log "judged at global route: func slow setup $grt_setup ns, hold $grt_hold ns through $timed_nets changed nets; design $design_setup ns, $design_hold ns"
if {$grt_setup < $::env(ECO_GRT_MIN_SLACK)} {
  error "eco: setup $grt_setup ns at global route is below $::env(ECO_GRT_MIN_SLACK) ns, so no detailed routing"
}
file delete $grt_db

# nets whose pins changed; the check that follows the stage times every net whose wires changed
set rerouted [lsort [dict keys $touched]]
set stream [open $::env(REPORT_DIR)/touched_nets.txt w]
puts $stream [join $rerouted \n]
close $stream

if {[info exists ::env(NETLIST_PLACED)]} {
  write_verilog $::env(NETLIST_PLACED)
}

# route, and repair antennas where the new wires break the rule
set route_args [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
log "detailed routing done after [expr {[clock seconds] - $start}] s"
set rounds 0
while {[check_antennas -report_file $::env(REPORT_DIR)/eco_antennas_$rounds.log] && $rounds < 3} {
  incr rounds
  repair_antennas
  detailed_route {*}$route_args
  log "antenna round $rounds done after [expr {[clock seconds] - $start}] s"
}

# The router's report lists every violation it leaves, so the stage stops on any.
if {[file size $::env(REPORT_DIR)/eco_route_drc.rpt] > 0} {
  error "eco: the router left violations, see $::env(REPORT_DIR)/eco_route_drc.rpt"
}
log "router violations: 0"

# fill the windows again, and any site that a swept gate left
filler_placement $::env(FILL_CELLS)
set fill_added {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend fill_added [list [$inst getName] [[$inst getMaster] getName]]
  }
}
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# diodes that the antenna repair added
set diodes {}
foreach inst [$block getInsts] {
  if {[string match *antenna* [[$inst getMaster] getName]] && ![dict exists $names_before [$inst getName]]} {
    lappend diodes [$inst getName]
  }
}

log "summary: [llength $added] patch cells, [llength $diodes] antenna diodes, [llength $swept] swept, \
[llength $fill_removed] fill removed, [llength $fill_added] fill added, [llength $rerouted] nets rerouted, \
$rounds antenna rounds, [expr {[clock seconds] - $start}] s"
puts $report "fill_removed [join [lmap item $fill_removed {lindex $item 0}] { }]"
puts $report "fill_added [join [lmap item $fill_added {lindex $item 0}] { }]"
puts $report "swept [join $swept { }]"
puts $report "diodes [join $diodes { }]"
close $report

write_db $::env(DB_OUT)
