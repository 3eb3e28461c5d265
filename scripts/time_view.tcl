# Port slacks of a level's timing view

foreach lib $::env(LIBS) { read_liberty $lib }
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# Measure where each clock reaches the view's clock pin, with the constraints as they stand.
if {[info exists ::env(ARRIVALS_OUT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set stream [open $::env(ARRIVALS_OUT) w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set pin [get_pins u_view/[get_name $source]]
      puts $stream "[get_name $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
  close $stream
  exit
}

# Count each port budget from the registers' mean clock arrival inside the level, as sign-off
# does. The model has no registers, so that arrival, less the part up to the view's clock pin,
# is added to every port delay. The timer takes a reference pin's late arrival for -max delays
# and its early one for -min delays, at inputs and outputs alike, so the derates are applied so.
namespace eval ::view {
  variable latency $::env(REFERENCE_LATENCY)
  variable arrival $::env(PIN_ARRIVAL)
  variable early $::env(EARLY_DERATE)
  variable late $::env(LATE_DERATE)

  proc shifted {sign arguments} {
    variable latency
    variable arrival
    variable early
    variable late
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set clock [get_name [get_clocks $clock]]
    set side [expr {"-min" in $arguments ? "min" : "max"}]
    set use_late [expr {$side eq "max"}]
    set offset 0.0
    if {[dict exists $latency $clock]} {
      set factor [expr {$use_late ? $late : $early}]
      set at_pin [lindex [dict get $arrival $clock] $use_late]
      set offset [expr {$factor * [dict get $latency $clock] - $at_pin}]
    }
    set result {}
    set done 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-clock -reference_pin}} {
        lappend result $word [lindex $arguments [incr index]]
      } elseif {!$done && [string is double -strict $word]} {
        lappend result [expr {$word + $sign * $offset}]
        set done 1
      } else {
        lappend result $word
      }
    }
    return $result
  }
}
rename set_input_delay ::view::set_input_delay
rename set_output_delay ::view::set_output_delay
proc set_input_delay {args} { ::view::set_input_delay {*}[::view::shifted 1 $args] }
proc set_output_delay {args} { ::view::set_output_delay {*}[::view::shifted -1 $args] }

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# one line for each port: name, direction, setup and hold slack in ns
# A port under case analysis has no path, though its slack property still holds a number.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set stream [open $::env(SLACKS_OUT) w]
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clocks} continue
  set direction [get_property $port direction]
  if {[sta::pin_sim_logic_value [get_pins u_view/$name]] in {0 1}} {
    puts $stream "$name\t$direction\tconstant\tconstant"
    continue
  }
  puts $stream "$name\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $stream
puts "time_view: $::env(MODE) $::env(CORNER) worst setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]]"
