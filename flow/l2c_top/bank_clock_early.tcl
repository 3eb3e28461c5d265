# Bank clock pins before the tree

# Clock the banks' pins early by their internal latency until the tree is built.
# Their timing views count that latency into every arc, and the tree will delay
# the top's own registers by as much, so ideal clocks would otherwise charge it
# to every path that leaves a bank.
source [file join [file dirname [info script]] bank_latency.tcl]
set_clock_latency [expr {-$::bank_latency}] [get_pins u_bank*/clk_core]
puts "bank latency: bank clock pins clocked $::bank_latency ns early before the tree"
