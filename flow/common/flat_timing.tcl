# Flat timing across the hierarchy

# Write a level's netlist from its database with the antenna diodes, which the routed wires
# pass through, so that no parasitic network is cut at a diode's pin. Fill cells have no pins.
proc write_physical_netlist {path} {
  set fills {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} { lappend fills [$master getName] }
    }
  }
  write_verilog -remove_cells $fills $path
  puts "flat: wrote $path"
}

if {$::env(FLAT_STEP) eq "netlist"} {
  read_db $::env(DB_IN)
  write_physical_netlist $::env(NETLIST_OUT)
  exit
}

# Write the top's parasitics from its database, extracted once routed and estimated from the
# placement before, and the netlist that matches them.
if {$::env(FLAT_STEP) eq "parasitics"} {
  read_db $::env(TOP_DB)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(LAYER_RC)
  if {[info exists ::env(ESTIMATE)]} {
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF_OUT)
  }
  puts "flat: wrote $::env(SPEF_OUT)"
  if {[info exists ::env(NETLIST_OUT)]} {
    write_physical_netlist $::env(NETLIST_OUT)
  }
  exit
}

# Read one corner's libraries and link both netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
if {[llength $::env(BANKS)]} {
  read_verilog $::env(BANK_NETLIST)
}
if {![link_design -hier -no_black_boxes $::env(TOP)]} {
  error "flat: a cell of the netlists is in no Liberty file"
}
puts "flat: linked $::env(TOP), [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]] cells"

# Annotate the top, then each bank instance with the bank's own parasitics
read_spef $::env(TOP_SPEF)
foreach bank $::env(BANKS) {
  read_spef -path $bank $::env(BANK_SPEF)
}

# Count the loaded nets that no file annotates. Tie cells and unconnected outputs drive no timed net.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match "*tie*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
  } else {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat: unannotated driver $name is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  lappend bare [get_full_name $net]
}
puts "flat: unannotated [llength $bare] [lrange $bare 0 9]"

# Read the constraints once the clocks are propagated, so that the port budgets count from the
# registers' mean arrival. An estimate of a layout without a tree keeps the clocks ideal.
set propagated [expr {![info exists ::env(IDEAL_CLOCKS)]}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "flat: mode $::env(MODE) corner $::env(CORNER) clocks [expr {$propagated ? "propagated" : "ideal"}]"

# Report setup and hold over every path group
puts "flat: setup_slack [worst_slack -max]"
puts "flat: setup_tns [total_negative_slack -max]"
puts "flat: hold_slack [worst_slack -min]"
puts "flat: hold_tns [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -digits 3 -format end
report_checks -path_delay min -group_path_count 5 -digits 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Write the early and late arrival at every rising-edge sink of the clock, flops and SRAMs of
# both levels. Clock gates drive a clock, so they are branches of the tree and no sinks.
set clock $::env(CLOCK)
set head "($clock ^) "
set stream [open $::env(SINKS_OUT) w]
set sinks 0
set gates 0
set unclocked {}
foreach pin [all_registers -rise_clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
    incr gates
    continue
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || ![regexp {^r (\S+):(\S+) f (\S+):(\S+)} [string range $text $at+[string length $head] end] -> rise_early rise_late fall_early fall_late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set master [get_lib_cells -of_objects $cell]
  set kind "[get_name $master] [expr {[get_property $master is_memory] || [get_property $master is_macro]}]"
  if {[string is double -strict $rise_early]} {
    puts $stream "[get_full_name $pin] $kind $rise_early $rise_late"
  } elseif {[string is double -strict $fall_early]} {
    puts $stream "[get_full_name $pin] $kind $fall_early $fall_late"
  } else {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr sinks
}
close $stream
puts "flat: sinks $sinks gates $gates"
puts "flat: unclocked [llength $unclocked] [lrange $unclocked 0 9]"
puts "flat: done"
