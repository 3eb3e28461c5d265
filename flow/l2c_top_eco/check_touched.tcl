# Timing of the nets that the ECO changed

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# Scale the extracted capacitance to the corner, as the views and the flat timing do.
set stream [open $::env(SPEF_IN)]
set text [read $stream]
close $stream
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
  error "touched: $::env(SPEF_IN) has no C_UNIT of 1 PF"
}
set scaled $::env(REPORT_OUT).spef
set stream [open $scaled w]
puts -nonewline $stream $text
close $stream
unset text
read_spef $scaled
file delete $scaled

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
puts "touched: mode $::env(MODE) corner $::env(CORNER)"

# worst setup and hold through each net that the design still has
set report [open $::env(REPORT_OUT) w]
puts $report "net setup_ns hold_ns"
set stream [open $::env(NETS_FILE)]
set names [split [string trim [read $stream]] \n]
close $stream
set worst_setup 1e9
set worst_hold 1e9
set timed 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $report "$name absent absent"
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
      lappend slacks untimed
    }
  }
  lassign $slacks setup hold
  puts $report "$name $setup $hold"
  if {[string is double -strict $setup]} {
    set worst_setup [expr {min($worst_setup, $setup)}]
    incr timed
  }
  if {[string is double -strict $hold]} {
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
}
puts $report "design [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]"
close $report
puts [format "touched: %d of %d nets timed, worst setup %.3f ns, worst hold %.3f ns, design setup %.3f ns, hold %.3f ns" \
  $timed [llength $names] $worst_setup $worst_hold [worst_slack -max] [worst_slack -min]]
