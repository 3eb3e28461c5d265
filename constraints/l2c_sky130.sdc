# sky130 reference constraints

# core clock, 100 MHz
set core_period 10.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# APB clock, 50 MHz, at the top only
set apb_period 20.0
set has_apb [llength [get_ports -quiet pclk]]
if {$has_apb} {
  create_clock -name pclk -period $apb_period [get_ports pclk]
  set_clock_uncertainty -setup 0.2 [get_clocks pclk]
  set_clock_uncertainty -hold 0.05 [get_clocks pclk]

  # Time no path between the two clocks, because every crossing goes through a two-flop
  # synchronizer or carries data that the handshake holds still until it is acknowledged.
  set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks pclk]
}

# core ports
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match apb_* [get_name $port]]} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {![string match apb_* [get_name $port]]} { lappend core_outputs $port }
}
set core_delay [expr {0.3 * $core_period}]
set_input_delay $core_delay -clock clk_core $core_inputs
set_output_delay $core_delay -clock clk_core $core_outputs

# APB ports
if {$has_apb} {
  set apb_delay [expr {0.3 * $apb_period}]
  set_input_delay $apb_delay -clock pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set_output_delay $apb_delay -clock pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]
}

# test inputs
# Hold scan_en and scan_mode low, because the functional mode shifts nothing and keeps the
# reset synchronizers in the path.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# resets
# Resets are asserted asynchronously and released through each level's own synchronizer, so
# their ports are not timed against either clock.
set_false_path -from [get_ports -quiet {rst_core_n rst_apb_n}]
