# Timing repair on the routed layout

# The repairs before routing time the wires from estimates. Sign-off extracts the routed layout
# and scales its capacitance by corner, which read long nets behind small drivers up to 0.39 ns
# slower than the flow's last estimate (run top-r1). Extract the same way here, repair the paths
# that fail, and route the nets whose pins changed again, keeping every other wire.
proc read_scaled_parasitics {} {
  set spef_raw $::env(RESULTS_DIR)/5_2_route_extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_raw
  set file [open $spef_raw]
  set text [read $file]
  close $file

  # scale each corner's capacitance as the views do
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "route repair: $spef_raw is not in pF, so its capacitance can't be scaled"
    }
    set spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef
  }
}

read_scaled_parasitics

# note each net's pins and each cell's master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc note_layout {} {
  set block [ord::get_db_block]
  set ::route_repair_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::route_repair_nets [$net getName] [net_pins $net]
  }
  set ::route_repair_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::route_repair_cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}

# Legalize, take the wires off every net whose pins changed or whose cells moved or changed
# master, so that the router draws them again, and route.
proc route_changes {label} {
  set block [ord::get_db_block]
  detailed_placement
  check_placement -verbose
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {[dict exists $::route_repair_cells $name] && [dict get $::route_repair_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::route_repair_nets $name] || [dict get $::route_repair_nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "$label: [dict size $touched] nets changed, $rewired of them lose their wires"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
  }
}

# level's own balance of the clock on the routed layout, routed before the repair times it
if {[info exists ::env(ROUTE_CLOCK_TCL)]} {
  note_layout
  global_route -start_incremental
  uplevel #0 [list source $::env(ROUTE_CLOCK_TCL)]
  route_changes "clock balance"
  read_scaled_parasitics
  clock_balance_report routed
}

# level's own constraints for this repair
if {[info exists ::env(ROUTE_REPAIR_SDC)]} {
  uplevel #0 [list source $::env(ROUTE_REPAIR_SDC)]
}

puts "route repair: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

note_layout

# Repair setup, then hold only where it now fails. A hold repair with hold met pads every
# narrow endpoint as well, which took 461 buffers on the top.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN)
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
}
route_changes "route repair"

# Route again the nets that the level names. Sign-off's routing check can flag shapes that the
# router's own check passes, such as Metal1 patches 0.16 um apart beside a pin.
if {[info exists ::env(ROUTE_AGAIN_NETS)] && [llength $::env(ROUTE_AGAIN_NETS)]} {
  note_layout
  global_route -start_incremental
  foreach name $::env(ROUTE_AGAIN_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "route repair: no net $name to route again"
    }
    odb::dbWire_destroy [$net getWire]
  }
  route_changes "route again"
}

# time the result on a new extraction
read_scaled_parasitics
puts "route repair: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
