Top routed, first pass
======================

Commit f800a3c. The partition's views come from its routed database, one session a corner (slow, typical, fast) from an SDC
without the slow library's driving cell. The top then places on the routed partition's abstract, builds its clock tree from
a root buffer next to the die centre, routes up to TopMetal1 and streams a GDS with the partition's layout merged in.

The clock tree balances the partitions against their views: the tree reaches the four partition clock pins at about
0.44 ns, the views add about 1.33 ns inside, and the top's own registers see about 1.78 ns. Building the tree from a list of
nets instead left the branches behind clock gates unbalanced (2.8 ns against 0.6 ns), so it is built from the clock source.

Global routing with the stock capacity adjustments overflowed by 1,200 to 1,600 tracks at the keep-out's west corners,
which sit beside the pins of the two eastern partitions. Zero overflow came with near-zero adjustments (Metal2 0.1), no
extra spacing rule on clock nets and a placement improvement pass. The densest region is at 112% of what detailed routing
can fill, so moving the keep-out off the partitions' pin span is the first place to look for margin. 620 antenna diodes
stand at the partition's input pins.

The sign-off's extraction read the APB read-data paths about 0.8 ns slower than the flow's own; with 0.05 ns of setup in
hand at the routed repair the sign-off read -0.77 ns, and with 0.8 ns in hand it reads +0.30 ns.

==============================  ==============  ==============  ==========
Stage                           Setup, slow     Hold, fast      Overflow
==============================  ==============  ==============  ==========
placement (routed abstract)     +1.215          n/a             n/a
clock tree, before repair       -0.558          +0.027          n/a
clock tree, after repair        +0.809          +0.033          n/a
global route                    +0.957          +0.052          0
detailed route (flow's RC)      +0.898          +0.067          n/a
sign-off, --only slack          +0.302          +0.022          n/a
==============================  ==============  ==============  ==========

Open: the supply grid carries 4,394 router markers from the grid stage (overlapping TopVia2 arrays over the partitions'
straps and their joints, and two TopMetal1 spacing markers near y = 3,100 um), which the detailed-route stage does not count
against routing but which drc is likely to flag. A whole sign-off of the top has not run: the first attempt stopped where
the partition's typical view was missing, which ``make final-erg`` now builds.

First whole run of the routed top (T2)
--------------------------------------

Commit 650883c, in a clean clone, after ``make final-erg``, with the partition's whole run beside it. The run was stopped
after about seven minutes, before drc, lvs and mutants. By then these had passed or failed only on their pending rows, which
have been removed: design, size, placement, antenna, grid, bench, coverage, routing, corners, parasitics, slack (66 items,
every mode and corner), clocks, sdc, exceptions, macros, power, equiv, rtl and gatesim. Open, each now in
``signoff/pending``::

    OPEN  structure    5 of 6 items passed
          fail unread_input: 23 unread inputs ...: ain_data[0], ain_data[1], ain_data[2], ain_data[3], ain_data[4] and 18 more
    OPEN  crossings    10 of 12 items passed
          fail unlisted/func: 20 crossings with no [[crossing]] entry: u_part_ne.scan_out[4] (asynchronous) to scan_out[9] ...
    OPEN  electrical   22 of 28 items passed
          fail slew/func/slow_1p08V_125C: 11 pins over; worst _12488_/B 2.7 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 9 pins over; worst input4529/X 314.2 fF (at most 300)
    OPEN  constrained  23 of 26 items passed
          fail endpoints/func: 20 endpoints are unconstrained: scan_out[0], scan_out[10], ...
    OPEN  ir           0 of 2 items passed
          error drop/VDD: power.sources: ['TopMetal2', 100.0, 3259.82] lies on no wire of VDD

The drop could not be computed because the configuration's power sources still give the taps of the first outline, which
was 3,284.82 um high; they must follow the flow's tap list. The scan items wait for the stitching, and the slew and
capacitance misses for the long-wire cuts that the partition already has.
