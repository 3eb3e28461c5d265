# Hand-off views read back

# Read one mode's constraints on the final netlist and the slow parasitics, as the chip's timing will.
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
puts "read_views: $::env(TOP) [file tail $::env(SDC)] worst setup [format %.3f [worst_slack -max]],\
  hold [format %.3f [worst_slack -min]]"
