# l2c_top flow constraints

# functional constraints, as sign-off reads them
source $::env(TOP_SDC)

# Time the setup of scan_en and scan_mode in the shift mode only. The flow leaves them free so
# that the shift paths get hold repair, but in the functional mode both are held low, and their
# 2.7 ns budgets into the trees of about 10,000 scan enables and of the reset bypasses missed
# by up to 3 ns and took over the repairs (runs top-p27 and top-p28). Sign-off times them in
# the shift mode at 40 ns.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
