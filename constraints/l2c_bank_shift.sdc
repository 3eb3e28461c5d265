# l2c_bank scan shift constraints

# shift clock, 25 MHz on the clk_core port
set period 40.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
# Derate every cell and net by 5% each way, because the corners give the global spread only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Hold scan_en and scan_mode high, so that every flop takes its scan input and the reset pin reaches
# the flops past the synchronizer.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The chains continue in the top or at the tester, with the functional share of 40% outside.
# rst_core_n is a synchronous tester input here, because scan_mode bypasses the synchronizer.
set budget [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
