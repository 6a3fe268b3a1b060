include = "signoff/erg_part.limits.toml"
design = "designs/erg_part.json"

[files]
synth = "build/erg_part/synth.v"
def = "build/erg_part/final.def"
gds = "build/erg_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/erg_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/erg_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture/erg_part.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORTS
# The top drives every input from a buffered register and loads every output with a repeater or register.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Registered on both sides, so half of the cycle is left to the top's register and the spine.
[[timing.port]]
name = ["frame_start", "frame_sample0", "frame_sample1", "frame_done", "upd_valid", "upd_ready", "upd_engine",
        "upd_pair", "upd_path", "feed_sel", "feed_sum", "bist_mode", "bist_op", "bist_addr", "bist_data",
        "bist_clear", "bist_fail"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan runs through the vertical arm from the south edge, and enters through a lockup latch.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

# SIMULATION
[sim]
models = ["tb/models/sg13g2_slgcp_1.sv"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester controls every register's reset from the pin"
