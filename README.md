# Early-reflection engine

The early-reflection engine renders the early reflections of eight sound sources in a room onto 16 loudspeaker feeds, for
the room-simulation audio processor of a venue sound system. An image-source unit turns the room geometry, written over
APB, into 1,848 paths (every image to fifth order for every source). Four hardened partitions, each with two source engines
and four 512 x 64 SRAM macros, interpolate, filter, fade and pan every path once per 96 kHz frame and sum the feeds. The
block is built in IHP SG13G2 for 125 MHz at the slow corner, with an APB port and a 1149.1 TAP that runs March C- on all
16 macros.

![The top level after placement: four partitions around the spine, the keep-out in the east arm](doc/images/erg_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full size with all 16 macros, and the testbench passes
every run on the RTL. The partition `erg_part` is routed, streamed to GDS and has had a whole sign-off run with two items
open (scan stitching and the run record). The top `erg` is routed and streamed to GDS, and its first whole sign-off run,
stopped before drc and lvs, left five items open. The figures below come from runs P3 (commit fa1eaf8), R2 (commit
77f53df), T1 (commit f800a3c) and T2 (commit 650883c) in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.24 ns uncertainty | 8 ns | partition routed, whole sign-off: setup +0.201 ns, hold +0.088 ns in every mode and corner; top routed, `--only slack`: setup +0.302 ns, hold +0.022 ns | R2, T1 |
| Frame interval (`bench_frame_cycles`) | at most 1,302 cycles | 1,302 | R2, bench run workload |
| Latency (`bench_latency_cycles`) | at most 2,604 cycles | 1,160 | R2 |
| Image-source pass | about 23 frames | 24 frames, 31,252 cycles | R2 |
| Cells per partition | about 27,000 | 27,401 synthesized, 35,106 placed after scan, tree, port buffers and repair | P3, R2 |
| Cells at the top | about 22,000 | 13,452 synthesized | P3 |
| Cells in all | about 130,000 | 123,056 synthesized | P3 |
| Area as placed | about 6.5 mm2 | 7.9 mm2 (die 2,508 x 3,160 um) | P3 |
| Utilization, partition and top | 62%, 66% | 62.2%, 66.1% of the rows | P3, floorplan check |
| Channels between partitions | at most 30 um | at most 26.5 um | P3 |
| Keep-out 120 x 120 um, no cells or metal below TopMetal2 | | holds | P3 |
| Core skew, insertion delay | 0.6 ns, 5.1 ns over both levels | partition alone 0.103 ns, 1.35 ns; over both levels not measured yet | R2 |
| Hold buffers | under 2% of cell area | partition 1.03% | R2 |
| Static IR drop at the virus power | 0.4% partition, 1.2% top | partition 0.046% (0.55 mV); top not measured yet | R2 |
| Virus power, typical corner | estimate about 235 mW | 69.9 mW a partition (26.7 mW of it macros); top not measured yet | R2 |
| RTL lines and branches covered | 90% | 99.0% and 98.6% | R2 |
| Mutants caught, all and control | 85% and 70% | partition 90% and 95%; top 90% and 80% before the added tests | R2, B2 |
| Memory BIST on 16 macros | passes on the final netlist | bench run mbist passes with the partition's final netlist in all four places (gate simulation); not yet on the top's netlist | R2 |
| Router and DRC violations | none | partition 0 and 0; top 0 router markers on signal nets, DRC not run (4,394 router markers on its supply grid) | R2, T1 |
| Sign-off | SIGNOFF PASS at every level | partition: structure and record open; top: structure, crossings, electrical, constrained and ir open, drc and lvs not reached | R2, T2 |

Power and IR figures rest on the SRAMs' typical Liberty data and are estimates.

## Closed and open

Closed: the specification and interface description (`doc/`), the review table with every finding and its test, the
bit-exact reference model and its generated cases, the full-size RTL, the self-checking testbench (10 runs, about 15 s in
Verilator), constraints for `func`, `shift` and `capture` at both levels, the sign-off configurations, the flow through
placement at both levels with the floorplan check, the partition through routing and GDS with a whole sign-off run, and a routed top with its GDS.

Open, each listed in `signoff/pending` with its figure: scan stitching in the main flow (the partition's `structure`
check; a stand-alone stitching and shift simulation of the partition works), the run record, the top's supply-grid markers, and a whole sign-off
run of the routed top with drc, lvs and the IR drop from the twelve taps. Surviving mutants and why no port reaches them are in the run records.

## Building and testing

    make ci                  # the test command that CI runs (.ci/run)
    make place-erg           # synthesis to placement, partition first, then the top
    make final-erg_part      # the partition to a routed layout and GDS
    make final-erg           # the partition's views, then the top to a routed layout and GDS
    make bench-sim           # every bench run in the team's simulator
    make scan-shift-erg_part # stand-alone scan stitching of the partition and a shift through every chain
    make check-floorplan     # holds both placed levels to the floorplan targets
    make pictures            # doc/images
    python3 -m pytest model  # reference model tests
    python3 model/make_cases.py

Build results go to `build/`, which can be a link to a cache folder. A stage is redone when the content of one of its inputs
changes.

The project needs the `signoff` command, which is the project's sign-off, OpenROAD, Yosys, Verilator, KLayout, Python 3.11
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence tools, their versions
and the steps that each runs are described in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `erg` is the top, `erg_part` the partition |
| `tb/` | the testbench `erg_tb` and the simulation model of the clock-gating cell |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated stimulus and expected feeds |
| `constraints/` | SDC by mode and level |
| `flow/`, `scripts/` | layout scripts by stage, the floorplan check, CI |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, review table, port budgets, pictures |
| `runs/` | the table of runs and their records |
| `tools/` | tool-specific make include and synthesis script |
