Runs
====

Setup figures are at the slow corner and hold at the fast corner, in ns. Placement figures are with ideal clocks and
estimated wires; routed figures are from extracted parasitics. Area is the standard-cell area in um2, macros left out. A
record describes each run that decided something.

==========  ========  ==========  ==============  ========  ========  =======  =============  =====  ========  ===================================
Run         Commit    Level       Stage reached   WNS       TNS       Hold     Overflow       DRC    Area      Record
==========  ========  ==========  ==============  ========  ========  =======  =============  =====  ========  ===================================
P1          a1c48bf   erg_part    placement       +0.199    0         n/a      n/a            n/a    655,805   2026-12-22-trial-placement
P1          a1c48bf   erg         placement       -0.409    -1.762    n/a      n/a            n/a    n/a       2026-12-22-trial-placement
P2          2c3097b   erg         placement       +1.231    0         n/a      n/a            n/a    n/a       2026-12-22-trial-placement
B1          5806850   erg         bench           n/a       n/a       n/a      n/a            n/a    n/a       2026-12-22-first-bench
B2          5bfa8be   erg         bench           n/a       n/a       n/a      n/a            n/a    n/a       2026-12-22-first-bench
P3          fa1eaf8   erg         placement       +0.346    0         n/a      n/a            n/a    n/a       (this table)
R1          fa1eaf8   erg_part    sign-off        +0.244    0         +0.074   1 track        0      676,343   2026-12-22-partition-routed
R2          77f53df   erg_part    sign-off        +0.201    0         +0.088   1 track        0      690,452   2026-12-22-partition-routed
T1          f800a3c   erg         routed          +0.302    0         +0.022   0              0 (*)  n/a       2026-12-22-top-routed
T2          650883c   erg         sign-off (cut)  pass      0         pass     0              n/a    n/a       2026-12-22-top-routed
R3          1340216   erg_part    sign-off        +0.184    0         +0.080   not kept       0      675,459   2026-12-23-first-full-pass
R4          4513a22   erg_part    sign-off        +0.182    0         +0.072   not kept       0      675,938   2026-12-23-first-full-pass
R5          629f996   erg_part    sign-off PASS   +0.369    0         +0.087   1 track        0      679,230   2026-12-23-first-full-pass
T3          bd7a7bc   erg         sign-off        +0.675    0         +0.064   not kept       18     482,919   2026-12-23-first-full-pass
T4          19c715b   erg         sign-off PASS   +0.018    0         +0.025   10 tracks      0      457,222   2026-12-23-first-full-pass
==========  ========  ==========  ==============  ========  ========  =======  =============  =====  ========  ===================================

(*) Router markers on signal nets; the top's supply grid carries 4,394 markers from the grid stage.

Overflow is that of the global route before detailed routing, which then routes clean. DRC counts the markers of the
sign-off's drc check.

RTL freeze
----------

The RTL is frozen at commit 93880d7, the last change to ``rtl/`` (a comment), which runs R3 to R5, T3 and T4 all build.
From here an RTL change needs a reason from a report, a review or a failing test, given in its commit message and in a
record here.
