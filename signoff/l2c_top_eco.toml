include = "signoff/l2c_top.limits.toml"
name = "l2c_top_eco"
design = "designs/l2c_top_eco.json"
patience = 4

# the ECO stage's results, which make signoff sets from ECO_FINAL (-D final=DIR)
[vars]
final = "build/l2c_top_eco/final"

[files]
synth = "build/l2c_top_eco/synth/l2c_top.v"
def = "$final/l2c_top.def"
gds = "$final/l2c_top.gds"

# release 1.1 as routed and filled
# The except list takes the names that the frozen check prints for the cells that the ECO stage
# removed (fill in the windows, swept dead gates and rebuilt cells). Copy them from the stage's report.
[frozen]
start = "build/l2c_top/final/l2c_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The check counts no fill cell, so the fill taken out of the three windows, and the fill placed
# again around the patch, stand in the ECO stage's report and not here. The stage's cut lists the
# removed cells of release 1.1 in build/l2c_top_eco/patch/cut.json and its report names them.
except = [
  # 32 gates and buffers of the old select trees, which drive nothing once the patch drives
  # their select nets
  "_062903_", "_062904_", "_062905_", "_062907_", "_062986_", "_062989_",
  "rebuffer11232", "rebuffer11233", "rebuffer11234", "rebuffer14876", "rebuffer15913", "rebuffer15914",
  "rebuffer15916", "rebuffer15918", "rebuffer15919", "rebuffer31734", "rebuffer35033", "rebuffer35153",
  "rebuffer35154", "rebuffer35176", "rebuffer35177", "rebuffer35178", "rebuffer37121", "rebuffer37177",
  "remap36429", "_062906_", "_062985_", "_062988_", "rebuffer61838", "rebuffer34875",
  "rebuffer38008", "rebuffer61910",
  # 26 weak buffers between the west multiplexers and the joins, replaced by a buffer
  # and a strong inverter in the west window and a gate with the side choice
  "rebuffer15924", "rebuffer15925", "rebuffer15926", "rebuffer15927", "rebuffer15928", "rebuffer15929",
  "rebuffer15930", "rebuffer15931", "rebuffer15932", "rebuffer15933", "rebuffer15934", "rebuffer15935",
  "rebuffer15936", "rebuffer15937", "rebuffer15938", "rebuffer15939", "rebuffer15940", "rebuffer15941",
  "rebuffer15942", "rebuffer15943", "rebuffer15944", "rebuffer15945", "rebuffer15946", "rebuffer15947",
  "rebuffer15948", "rebuffer15949",
  # 30 cells of the east stages whose join and register stand in the spine, rebuilt in
  # the east window: the stage where it was sent the join's value about 1.1 mm east and back
  "_063016_", "_063017_", "_063021_", "_063022_", "_063032_", "_063033_",
  "_063037_", "_063038_", "_063042_", "_063043_", "_063078_", "_063079_",
  "remap32554", "remap32555", "_063091_", "_063092_", "_063100_", "_063101_",
  "_063105_", "_063106_", "_063110_", "_063111_", "_063115_", "_063116_",
  "_063120_", "_063121_", "_063125_", "_063126_", "_063130_", "_063131_",
]
reason = "removed by the ECO stage: gates of the old select trees that drive nothing, weak buffers that new cells replace on the west data, and east stages with their inverters rebuilt in the east window (the plan, section Change after release 1.1)"

# the cells of the revised patch: 200 from the edits and 37 that the repair added, and no
# antenna diode (the plan, section Change after release 1.1, gives the count)
[[goal]]
figure = "cells_added"
max = 237

[[goal]]
figure = "cells_moved"
max = 0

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
