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

# free the window of its fill
lassign $::env(ECO_WINDOW) window_x0 window_y0 window_x1 window_y1
set window_left [expr {round($window_x0 * $dbu)}]
set window_bottom [expr {round($window_y0 * $dbu)}]
set window_right [expr {round($window_x1 * $dbu)}]
set window_top [expr {round($window_y1 * $dbu)}]
set fill_removed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $window_right && [$box xMax] > $window_left \
      && [$box yMin] < $window_top && [$box yMax] > $window_bottom} {
    lappend fill_removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
}
log "window $::env(ECO_WINDOW_NAME) at $::env(ECO_WINDOW) um: [llength $fill_removed] fill cells removed"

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

# add the patch cells at the window's centre
set centre_x [expr {($window_left + $window_right) / 2}]
set centre_y [expr {($window_bottom + $window_top) / 2}]
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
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
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  lappend added $inst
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

# Fence the patch into the window while it is placed and sized.
set fence [odb::dbRegion_create $block $::env(ECO_WINDOW_NAME)]
odb::dbBox_create $fence $window_left $window_bottom $window_right $window_top
set fence_group [odb::dbGroup_create $fence $::env(ECO_WINDOW_NAME)]
foreach inst $added {
  $fence_group addInst $inst
}

# place the patch in the window
detailed_placement
set outside 0
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $window_left || [$box xMax] > $window_right \
      || [$box yMin] < $window_bottom || [$box yMax] > $window_top} {
    log "outside the window: [$inst getName] at [$box xMin] [$box yMin]"
    incr outside
  }
}
if {$outside} {
  error "eco: $outside patch cells were placed outside the window"
}
check_placement -verbose
log "patch placed in the window"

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
set patch_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name $patch_nets {
  unset_dont_touch [get_nets $name]
}
global_route -start_incremental
repair_timing -setup -sequence $::env(ECO_REPAIR_MOVES) -setup_margin 0.1
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    log "repair added [$inst getName] ([[$inst getMaster] getName])"
    lappend added $inst
    $fence_group addInst $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
global_connect
detailed_placement
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $window_left || [$box xMax] > $window_right \
      || [$box yMin] < $window_bottom || [$box yMax] > $window_top} {
    error "eco: [$inst getName] left the window in the repair"
  }
}
global_route -end_incremental
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
estimate_parasitics -global_routing
log "repaired: worst setup [format %.3f [worst_slack -max]] ns"
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence
set sizes {}
foreach inst $added {
  lappend sizes [[$inst getMaster] getName]
}
log "patch cells [join [lsort $sizes] { }]"

# nets whose pins changed, for the timing check that follows the stage
set rerouted [lsort [dict keys $touched]]
set stream [open $::env(REPORT_DIR)/rerouted_nets.txt w]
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

# fill the window again, and any site that a swept gate left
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
