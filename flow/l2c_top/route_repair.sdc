# l2c_top constraints for the repair on the routed layout

# Read the flow's constraints again, so that the port budgets count from the routed tree.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Time the scan inputs 0.4 ns tighter, as the flow times the scan outputs. The view's setup arcs
# of the bank's chain heads read less than flat timing does, and scan_in[15] ran to bank1's chain
# head at +0.155 ns in the flow and -0.142 ns flat (run top-r1).
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period + 0.4}] [get_ports scan_in*]
