# Constraints of the ECC log patch

# The patch sits between the banks' report registers and the old select nets of the log's
# multiplexers. The banks' reports reach the window about 2.9 ns after the clock edge at
# their registers, the register block's own registers about 2.2 ns after it, and the new
# selects are due at the window's drivers 3.8 ns after it, so the reports pass few gates.
create_clock -name clk_core -period 6.666
set_input_delay 2.2 -clock clk_core [all_inputs]
set_input_delay 2.9 -clock clk_core [get_ports {valid_* kind_*}]
set_output_delay 2.85 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_inv_8 [all_inputs]
set_load 0.02 [all_outputs]
