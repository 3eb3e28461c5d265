# Floorplan step of l2c_top

# Swap the flops for scan flops, before the power grid exists
source $::env(COMMON_FLOW)/scan_swap.tcl

# Clock the bank pins early until the tree is built
source $::env(TOP_FLOW)/bank_clock_early.tcl
