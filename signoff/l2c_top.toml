include = "signoff/l2c_top.limits.toml"
design = "designs/l2c_top.json"
patience = 4

[files]
synth = "build/l2c_top/synth/l2c_top.v"
def = "build/l2c_top/final/l2c_top.def"
gds = "build/l2c_top/final/l2c_top.gds"

[[macro]]
name = "l2c_bank"
lef = "build/l2c_bank/views/l2c_bank.lef"
gds = "build/l2c_bank/final/l2c_bank.gds"
lib = { slow = "build/l2c_bank/views/l2c_bank_slow.lib", typical = "build/l2c_bank/views/l2c_bank_typ.lib", fast = "build/l2c_bank/views/l2c_bank_fast.lib" }
report = "build/signoff/l2c_bank/report.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/l2c_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_top_shift.sdc"]

# scan ports meet the tester or the chip's test logic, with 40% of the period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.666]
output_ns = [0.0, 2.666]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks and resets come from the chip's buffers
[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

# scan shift keeps 40% of the shift period outside on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched after the floorplan"

# Each bank synchronises rst_core_n itself, so the raw reset stops at the bank's pin here.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_bank0.rst_core_n", "u_bank1.rst_core_n", "u_bank2.rst_core_n", "u_bank3.rst_core_n"]
modes = ["func"]
reason = "each bank releases rst_core_n through its own two-flop synchronizer, which the bank's own crossings check passes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous assert, released through each level's own two-flop synchronizers"

[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready_q", "u_regs.u_apb_slave.request_q", "u_regs.u_core.acknowledge_q"]
reason = "four-phase request and acknowledge of the APB3 crossing, and the core's ready, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_slave.hold_wdata_q", "u_regs.u_apb_slave.hold_index_q", "u_regs.u_apb_slave.hold_write_q"]
reason = "address, data and direction are held from the request until its acknowledge, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_data_q"]
to = ["u_regs.u_apb_slave.prdata_q"]
reason = "read data is held from the acknowledge until the request falls, and the APB side takes it only on the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes between clk_core and pclk flops, each open while the clock of the flop before it is low, so that shift holds whatever the skew between the two trees"

# Lines are 32 bytes, so every AXI4 address is line-aligned.
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "AXI4 addresses of whole 32-byte lines, so bits 4 to 0 are always 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "axi_rresp[0]", "axi_bresp[0]"]
reason = "registers are 16 bits wide, and SLVERR and DECERR both set bit 1 of a response, which alone marks an error"

# targets of release 1.4: power 10% below release 1.3's 179.6 mW at the same workload, with
# its throughput and latencies kept (the plan, section Power revision)
[[goal]]
figure = "power_mw"
max = 161.6

[[goal]]
figure = "bench_line_transfers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_intervention_latency_cycles"
max = 11
