# l2c_top functional constraints

# core clock, 150 MHz
set core_period 6.666
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# APB clock, 50 MHz, asynchronous to clk_core
set apb_period 20.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
# Derate every cell and net by 5% each way, because the corners give the global spread only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Hold scan_en and scan_mode low, since the functional mode shifts nothing and keeps the reset synchronizers.
# The flow sets SCAN_INPUTS_FREE to leave them free, so that the shift paths get hold repair too.
if {![info exists ::env(SCAN_INPUTS_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports axi_* -filter "direction == output"]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# cluster links, adjacent to the clusters
set cluster_inputs [get_ports {c0_* c1_*} -filter "direction == input"]
set cluster_outputs [get_ports {c0_* c1_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 2.7 $cluster_inputs
set_input_delay {*}$core_outside -min 0.0 $cluster_inputs
set_output_delay {*}$core_outside -max 2.7 $cluster_outputs
set_output_delay {*}$core_outside -min 0.0 $cluster_outputs

# AXI4 manager, with the memory controller across the die
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 3.3 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 3.3 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# APB3 on pclk
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports meet the tester or the chip's test logic, with 40% of the period outside.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# resets
# Both resets are asserted asynchronously and released through the level's own synchronizers,
# so bound their wires to one core period and check no hold on them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# clock domain crossings
# The APB handshake and the data that it holds cross between pclk and clk_core. Bound every such
# path to one core period, without clock latency, so that the held data settles before the
# synchronized request or acknowledge acts on it. This is shorter than the two synchronizer stages.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]

# The first stage of a synchronizer samples a signal of the other clock at any time, so it has
# no hold check against that clock. The pclk side keeps its check into the clk_core
# synchronizers: in shift both clock ports carry the tester clock, the clk_core tree is about
# 3.7 ns later than the pclk tree, and the stage then needs delay on its input (run top-p26).
set_false_path -hold -from [get_clocks clk_core] -to [get_pins -hierarchical *_sync.sync_stage1_q*/D]

# The held APB words and the core's read data stay unchanged from before the request or
# acknowledge is synchronized until the other side has taken them, so they have no hold check
# either. Without this, hold repair put 3 ns of delay cells on them against the trees' latency
# difference and broke the one-period bound (run top-p26).
set_false_path -hold -from [get_cells {u_regs.u_apb_slave.hold_wdata_q* u_regs.u_apb_slave.hold_index_q* u_regs.u_apb_slave.hold_write_q*}] \
  -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_regs.u_core.read_data_q*] -to [get_cells u_regs.u_apb_slave.prdata_q*]
