# Synthesis of an ECO patch

# read the words name=value of the command line
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "synth_patch.tcl: expected name=value, got '$word'"
  }
  set arg($name) $value
}
foreach name {top files sdc netlist reports libs lefs} {
  if {![info exists arg($name)]} { error "synth_patch.tcl: $name= is missing" }
}
file mkdir $arg(reports) [file dirname $arg(netlist)]
puts "synth: $arg(top) from $arg(files)"
set_thread_count [expr {[info exists arg(threads)] ? $arg(threads) : 4}]

# cells and wires as for the levels
read_liberty -dont_use $arg(dont_use) {*}$arg(libs)
read_lef {*}$arg(lefs)

# sources, one path a line
set list [open $arg(files)]
set sources {}
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $arg(top) {*}$sources
link_design $arg(top)
read_sdc $arg(sdc)

# The patch sits on late paths of a routed design, so it is mapped for speed at high effort.
synthesize -effort high -goal speed

report_cell_usage > $arg(reports)/synth_stat.txt
report_checks -path_count 10 > $arg(reports)/synth_paths.txt
write_netlist $arg(netlist)
puts "synth: wrote $arg(netlist)"
