include = "signoff/erg.limits.toml"
design = "design.json"

[files]
synth = "build/erg/synth.v"
def = "build/erg/final.def"
gds = "build/erg/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/erg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/erg.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture/erg.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "erg_part"
lef = "build/erg_part/views/erg_part.lef"
gds = "build/erg_part/views/erg_part.gds"
lib = { slow = "build/erg_part/views/erg_part_slow.lib", typical = "build/erg_part/views/erg_part_typical.lib", fast = "build/erg_part/views/erg_part_fast.lib" }

# PORTS
# Scan is shifted by the tester at 50 MHz and is left free in functional mode.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The tester applies and strobes the system ports in the first and last quarter of its 50 MHz cycle.
[[timing.port]]
name = ["ain_*", "fout_*", "psel", "penable", "pwrite", "paddr", "pwdata", "pready", "prdata", "pslverr", "tms", "tdi",
        "tdo*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# UNREAD INPUTS
# The stored sample keeps the top 17 of the 24 input bits, and no register takes pwdata above bit 15.
[[allow]]
what = "unread_input"
names = ["ain_data[0]", "ain_data[1]", "ain_data[2]", "ain_data[3]", "ain_data[4]", "ain_data[5]", "ain_data[6]",
         "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
         "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the specification's input format rounds away ain_data[6:0], and the register map uses pwdata[15:0] only"

# SIMULATION
[sim]
models = ["tb/models/sg13g2_slgcp_1.sv"]

# POWER
# Taps on the north and south edge buses, as the grid stage draws them (west side, vertical arm, east side).
# make check-power-sources holds this list to the grid stage's own.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["TopMetal2", 100.00, 25.00], ["TopMetal2", 1254.24, 25.00], ["TopMetal2", 2408.48, 25.00],
               ["TopMetal2", 100.00, 3101.06], ["TopMetal2", 1254.24, 3101.06], ["TopMetal2", 2408.48, 3101.06]]
sources.VSS = [["TopMetal1", 100.00, 6.00], ["TopMetal1", 1254.24, 6.00], ["TopMetal1", 2408.48, 6.00],
               ["TopMetal1", 100.00, 3120.06], ["TopMetal1", 1254.24, 3120.06], ["TopMetal1", 2408.48, 3120.06]]

# DECKS
# The kit's main rules over the whole die, as at a release of this size; the extra rules take over an hour here
[decks]
extra_rules = false

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the top's chain segments are inserted after synthesis, and the RTL passes the partitions' scan_out straight to the ports. Each partition's scan_in now comes from the end of a top segment through a lockup latch instead of a port; the partition reads it only while scan_en is high, so it is held in function"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while their clock is low, at each change of clock domain within a top segment and ahead of each partition's scan input, so that skew between the clock trees cannot cause a race in shift"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester controls every register's reset from the pins"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 requires the TAP controller to follow TMS from the first rising TCK edge after trst_n is released, so trst_n clears the TAP directly. The host holds TMS at 1 around the release, which leaves the controller in Test-Logic-Reset whichever edge sees it first"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.fetch_ack", "u_apb.commit_pending"]
reason = "fetch acknowledge and commit pending flag, levels of the APB clock, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.fetch_req", "u_isu.u_seq.pass_busy"]
reason = "fetch request and pass running flag, levels of the core clock, into the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.committed"]
reason = "the committed geometry bank is frozen while fetch_ack is high, and the core captures it only after the synchronized fetch_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_level"]
reason = "MBIST_RUN level, set at Update-IR in the TAP clock, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.pass", "u_mbist.fail"]
reason = "BIST done level and result bits of the core clock into the TAP clock; the result is static while done is high"
