Design review
=============

The plan was checked against the requirements before any design work started. Concrete cases were worked through it step
by step and its budgets were recomputed from the kit's LEF, Liberty and SRAM data. Every fault below was shown with a
failing case, and the specification now carries each fix. No target was relaxed.

Each finding is covered by a run of the testbench (render, stall, apb, tap, mbist, resets, workload), by a sign-off check
(``grid``, ``ir``, ``macros``, ``power``) or by the floorplan check script. The status column gives the state of the
bench runs and checks at the commit that the README names; the layout checks wait for a routed layout.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 29 17 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - The power-virus run started right after ``rst_n``, from silent slots and zero delay lines. In its 30 frames the
       delay lines filled with 30 samples, the first pass had reached only part of the pairs, and pairs 231 to 255 never
       got a path. Activity was about 40% of the steady state, so the IR drop would have been signed off on a light load.
     - The run first warms up for one pass and its 16-frame fades, on a geometry whose images all fall in the filled part
       of the delay lines. It then measures 39,000 cycles in a window whose start and end it prints. Pairs 231 to 255 stay
       silent by design.
     - bench run workload, asserting that every used pair crossfades inside the window, and sign-off ``power`` over the
       window
     - workload passes; the generator asserts the crossfades; power not run yet
   * - DR-2
     - high
     - A board host resets its TAP chain (five ``tck`` with ``tms`` high, or ``trst_n``) to read IDCODE while the block
       renders. The memories were cleared on Test-Logic-Reset, so the reflections dropped out for up to 21.3 ms. IEEE
       1149.1 keeps system logic untouched by Test-Logic-Reset, BYPASS and IDCODE.
     - The end of a BIST run clears the memories only if a March has started since the last clearing.
     - bench run tap, with Test-Logic-Reset by ``tms`` and by ``trst_n`` during rendering and feeds equal to the model
       with no gap
     - passes
   * - DR-3
     - high
     - ``fout_ready`` falls at feed 4 of frame N for 1,400 cycles. The next sweep overwrote the single hold bank, so feeds
       4 to 15 carried frame N+1 under the indices of frame N and feeds 0 to 3 of frame N+1 were lost.
     - The mixer has its own 16-entry output bank and reads the hold banks only when it is empty. ``frame_start`` waits
       until the previous hold banks have been taken, so a stall backs up to ``ain_ready``.
     - bench run stall, with ``fout_ready`` low for 1,400 and 5,000 cycles in mid-frame and every frame complete, in
       order and equal to the model
     - passes
   * - DR-4
     - medium
     - Software commits geometry G and ``rst_n`` then pulses alone. The committed copy was kept in the core and reset, so
       the next pass ran on reset values and the block fell silent with no sign on APB.
     - The committed bank is in the ``pclk`` domain and only ``presetn`` resets it. The core fetches it at every commit
       and after every ``rst_n``.
     - bench run resets, with ``rst_n`` alone during a pass and during a commit and rendering resuming on G
     - passes (resets, reset_sweep)
   * - DR-5
     - medium
     - ``rst_n`` pulses 2,000 cycles into a March. The core cleared the memories and rendered again with the intrusive
       instruction still loaded, done stayed 0, and the next instruction change cleared live memories once more.
     - MBIST_RUN reaches the core as a synchronized level. After ``rst_n`` with the level high the March restarts from
       its first element, and the clearing and the new pass wait until the level falls.
     - bench run mbist, with ``rst_n`` in each March element and during the clearing
     - passes (mbist_reset)
   * - DR-6
     - high
     - The north-south TopMetal2 straps reached only the three taps they start at. The top's IR analysis sees a partition
       only at its pins, so the other straps floated, and the sheet estimate of 0.2% had assumed current in both
       directions.
     - A 40 um band along the north and south edges holds an east-west bus per rail (VDD on TopMetal2 over VSS on
       TopMetal1, about 30 um each) that joins every strap to the taps. Its drop of about 0.3% and 0.45% fits the top's
       1.2%.
     - top sign-off ``grid`` and ``ir`` with the twelve taps as sources, drop recorded per rail
     - open: the routed top passes grid; ir has not run at the top
   * - DR-7
     - high
     - Rotated into columns, the macros' Metal4 supply stripes run east-west, parallel to the Metal5 straps. Metal4 and
       Metal5 never cross, so all 16 macros were left unpowered.
     - The macros are fed from the north-south TopMetal1 straps through TopVia1, Metal5 and Via4 stacks. The strap pitch
       over a macro crosses both the 38.8 um VDD! region at its pin edge and its four decoder stripes.
     - partition sign-off ``macros``, ``grid`` and ``ir``
     - passes at the partition (macros, grid, ir 0.046%)
   * - DR-8
     - medium
     - The plan allowed 80 mW for the 16 macros. Their Liberty gives 68.9 pJ a read and 80.0 pJ a write at typical, so
       the planned access counts draw 114 mW (146 mW at fast). The virus is then about 235 mW and 195 mA a rail, not
       170 mA.
     - The estimate was redone from the Liberty energies and the memory schedule. The IR limit at virus power (1.6%) is
       split as 0.4% in a partition and 1.2% at the top.
     - sign-off ``power`` at both levels, against the estimate in the specification
     - open: 69.9 mW a partition, 26.7 mW of it macros; top power not run
   * - DR-9
     - medium
     - A partition of 1,160 x 1,190 um holds 27,000 cells at 62% only below 17.9 um2 a cell, while the requirement's own
       totals give about 20. The macro columns left 14.6 um for all halos, and rows narrower than 14 um beside a macro get
       no taps.
     - Halos are set explicitly, 10 um on pin edges and at least 14 um beside rows. The outline follows the trial
       synthesis at 62% and 66%, about 1,200 x 1,245 um a partition and 6.9 mm2 in all, and is reported against the
       requirement's 6.5 mm2.
     - floorplan check script (utilization, halos, channels) on every landing
     - passes at placement
   * - DR-10
     - medium
     - Updates were applied after the sweep, so about eleven per engine arrived during each sweep while the registered
       boundary delayed ``upd_ready``. A 4-entry queue stalled the image-source unit every frame, and a pass took 29 to
       38 frames instead of 23.
     - Each engine has a 12-entry queue with credit flow, and ``upd_ready`` stays high while every queue has three free
       entries. The window has since moved ahead of the sweep (OWN-1).
     - bench run workload, with the pass length as a figure and an assertion that no update is lost, duplicated or
       reordered under backpressure
     - passes; pass of 31,252 cycles


Second review
-------------

The revised plan was reviewed a second time, which gave five more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 29 17 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - SR-1
     - medium
     - An update wrote the idle slot and kept that slot's own filter state, which follows the path it held before. For a
       moving source the new path therefore started from an unrelated state, and the level dipped through the
       crossfade.
     - The update copies the filter state of the active slot into the slot it writes.
     - bench run render, with moving sources and feeds equal to the model through every crossfade
     - passes
   * - SR-2
     - high
     - The core read the committed geometry while a COMMIT write could change it or ``presetn`` could reset it, so a
       fetch could take half of two geometries or reset values.
     - Every fetch is a four-phase handshake that freezes the bank, and a COMMIT write during it is held with ``pready``
       low. A fetch during which ``presetn`` occurred is discarded.
     - bench run apb (COMMIT during a fetch) and bench run resets (``presetn`` in each cycle of a fetch)
     - passes (fetch_presetn)
   * - SR-3
     - high
     - On BIST entry the core either waited for the output to drain, which hangs while ``fout_ready`` stays low, or
       dropped ``fout_valid`` under an offered sample, which breaks the handshake.
     - Only the running sweep and update window are finished. An offered feed stays valid until taken, and neither audio
       port is waited for.
     - bench run mbist, entering BIST with ``fout_ready`` low and a feed offered, and with a frame partly accepted
     - passes
   * - SR-4
     - medium
     - A release synchronizer on ``trst_n`` made the TAP ignore the first two ``tck`` edges after the release, so a host
       that moves the controller from the first edge, as IEEE 1149.1 allows, lost its first steps.
     - ``trst_n`` resets the TAP directly. The host holds ``tms`` at 1 around the release, so the controller stays in
       Test-Logic-Reset whichever edge first sees it released.
     - bench run tap, releasing ``trst_n`` in each phase of ``tck`` and loading an instruction from the first edge
     - passes
   * - SR-5
     - high
     - MBIST_RUN was loaded a second time and the next status scan returned the pass of the previous run before the new
       March had ended.
     - Loading MBIST_RUN clears done, and done is set only after the TAP has seen the core's done level low since the
       load.
     - bench run mbist, with two runs in a row and the status scanned from the first cycle after the second load
     - passes


Specification work
------------------

Two faults came up while the specification was written, and two more when the testbench first ran on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 29 17 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - OWN-1
     - high
     - The update window ran after the sweep and updates arrived in any cycle, so the frame in which an update took
       effect depended on cycle timing. No frame-level model could then match the RTL bit for bit.
     - The image-source unit works in batches of 78 images locked to the frames. The window comes before the sweep and
       applies only the updates queued before ``frame_start``. A pass takes 24 frames.
     - bench run render, equal to the model across passes, and bench run workload, with a pass of 24 frames
     - passes
   * - OWN-2
     - medium
     - A clearing left the old pass's updates in the queues. They could meet pairs that the new pass had set fading and
       stall the image-source unit.
     - A clearing empties the update queues.
     - bench run mbist (end of a run with updates queued) and bench run resets (``rst_n`` with updates queued)
     - passes
   * - OWN-3
     - high
     - A batch brings ten updates to one engine. The partition dropped ``upd_ready`` at three free entries, so with ten
       queued the last updates of a batch missed the next window, and every case differed from the model from frame 2.
     - ``upd_ready`` stays high down to two free entries, since at most one update is in flight to a partition.
     - bench runs render, stall and workload, equal to the model
     - passes
   * - OWN-4
     - medium
     - ``rst_n`` a few cycles after a COMMIT. After the release the core's synchronizer showed ``fetch_ack`` low while
       the APB side still held it high, so the core captured, saw the acknowledge fall and discarded the candidate. The
       fetch after reset was not repeated, and the block rendered the reset geometry.
     - The fetch after ``rst_n`` is repeated until one is accepted.
     - bench run reset_sweep, with ``rst_n`` at 13 offsets into a fetch
     - passes
   * - OWN-5
     - medium
     - The test modes clock ``clk``, ``pclk`` and ``tck`` in phase. The core clock, balanced against the partitions,
       reached the top's registers about 0.5 ns after the much smaller ``pclk`` and ``tck`` trees, so every path from
       those clocks into ``clk`` missed hold, and the repair took 4.7% of the top's cell area in hold buffers.
     - Buffers at the roots of ``pclk`` and ``tck`` bring their registers to the core clock's mean arrival.
     - sign-off slack in ``shift`` and ``capture`` at the fast corner, the flat timing and the hold-buffer check (run T4)
     - passes; the top's hold buffers are 2.07% of its area, over the 2% limit
   * - OWN-6
     - medium
     - With the reset bypass of the test modes, ``rst_n`` reaches the partitions' registers through their pins, which the
       partition's timing view does not time. The top took 5.1 of the 10 ns, where the partitions may take 8.
     - The flow holds the top's branch to the partitions' ``rst_n`` pins to 2 ns.
     - flat timing in ``shift`` and ``capture`` at the slow corner (run T4)
     - passes
