model/l2c_ref_pkg.sv
tb/l2c_tb_cluster.sv
tb/l2c_tb_memory.sv
tb/l2c_tb_apb.sv
tb/l2c_tb_reset.sv
tb/l2c_tb.sv
