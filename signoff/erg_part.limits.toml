kind = "block"
kit = "ihp-sg13g2"
cells = 54000

# 2% of 1.2 V at 1.25 times the virus power is 1.6% at the virus power, of which 1.2% is the top's
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0

# scan shift and capture at 50 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 20.0
