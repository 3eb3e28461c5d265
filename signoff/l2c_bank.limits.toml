# Bank partition limits
kind = "block"
kit = "ihp-sg13g2"
cells = 46000                       # ceiling, twice the planned 23,000

[limits]
ir_drop_pct = 1.5                   # the bank's share of the 3% for each rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clock, 150 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]
