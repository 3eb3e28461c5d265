# sky130 reference synthesis

# read the words name=value
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "synth_sky130.tcl: expected name=value, got '$word'"
  }
  set arg($name) $value
}
foreach name {top files sdc netlist reports} {
  if {![info exists arg($name)]} { error "synth_sky130.tcl: $name= is missing" }
}
file mkdir $arg(reports) [file dirname $arg(netlist)]
puts "synth_sky130: $arg(top) from $arg(files)"

set_thread_count [expr {[info exists arg(threads)] ? $arg(threads) : 4}]

# cell libraries
# The slow corner of the cells comes first, because the first file sets the units. The SRAM
# has a typical view only, so its timing is an estimate.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $cell_lib $sram_lib
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# wires from the technology LEF
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# tie cells
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers
# Keep every register under its own name and polarity, so that the equivalence check and its
# hints can match them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, one path a line
set list [open $arg(files)]
set sources {}
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $arg(top) -ignore_assertions {*}$sources

# clock gates
# Infer none, because a gate made here would have its test enable tied low. The gates that the
# RTL instantiates stay, always-enabled ones too. They are found by the instance name u_macro of
# the generated wrappers, since a filter on every cell also reads the registers.
set_clock_gating -off
link_design $arg(top)
set gates [get_cells -quiet -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *u_macro]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth_sky130: [llength $gates] clock gates kept"

# constraints
read_sdc $arg(sdc)

# build
if {[info exists arg(stages)]} {
  synthesize -stages $arg(stages)
} else {
  synthesize
}

# reports
report_results > $arg(reports)/synth_results.txt
report_cell_usage > $arg(reports)/synth_stat.txt
report_memories > $arg(reports)/synth_memories.txt
report_estimate > $arg(reports)/synth_estimate.txt
report_checks -path_count 20 > $arg(reports)/synth_paths.txt
write_register_record $arg(reports)/synth_registers.tsv

write_netlist $arg(netlist)
puts "synth_sky130: wrote $arg(netlist)"
