# Synthesis of one level

# read the words name=value of the command line
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "synth.tcl: expected name=value, got '$word'"
  }
  set arg($name) $value
}
foreach name {top files sdc netlist reports libs lefs} {
  if {![info exists arg($name)]} { error "synth.tcl: $name= is missing" }
}
file mkdir $arg(reports) [file dirname $arg(netlist)]
puts "synth: $arg(top) from $arg(files)"

set_thread_count [expr {[info exists arg(threads)] ? $arg(threads) : 4}]

# cell libraries
# The slow corner comes first, since the first file sets the units, and the SRAM views last.
read_liberty -dont_use $arg(dont_use) {*}$arg(libs)

# wires from the technology LEF instead of the library's wire load model
read_lef {*}$arg(lefs)

# tie cells and port feedthroughs
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# registers
# Keep every register of the RTL under its own name and polarity, so that the sign-off
# register check and the equivalence check can pair them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists arg(resets)]} { set_reset_inputs $arg(resets) }

# sources, one path a line
set list [open $arg(files)]
set sources {}
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
set read_args {}
if {[info exists arg(include)]} {
  foreach dir $arg(include) { lappend read_args -include $dir }
}
if {[info exists arg(defines)]} {
  foreach define $arg(defines) { lappend read_args -define $define }
}
if {[info exists arg(blackboxes)]} {
  foreach module $arg(blackboxes) { lappend read_args -blackbox $module }
}
if {[info exists arg(parameters)]} {
  foreach parameter $arg(parameters) { lappend read_args -parameter $parameter }
}
read_rtl -top $arg(top) -ignore_assertions {*}$read_args {*}$sources

# clock gates
# Infer none: a gate made here would have its test enable tied low and stop the shift clock.
# The gates of the RTL stay, always-enabled ones too.
set_clock_gating -off
link_design $arg(top)
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $arg(sdc)

# build
set build_args {}
if {[info exists arg(stages)]} { lappend build_args -stages $arg(stages) }
synthesize {*}$build_args

# reports
report_results > $arg(reports)/synth_results.txt
report_cell_usage > $arg(reports)/synth_stat.txt
report_estimate > $arg(reports)/synth_estimate.txt
report_checks -path_count 20 > $arg(reports)/synth_paths.txt
write_register_record $arg(reports)/synth_registers.tsv

write_netlist $arg(netlist)
puts "synth: wrote $arg(netlist)"
