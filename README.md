# Early-reflection engine

The early-reflection engine renders the early reflections of eight sound sources in a room onto 16 loudspeaker feeds, for
the room-simulation audio processor of a venue sound system. An image-source unit turns the room geometry, written over
APB, into 1,848 paths (every image to fifth order for every source). Four hardened partitions, each with two source engines
and four 512 x 64 SRAM macros, interpolate, filter, fade and pan every path once per 96 kHz frame and sum the feeds. The
block is built in IHP SG13G2 for 125 MHz at the slow corner, with an APB port and a 1149.1 TAP that runs March C- on all
16 macros.

**Status: signed off at both levels, with one own target missed.** Both levels go from the RTL to a routed, DRC-clean
GDS in one `make`, scan chains included, and the sign-off command ends SIGNOFF PASS on the partition `erg_part` (run R5,
commit 629f996) and on the top `erg` (run T4, commit 19c715b), in `func`, `shift` and `capture` at the slow, typical and
fast corners. The project's own checks across the hierarchy pass except the top's share of hold buffers (2.07% against
2%). The RTL is frozen at commit 93880d7. The figures below come from runs P3 (commit fa1eaf8), R5 and T4 in
[runs/runs.rst](runs/runs.rst), and from the own checks on T4's layout.

![The top level after routing: four partitions around the spine, the keep-out in the east arm](doc/images/erg_routed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.24 ns uncertainty | 8 ns | partition: setup +0.369 ns, hold +0.087 ns; top: setup +0.018 ns (an APB read path on pclk; +0.219 ns on clk), hold +0.025 ns; every mode and corner | R5, T4 |
| Flat timing over both levels | met | setup +0.220 ns at slow, hold +0.028 ns at fast, every mode | own checks, T4 |
| Frame interval (`bench_frame_cycles`) | at most 1,302 cycles | 1,302 | T4, bench run workload |
| Latency (`bench_latency_cycles`) | at most 2,604 cycles | 1,160 | T4 |
| Image-source pass | about 23 frames | 24 frames, 31,252 cycles | T4 |
| Cells per partition | about 27,000 | 27,397 synthesized, 34,159 placed after scan, tree and repair | R5 |
| Cells at the top | about 22,000 | 13,448 synthesized, 19,440 placed | T4 |
| Cells in all | about 130,000 | 156,076 placed (1.20 times), fill left out | own checks |
| Area as placed | about 6.5 mm2 | cells 3.17 mm2 and macros 2.40 mm2; die 7.84 mm2 (2,508 x 3,126 um) | own checks |
| Utilization, partition and top | 62%, 66% | 62.2%, 66.2% as placed; 65.6%, 72.3% after routing | P3, floorplan check |
| Channels between partitions | at most 30 um | at most 26.5 um | floorplan check |
| Keep-out 120 x 120 um, no cells or metal below TopMetal2 | | holds | floorplan check |
| Core skew, insertion delay | 0.6 ns, 5.1 ns over both levels | 0.361 ns, 2.117 ns over 29,985 registers | own checks |
| Hold buffers | under 2% of cell area | partition 1.09%, top 2.07% (missed), chip 1.23% | own checks |
| Scan | 20 balanced chains | 20 chains of 1,563 and 1,564 flops, 27 lockup latches, shifted on the final netlists | scan shift |
| Static IR drop at the virus power | 0.4% partition, 1.2% top | partition 0.064%; top 0.163% on VDD at the spine's centre, 0.074% on VSS | R5, T4 |
| Virus power, typical corner | estimate about 235 mW (114 mW macros) | 283.3 mW; 68.4 mW a partition, 26.7 mW of it macros | R5, T4 |
| RTL lines and branches covered | 90% | partition 99.0% and 98.6%, top 98.8% and 95.5% | R5, T4 |
| Mutants caught, all and control | 85% and 70% | partition 90% and 95%, top 96.7% and 90% | R5, T4 |
| Memory BIST on 16 macros | passes on the final netlist | bench run mbist passes in gate simulation of both final netlists | R5, T4 |
| Equivalence | final netlists equal to the RTL | proved at both levels (scan held off), and by the sign-off's equiv and rtl | make equiv-*, R5, T4 |
| Router and DRC violations | none | 0 and 0 at both levels | R5, T4 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels | R5, T4 |

Power and IR figures rest on the SRAMs' typical Liberty data and are estimates. The top's DRC ran the kit's main rules; its
extra rules, which the sign-off leaves out at a release of this size, ran on the partition only.

## Closed and open

Closed: the specification and interface description (`doc/`), the review table with every finding and its test, the
bit-exact reference model and its generated cases, the RTL (frozen), the self-checking testbench, constraints for
`func`, `shift` and `capture` at both levels, scan stitching with shift simulation at both levels, the flow to GDS at
both levels, a whole sign-off run of each level that passes, recorded in `runs/signoff.csv`, the hand-off views (`make
handoff`), and the project's own checks: flat timing, clock spread and insertion over both levels, hold buffers, sizes,
the floorplan and taps, equivalence and a four-state run after reset, each with a self-test that fails on a bad input.

Open: the top's hold buffers, 2.07% of its cell area against 2% (the chip as a whole has 1.23%), listed in `signoff/pending`
as `own:hold-buffers`. The top's thinnest setup path has +0.018 ns. The kit's extra DRC rules and its density rules
were not run on the top. Surviving mutants and why no port reaches them are in the run records.

## Building and testing

    make ci                  # the test command that CI runs (.ci/run)
    make signoff             # every level to GDS, the sign-off command on both levels, then the own checks
    make handoff             # the top's LEF, GDS, Liberty by corner, both netlists and SPEF, SDC by mode
    make place-erg           # synthesis to placement, partition first, then the top
    make final-erg_part      # the partition to a routed layout and GDS
    make final-erg           # the partition's views, then the top to a routed layout and GDS
    make own-checks          # flat timing, clock arrivals, hold buffers, sizes and the final floorplan, with self-tests
    make scan-shift-erg      # a shift through all 20 chains of both final netlists
    make equiv-erg           # the top's final netlist against the RTL (equiv-erg_part for the partition)
    make xcheck              # four-state run of both final netlists after reset
    make bench-sim           # every bench run in the team's simulator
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
| `flow/`, `scripts/` | layout scripts by stage, scan stitching, the checks across levels, the floorplan check, CI |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, review table, port budgets, pictures |
| `runs/` | the table of runs and their records |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
