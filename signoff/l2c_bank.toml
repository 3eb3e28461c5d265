include = "signoff/l2c_bank.limits.toml"
design = "designs/l2c_bank.json"
patience = 3

[files]
synth = "build/l2c_bank/synth/l2c_bank.v"
def = "build/l2c_bank/final/l2c_bank.def"
gds = "build/l2c_bank/final/l2c_bank.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/l2c_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_bank_shift.sdc"]

# bank ports face the top's registers across the band, with 40% of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift keeps the functional share of 40% outside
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
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assert, released through the bank's own two-flop synchronizer"

[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
