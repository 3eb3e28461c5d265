# Constraints of the ECC log patch

# Each window's patch sits between the banks' reports and the select nets of the log's
# multiplexers or its hold gates. The banks' kinds reach the windows about 3.2 ns after the
# clock edge at their registers, their valids about 0.9 ns earlier, and the register block's
# own registers about 2.2 ns after it. The selects are due at the windows' drivers about 3.6 ns
# after the edge, so the patch is mapped for the fewest levels after the kinds that synthesis
# finds. Each output drives several select-net drivers.
create_clock -name clk_core -period 6.666
set_input_delay 2.2 -clock clk_core [all_inputs]
set_input_delay 2.3 -clock clk_core [get_ports {valid_*}]
set_input_delay 3.2 -clock clk_core [get_ports {kind_*}]
set_output_delay 3.07 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_inv_8 [all_inputs]
set_load 0.03 [all_outputs]
