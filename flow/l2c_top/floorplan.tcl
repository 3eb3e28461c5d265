# Floorplan step of l2c_top

# Swap the flops for scan flops, before the power grid exists
source $::env(COMMON_FLOW)/scan_swap.tcl

# Clock the banks' pins early by their internal latency until the tree is built.
# Their timing views count that latency into every arc, and the tree will delay
# the top's own registers by as much, so ideal clocks would otherwise charge it
# to every path that leaves a bank.
set bank_latency ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match "*l2c_bank*" [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(\s*"([0-9.]+)} $text -> value]} {
      set bank_latency $value
    }
  }
}
if {$bank_latency eq ""} {
  set bank_latency $::env(BANK_CLOCK_LATENCY)
  puts "floorplan: the bank's view gives no clock tree path, taking $bank_latency ns"
}
set_clock_latency [expr {-$bank_latency}] [get_pins u_bank*/clk_core]
puts "floorplan: bank clock pins clocked $bank_latency ns early before the tree"
