kind = "block"
kit = "ihp-sg13g2"
cells = 44000

# 2% of 1.2 V at 1.25 times the virus power is 1.6% at the virus power, of which 0.4% is the partition's
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["tck"]
modes = ["func"]
period_ns = 50.0

# scan shift and capture at 50 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# audio interfaces, fabric router 2 mm away
[[timing.port]]
name = ["ain_*", "fout_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pready", "prdata", "pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# frames at least 1,302 cycles apart, latency at most two frames
[[goal]]
figure = "bench_frame_cycles"
max = 1302

[[goal]]
figure = "bench_latency_cycles"
max = 2604
