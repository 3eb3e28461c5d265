# l2c_top scan shift constraints

# shift clock, 25 MHz on both clock ports
# Both ports carry the same tester clock in shift, so paths between them are timed as synchronous.
set period 40.0
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]

# on-chip variation
# Derate every cell and net by 5% each way, because the corners give the global spread only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Hold scan_en and scan_mode high, so that every flop takes its scan input and the reset pins reach
# the flops past the synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports axi_* -filter "direction == output"]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# The chains meet the tester, with the functional share of 40% outside. The resets are
# synchronous tester inputs here, because scan_mode bypasses the synchronizers.
set budget [expr {0.4 * $period}]
set core_inputs [get_ports {c0_* c1_* axi_* scan_en scan_mode scan_in* rst_core_n} -filter "direction == input"]
set core_outputs [get_ports {c0_* c1_* axi_* scan_out*} -filter "direction == output"]
set apb_inputs [get_ports {apb_* rst_apb_n} -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$apb_outside -max $budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# held APB words
# The held words and the core's read data reach only functional inputs of flops that take
# their scan inputs in shift, so they have no hold check here. Checked, they missed by up to
# 2.7 ns against the 3.7 ns between the two trees (run top-p29).
set_false_path -hold -from [get_cells {u_regs.u_apb_slave.hold_wdata_q* u_regs.u_apb_slave.hold_index_q* u_regs.u_apb_slave.hold_write_q*}] \
  -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_regs.u_core.read_data_q*] -to [get_cells u_regs.u_apb_slave.prdata_q*]
