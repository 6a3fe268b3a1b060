First full pass: scan, routing and whole sign-off at both levels
================================================================

Both levels now go from the RTL to a routed, DRC-clean GDS in one ``make`` (under two minutes in CI), with the scan
chains stitched in the main flow, and each has a whole sign-off run in every mode (``func``, ``shift``, ``capture``) at the
slow, typical and fast corners that ends SIGNOFF PASS. The partition's run is R5 (commit 629f996), the top's is T4 (commit
19c715b). The partition's layout and GDS have not changed since R5: later commits touch only the top, the partition's
abstract and the checks, and the GDS streams to the same bytes.

Scan chains
-----------

The partition's flops are stitched after placement into five chains of 1,310 and 1,311 flops, by location, with each
synchronizer's first stage kept directly ahead of its second. The top's 5,069 flops (clk 3,757, pclk 1,190, tck 122 of
which 8 on the falling edge) are cut into 20 segments of 252 to 254 flops, grouped by domain, each ending on a clk flop.
A negative-level latch sits at each of the 7 changes of domain inside a segment and at the end of every segment, in front of
the partition's ``scan_in``, so the partition needs none of its own. ``scan_en`` is buffered to a fanout of 8.

``make scan-shift-erg`` shifts a random pattern through all 20 chains of the two final netlists at 50 MHz::

    chain top flops latches partition flops total flops cycles measured
       14       254       2            1310        1564   1564     1564
       15       254       3            1310        1564   1563     1563
    chain spread: 1563 to 1564 flops, 1 apart (at most 4)
    scan shift passed: 20 chains at 50 MHz, test_mode and scan_en high

Chain 15 holds the falling-edge TAP flops, so it shifts one cycle fewer than it has flops. The self-tests break a chain
at each level, and bound the partition's chains to no difference at all; each is seen to fail.

Partition (R3 to R5)
--------------------

R3 (commit 1340216) failed on one pin: a memory output drove a buffer that repair had placed 350 um away, and sign-off
read 68.02 fF against the memory's 64 fF::

    FAIL  electrical   25 of 28 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_engine[0].u_engine.u_slot_mem.u_macro/A_DOUT[13] 68.02 fF (at most 64)

The flow's global routes put that net under 48 fF, and sign-off adds 12% to every capacitance at the slow corner, so a
wider margin alone changed nothing. A memory output whose loads lie over 150 um away now gets a buffer just below the pin
(33 nets). R4 (commit 4513a22) passed every check. Four inverters that repair had left with no load were then found by the
flat timing, which had no parasitics for their nets. The flow now removes such cells after each hold repair. That moved
the routed slack to -0.021 ns in the flow's own timing, and a routed repair aiming at 0.45 ns instead of 0.3 restored it.
R5 passed every check, and its figures are recorded in ``runs/signoff.csv``::

    SIGNOFF PASS erg_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top (T3 and T4)
---------------

Before T3 the top's supply grid was made clean (one TopVia2 array per strap, the VSS buses 2.4 um from the core: 4,394
router markers to none), its twelve taps became the sign-off's power sources with a check that holds the two lists
together, long wires were cut after the tree, and slews were held to 0.8 ns. The APB read paths ran through small cells on
long wires with 1.4 ns slews, and sign-off read them about 1 ns slower than the flow (paddr[1] to prdata[9] at -0.064 ns).

T3 (commit bd7a7bc) left two items::

    FAIL  equiv        fail macros: 20 of 452 macro inputs differ from the synthesised netlist: u_part_sw/scan_in[0], ...
    OPEN  drc          fail rule/M2.b: 11 ... at (806.24, 1458.85) in erg ...
                       fail rule/M4.b: 7 ... at (798.56, 1458.85) in erg ...

The partitions' ``scan_in`` now come from the top's segments instead of ports. The partition reads them only while
``scan_en`` is high, so they are held in the functional comparison. The notches were top vias centred on the partition's
edge, whose pads are 5 nm wider than the pins, beside the partition's own wire from the pin, which the abstract had hidden.
The abstract now blocks Metal1 to Metal5 over the whole partition except beside its pins, and every via layer throughout,
so the top reaches each pin on the pin's own layer and routes nothing across a partition below TopMetal1.

Between T3 and T4 the checks across the hierarchy asked for two more changes:

* In the test modes the tester clocks clk, pclk and tck in phase, and the core clock, balanced against the partitions,
  reached the top's registers about 0.5 ns after pclk and tck. Buffers at the roots of pclk (3) and tck (4) now take their
  registers to the core clock's mean arrival, which cut the top's hold buffers from 2,446 cells (4.67% of its area) to
  1,425 (3.10%). The layout of T4 has 1,269 (2.07%).
* With the reset bypass of the test modes, the flat timing read 9.80 ns of the 10 ns that ``rst_n`` has to reach the
  partitions' registers (-0.127 ns with recovery), 5.06 ns of it at the top, where the specification leaves 2 ns. The
  flow now holds the top's branch to the partitions' ``rst_n`` pins to 2 ns.

T4 passed every check::

    PASS  slack        66 of 66 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Its worst setup slack is thin: +0.018 ns on an APB read path (paddr[10] to prdata[1], pclk at 20 ns). The core clock's
paths have +0.219 ns. The top's drc ran the kit's main rules over the whole die (``extra_rules = false``, as at a release of
this size), with the partition taken as checked by R5; the whole run took 13 minutes on 8 jobs.

=============================  ==================  ==================  ==================
Figure (report.json)           Partition R5        Top T3              Top T4
=============================  ==================  ==================  ==================
setup_slack_ns                 +0.369              +0.675              +0.018
hold_slack_ns                  +0.087              +0.064              +0.025
clock_latency_ns, skew         1.23, 0.107         1.96, 0.275         2.06, 0.289
power_mw (macro_power_mw)      68.4 (26.7)         283.6 (273.5)       283.3 (273.5)
ir_drop_pct                    0.064               0.191               0.163
placed_cells                   34,159              21,009              19,440
cell_area_um2                  679,230             482,919             457,222
lines, branches covered (%)    99.0, 98.6          98.8, 95.5          98.8, 95.5
mutants, all and control (%)   90, 95              96.7, 90            96.7, 90
drc violations                 0                   18                  0
=============================  ==================  ==================  ==================

The top's power counts each partition with the 68.4 mW of its own run. Power and IR drop rest on the SRAMs' typical
Liberty data and are estimates.

Power and IR drop
-----------------

The workload run's window (419,393 to 731,873 ns) gives 68.4 mW a partition at the typical corner, 26.7 mW of it in the
four macros, and 283.3 mW for the block, against the plan's estimate of about 235 mW (114 mW in the macros). The macros take
107 mW of it in all. With the twelve taps as the only sources, the worst static drop is 0.163% (1.95 mV) on VDD at the
centre of the spine (1278.2, 1981.17 um) and 0.074% (0.88 mV) on VSS (1279.09, 2384.93 um), against 1.2% at the top. A
partition drops 0.064% (0.76 mV) against 0.4%.

Checks across the hierarchy
---------------------------

``make own-checks`` on the layout of T4 (its self-tests each fail on a bad input, as they must)::

    flat func slow: setup WNS 0.220 ns, TNS 0.000 ns, 0 failing endpoints
    flat func fast: hold WNS 0.028 ns, TNS 0.000 ns, 0 failing endpoints
    flat shift slow: setup WNS 1.652 ns, TNS 0.000 ns, 0 failing endpoints
    flat capture fast: hold WNS 0.028 ns, TNS 0.000 ns, 0 failing endpoints
    clock clk registers of both levels: 29985 pins, arrival 1.756 to 2.117 ns, spread 0.361 ns, largest 2.117 ns (limits 0.6 and 5.1 ns): PASS
    hold buffers erg_part: 580 cells, 7388 of 679230 um2 of cells, 1.09% (limit 2%): PASS
    hold buffers erg: 1269 cells, 9460 of 457222 um2 of cells, 2.07% (limit 2%): FAIL
    hold buffers chip (4 x erg_part + erg): 3589 cells, 39013 of 3174140 um2 of cells, 1.23% (limit 2%): PASS
    sizes chip (4 x erg_part + erg): 156076 cells, 1.20 times the plan's 130000; fill (180408 cells), 16 memories and the partition instances left out, 620 antenna diodes counted
    sizes chip area: cells 3.17 mm2 and memories 2.40 mm2, 5.58 mm2 placed against the plan's 6.5 mm2, die 7.84 mm2
    INFO  utilization after routing: 65.6% of the rows (target 62% +/- 3 at placement)
    INFO  utilization after routing: 72.3% of the rows (target 66% +/- 3 at placement)

The top's hold buffers miss the 2% limit by 0.07 points; the whole chip has 1.23%. Most of them are on scan paths between
adjacent flops, which are timed in ``func`` because ``scan_en`` is free there, and on the test modes' paths between the
three clocks. A lower hold margin at the top was tried and gave more hold buffers (2.72%), so it was not kept. The miss
stands in ``signoff/pending`` as ``own:hold-buffers``. The utilization targets hold for the placed design, which the
floorplan check passes at 62.2% and 66.2%; the clock trees, repair and hold buffers and the antenna diodes add the rest.

Equivalence and the four-state run
----------------------------------

The equivalence checker proves both final netlists equal to the RTL with ``scan_en`` and ``test_mode`` low, the SRAMs and, at
the top, the partitions compared at their pins (10 s and 17 s); a copy with one gate changed fails at each level. The
four-state run of both final netlists after reset sees no unknown on ``ain_ready``, ``fout_valid``, ``pready``,
``pslverr`` or ``tdo_en`` in 400 core cycles, and fails when the core reset is never applied. The memory BIST runs on all 16
macros in the sign-off's gate simulation of the final netlists: bench run ``mbist`` passes in ``gatesim`` of R5 (the
partition's final netlist in all four places) and of T4 (the top's final netlist).

The mutants that survive R5 (the pair counter's bit 8 stuck at 0, the accumulator's flush flag without reset) and T4
(``u_mix.done_seen_low[1]`` inverted, a partition synchronizer's first stage stuck at 1, ``u_mix.clearing`` stuck at 0)
are those of the first bench record, where each is shown not to reach the ports.

Not run or open
---------------

* The kit's extra DRC rules were not run on the top (``extra_rules = false``); they ran on the partition, and the density
  rules ran at neither level.
* The top's hold buffers: 2.07% of its cell area, over the 2% limit (``own:hold-buffers``).
* The top's thinnest setup path has +0.018 ns at sign-off, where the flow's own timing gave +0.744 ns; the APB read paths
  are read about 0.7 to 1 ns slower at sign-off than in the flow.
* The top's detailed route leaves one ring (a net's wire looping through one cell's pin), which the flow lists and does not
  stop on; sign-off's routing and lvs pass with it.

From a clean checkout
---------------------

At commit f471388, in a clean clone after its CI run, ``make signoff`` rebuilt nothing (the clone's flow had given both
GDS files byte for byte as above) and ran the whole sign-off at both levels, then the own checks (35 minutes)::

    SIGNOFF PASS erg_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS erg: 31 passed; not applicable: frozen, rebuilt, faults
    own checks failed: hold-buffers
    scan shift passed: 20 chains at 50 MHz, test_mode and scan_en high
    failed: own-checks

The run record check passed at both levels against ``runs/signoff.csv``. Every self-test failed on its bad input as it
must, the equivalence proofs and the four-state run passed, and the target ended with the one listed miss.
