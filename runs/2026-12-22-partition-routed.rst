Partition routed and signed off whole, first time
=================================================

Commit fa1eaf8, in a clean clone: ``make THREADS=6 final-erg_part`` (31 s from synthesis to GDS), then
``signoff run signoff/erg_part.toml -j 6`` (19 minutes).

The clock tree, timing repair at the slow and fast corners, global route with antenna repair, fill, detailed route and the
GDS stream ran at the first attempt. Hold was the only stage-to-stage surprise: right after the tree the fast corner missed
hold by 0.272 ns (TNS -60.2 ns), mostly into the SRAM inputs, and repair with a 0.1 ns margin into the SRAMs added 494 hold
buffers, 1.04% of the cell area.

=================  ==============  ==============  ==============  ==========  ========
Stage              Setup WNS,      Hold WNS,       Overflow        Router      Cell area
                   slow (ns)       fast (ns)                       markers     (um2)
=================  ==============  ==============  ==============  ==========  ========
placement          +0.199          (ideal)         n/a             n/a         655,805
clock tree         +0.033          +0.032          n/a             n/a         668,672
global route       -0.014          +0.013          1 track, 1      n/a         n/a
                                                   gcell edge
detailed route     +0.208          +0.057          n/a             0           676,343
=================  ==============  ==============  ==============  ==========  ========

Sign-off ended SIGNOFF FAIL only because of pending rows under which nothing failed any longer, which have been removed. It
left three items open, each now in ``signoff/pending``::

    OPEN  structure    4 of 6 items passed
          fail constant_output: ... scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
          fail unread_input: ... scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4]
    OPEN  electrical   24 of 28 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst _21682_/B 2.771 ns (at most 2.507)
          fail port_buffers: 8 ports meet logic with no buffer or pad between: bist_addr[0], bist_addr[3], ...
    OPEN  record       0 of 1 items passed

The scan chains are not stitched yet, the flow buffers no partition inputs, and no run has been recorded. Everything else
passed: bench, coverage (99.0% of lines, 98.6% of branches), mutants, gate simulation from random starts, equivalence,
RTL match, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC (main rules), LVS, corners,
parasitics, slack in every mode at every corner, clocks, sdc, constrained and exceptions.

=============================  ==================  ==============
Figure (report.json)           Value               Limit
=============================  ==================  ==============
setup_slack_ns                 +0.244              0
hold_slack_ns                  +0.074              0
clock_latency_ns               1.31                5.1 (both levels)
clock_skew_ns                  0.092               0.6 (both levels)
power_mw (virus window)        68.4                block estimate 235
macro_power_mw                 26.7                estimate 28.5
ir_drop_pct                    0.066 (0.79 mV)     0.4
placed_cells                   34,054
utilisation_pct                75.8 (macros in)
router_violations, drc         0, 0                0
=============================  ==================  ==============

The drop is a partition's own, fed at its TopMetal1 pins, and it is well inside the partition's 0.4% share. The top's share
is judged once the top is routed. Power is taken at the typical corner over the workload window (frames 40 to 69) and rests
on the SRAMs' typical Liberty data.

Second whole run: port buffers and long wires
---------------------------------------------

Commit 77f53df, the same way (32 s of flow, 20 minutes of sign-off). The flow now gives every switching port a buffer that
later repair keeps, and cuts wires over 400 um at global route, where the flow's own estimate had put the 600 um net behind
the slew miss at about 1.1 ns against the 2.77 ns that the sign-off extracted. The run left only two items open::

    OPEN  structure    4 of 6 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL erg_part (not signed off): 25 passed; failed: electrical; open: structure, record

``electrical`` failed only on its pending row, which has been removed.

=============================  ==================  ==================
Figure (report.json)           First run (R1)      Second run (R2)
=============================  ==================  ==================
setup_slack_ns                 +0.244              +0.201
hold_slack_ns                  +0.074              +0.088
clock_latency_ns, skew         1.31, 0.092         1.35, 0.103
power_mw, macro_power_mw       68.4, 26.7          69.9, 26.7
ir_drop_pct                    0.066               0.046
placed_cells                   34,054              35,106
cell_area_um2                  676,343             690,452
hold buffers, share of area    1.12%               1.03%
electrical                     4 items open        passes
=============================  ==================  ==================
