# l2c_bank functional constraints

# core clock, 150 MHz
set period 6.666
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
# Hold scan_en and scan_mode low, since the functional mode shifts nothing and keeps the reset synchronizer.
# The flow sets SCAN_INPUTS_FREE to leave them free, so that the shift paths get hold repair too.
if {![info exists ::env(SCAN_INPUTS_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Leave 40% of the period (2.666 ns) outside for the register in the top and the wire across the band.
set budget [expr {0.4 * $period}]
set inputs [get_ports {op_* in_valid in_data* way_enable* ecc_inject* scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# out_ready is combined in the top's crossbar half from the bank's own flop outputs, so it gets half the period.
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# Every output comes straight from a flop and is captured by a register of the top.
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# reset
# rst_core_n is asserted asynchronously and released through the bank's own synchronizer, so bound its
# wire to one period and check no hold on it.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
