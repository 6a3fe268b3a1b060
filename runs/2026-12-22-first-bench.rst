First testbench runs on the full RTL
====================================

The testbench was written from the specification while the RTL was written, and the reference model generated its cases.
The first runs on the joined RTL failed in every case from frame 2::

    ERROR [render case=render 32693.3 ns cycle 4086] feed mismatch at expected word 38 (frame 2 feed 6):
          expected index 6 data 004840, seen index 6 data 0022a0

A batch of the image-source unit brings ten updates to one engine. The partition lowered ``upd_ready`` at three free
entries, which a queue reaches at ten, so the last updates of a batch missed the next frame's window. The specification
said both "at least three free entries" and "``upd_ready`` never falls in normal operation", which cannot hold together. The
threshold is now two free entries; at most one update is in flight to a partition, since updates for it come 16 cycles
apart.

The second fault showed in ``reset_sweep``, which pulses ``rst_n`` at 13 offsets into a fetch::

    ERROR [reset_sweep] replay rst_n 4 cycles into a fetch: feed sample 38 (frame 2) index 6 data 000000,
          reference index 6 data 0009a0

Right after the release the core's synchronizer showed ``fetch_ack`` low while the APB side still held it high from before
the reset. The core requested, captured, saw the acknowledge fall during its check and discarded the candidate, and the
fetch after reset was not repeated. The fetch after ``rst_n`` is now repeated until one is accepted.

=======================  ===================  ===================
Bench, Verilator         First runs           After both fixes
=======================  ===================  ===================
Runs passing             2 of 9               10 of 10
render, stall, workload  differ from frame 2  equal to the model
reset_sweep              fails at 4 to 7 of   passes
                         13 offsets
=======================  ===================  ===================

Mutants
-------

With every run passing, the sign-off mutation check caught 27 of 30 mutants over all modules and 16 of 20 in control logic
at the top, and 27 of 30 and 19 of 20 at the partition. The survivors:

* top: ``u_isu.room[3]`` stuck at 1; ``u_mix.done_seen_low[1]`` inverted; the reset synchronizer's pin input inverted
  where only ``test_mode`` selects it; a partition synchronizer's first stage stuck at 1; ``u_mix.clearing`` stuck at 0; a
  term of the image-source unit's run enable stuck at 0; bit 8 of an engine's delay-memory address stuck at 0;
* partition: the hold bank, the partition reset synchronizer's second stage and the accumulator's flush flag without reset;
  an engine's pair counter bit 8 stuck at 0.

Four of the top's survivors got better tests, and a mutation run at the top then left only the three that no short test
at the ports reaches (``-j 4 --only mutants``, 403 s):

=====================================  =========================================================================================
Survivor                               Test
=====================================  =========================================================================================
``u_isu.room[3]`` stuck at 1           caught by resets, render, stall, apb: the moved geometry has Lx bit 3 clear
delay-memory address bit 8 stuck at 0  caught by the same cases: source 4 beyond the x = 0 wall gives a 1,030-sample image, which
                                       must read cleared memory in the first 1,024 frames
image-source run enable term           caught by render: MBIST_RUN and BYPASS in mid-batch, before any March starts, with the feeds
                                       still equal to the model
reset synchronizer pin input           caught by reset_sweep: a reset and replay with ``test_mode`` high
``u_mix.done_seen_low[1]`` inverted    not reachable: the four partitions lower ``frame_done`` in the same cycle, so the other
                                       three bits hide it; it moves a frame start by at most one cycle
partition synchronizer first stage     not reachable: the partition's reset releases one edge early, which moves the end of its
                                       512-cycle clearing by one cycle, and the top waits for every partition
``u_mix.clearing`` stuck at 0          not reachable: the idle wait on every partition already holds frame start, BIST start and
                                       the image-source unit until the clearing ends
=====================================  =========================================================================================

None of the partition's four survivors reaches the block's ports, so no test was added for them:

* the hold bank without reset: every sweep's flush loads all 16 entries before the mixer may read them;
* the partition reset synchronizer's second stage without reset: its first stage is reset, so the partition enters reset
  at most one edge late, while every top register that reads it is in reset too;
* the pair counter's bit 8 stuck at 0: it only adds slot reads in the drain pairs 256 to 261, whose data nothing uses;
* the accumulator's flush flag without reset: it copies a reset register, and at that first edge all it drives is reset or
  cleared.

Only a bench of ``erg_part`` alone, which checks ``feed_sum`` right after reset, could tell the first two apart; it is not
written.
