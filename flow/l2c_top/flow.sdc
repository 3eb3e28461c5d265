# l2c_top flow constraints

# functional constraints, as sign-off reads them
source $::env(TOP_SDC)

# Time the setup of scan_en and scan_mode in the shift mode only. The flow leaves them free so
# that the shift paths get hold repair, but in the functional mode both are held low, and their
# 2.7 ns budgets into the trees of about 10,000 scan enables and of the reset bypasses missed
# by up to 3 ns and took over the repairs (runs top-p27 and top-p28). Sign-off times them in
# the shift mode at 40 ns.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Time the scan outputs 0.4 ns tighter in the flow. The bank's view reads the chain ends'
# output arcs faster than flat timing does, and scan_out[31] ran from bank3's chain end to the
# south pins at -0.04 ns in sign-off and -0.229 ns flat (run top-s4).
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period + 0.4}] [get_ports scan_out*]

# Give the cluster and memory inputs 50 ps more hold in the flow. Port paths count from the mean
# clock arrival, which moved between the flow's estimate and the routed layout, and two cluster
# inputs missed hold by 6 ps at sign-off (run top-s4).
set_input_delay {*}$core_outside -min -0.05 $cluster_inputs
set_input_delay {*}$core_outside -min -0.05 $axi_inputs

# Give the cluster and memory outputs 100 ps more hold in the flow too, by a negative minimum
# delay outside. Flat timing counts their budgets from a reference register among the banks' as
# well, and 40 outputs led by axi_wdata[169] missed hold there by up to 33 ps at the fast corner,
# with no hold buffer between the register and the port buffer (runs top-s6 and top-s7).
set_output_delay {*}$core_outside -min -0.1 $cluster_outputs
set_output_delay {*}$core_outside -min -0.1 $axi_outputs
