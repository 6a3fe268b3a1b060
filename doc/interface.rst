Interface description
=====================

The early-reflection engine has three clock domains and five interfaces. The audio input and the feed output run on
``clk``, the geometry registers on ``pclk`` and the TAP on ``tck``, and the scan ports are used in test only. Inside the
block the top drives four hardened partitions (``erg_part``) over a registered interface. How each feed value is computed
is given in the specification.


Ports of erg
------------

Reset values are those seen while the reset of the port's domain is asserted. Inputs have none.

==============  ===  =====  ===========  =====  ==========================================================================
Port            Dir  Width  Clock        Reset  Meaning
==============  ===  =====  ===========  =====  ==========================================================================
``clk``         in   1                          core clock, 125 MHz
``rst_n``       in   1      async               core reset, active low
``ain_valid``   in   1      ``clk``             input sample offered
``ain_ready``   out  1      ``clk``      0      block can take a sample
``ain_data``    in   24     ``clk``             signed input sample of source ``ain_index``
``ain_index``   in   3      ``clk``             source 0 to 7, index 7 closes the frame
``fout_valid``  out  1      ``clk``      0      feed sample offered
``fout_ready``  in   1      ``clk``             receiver can take a feed sample
``fout_data``   out  24     ``clk``      0      signed feed sample
``fout_index``  out  4      ``clk``      0      feed 0 to 15
``pclk``        in   1                          APB clock, 50 MHz, asynchronous to ``clk``
``presetn``     in   1      async               APB reset, active low
``psel``        in   1      ``pclk``            APB select
``penable``     in   1      ``pclk``            APB access phase
``pwrite``      in   1      ``pclk``            1 for a write
``paddr``       in   12     ``pclk``            byte address, bits 1:0 must be 0
``pwdata``      in   32     ``pclk``            write data
``pready``      out  1      ``pclk``     0      transfer completes
``prdata``      out  32     ``pclk``            read data
``pslverr``     out  1      ``pclk``            transfer error
``tck``         in   1                          test clock, 20 MHz, asynchronous to ``clk``
``trst_n``      in   1      async               TAP reset, active low, no release synchronizer
``tms``         in   1      ``tck``             test mode select, sampled on the rising edge
``tdi``         in   1      ``tck``             test data in, sampled on the rising edge
``tdo``         out  1      ``tck``             test data out, changes on the falling edge
``tdo_en``      out  1      ``tck``      0      high in Shift-IR and Shift-DR
``test_mode``   in   1      static              1 in the ``shift`` and ``capture`` modes
``scan_en``     in   1      ``clk``             shift enable, holds clock gates open and disables every macro
``scan_in``     in   20     ``clk``             chain inputs
``scan_out``    out  20     ``clk``             chain outputs
==============  ===  =====  ===========  =====  ==========================================================================

In test mode the tester drives ``clk``, ``pclk`` and ``tck`` in phase at 50 MHz and the resets act directly from their
pins. Chain ``c`` runs through a top segment and then segment ``c mod 5`` of partition ``c / 5``.


Ports of erg_part
-----------------

Directions are seen from the partition. Every input is registered on entry and every output comes from a register, and the
top does the same on its side. All signal pins sit on the spine-side edge.

==================  ===  =====  =====  ===================================================================================
Port                Dir  Width  Reset  Meaning
==================  ===  =====  =====  ===================================================================================
``clk``             in   1             core clock
``rst_n``           in   1             core reset from the top's synchronizer
``test_mode``       in   1             test mode
``scan_en``         in   1             shift enable
``scan_in``         in   5             segment inputs
``scan_out``        out  5      0      segment outputs, 0 in the RTL until the chains are stitched
``frame_start``     in   1             one-cycle pulse that starts a frame
``frame_sample0``   in   16            stored sample of source ``2p``, valid with ``frame_start``
``frame_sample1``   in   16            stored sample of source ``2p + 1``, valid with ``frame_start``
``frame_done``      out  1      0      partition idle
``upd_valid``       in   1             update offered for one cycle
``upd_ready``       out  1      0      each queue has at least three free entries
``upd_engine``      in   1             engine (queue) of the update
``upd_pair``        in   8             pair number
``upd_path``        in   43            delay (42:25), gain (24:15), pole (14:8), pan (7:0)
``feed_sel``        in   4             hold-bank entry to read
``feed_sum``        out  32     0      signed sum of hold-bank entry ``feed_sel``
``bist_mode``       in   1             BIST owns the macros
``bist_op``         in   2             0 none, 1 write, 2 read and compare, 3 none
``bist_addr``       in   9             macro address
``bist_data``       in   1             background bit, written to all 64 bits
``bist_clear``      in   1             one-cycle pulse that clears the fail bits or starts a clearing
``bist_fail``       out  4      0      sticky fail bit per macro
==================  ===  =====  =====  ===================================================================================

Every partition port is on ``clk``. Partition ``p`` holds the engines of sources ``2p`` and ``2p + 1``. The fail bits are
numbered by macro: 0 delay memory 0, 1 slot memory 0, 2 delay memory 1, 3 slot memory 1.


Audio input
-----------

A sample is taken at a rising edge of ``clk`` with ``ain_valid`` and ``ain_ready`` both high. The eight samples of a frame
may come in any order, and the sample with index 7 closes the frame. A closed frame waits until ``frame_start`` takes it
whole. There are two frame buffers, so the next frame can be accepted while one waits. ``ain_ready`` is high while a
buffer can take samples, no BIST run is pending or active, and the core is out of reset.

A source that offers each frame as soon as ``ain_ready`` allows, and never sooner than 1,302 cycles after the previous
one, is never held off while ``fout_ready`` stays high. The interval between the first accepted samples of consecutive
frames is then at most 1,302 cycles (``frame_cycles``).


Feed output
-----------

Every accepted frame that no ``rst_n`` discards gives one output frame of 16 feed samples, in frame order, streamed as
feeds 0 to 15. A feed that has been offered keeps ``fout_data`` and ``fout_index`` steady and ``fout_valid`` high until
``fout_ready`` takes it. The last feed of a frame is accepted at most 2,604 cycles after the last sample of that frame was
accepted, when ``fout_ready`` stays high (``latency_cycles``). The design gives about 1,200 cycles.


APB
---

The port is APB3 without wait states. Every transfer completes in its access phase with ``pready`` high, so a transfer
takes two ``pclk`` cycles. The one exception is a COMMIT write during a fetch, which is held with ``pready`` low until the
fetch ends. ``pslverr`` is raised for:

* an unmapped address,
* a misaligned address (``paddr[1:0]`` not 0),
* a write to ID or STATUS.

An erroneous write changes nothing and an erroneous read returns 0. Staged registers read back the value last written, not
the committed one. Unused bits read 0 and ignore writes.

=====================  ========================  ======  =============  ==================================================
Offset                 Register                  Access  Reset          Contents
=====================  ========================  ======  =============  ==================================================
0x000                  ID                        RO      0x4552_4701    block identification
0x004                  STATUS                    RO      see below      commit and fetch state
0x008                  COMMIT                    WO                     commit command
0x00C                  MIX                       RW      0x0000_0004    output scaling
0x010, 0x014, 0x018    ROOM x, y, z              RW      0              room size
0x020, 0x024, 0x028    LISTENER x, y, z          RW      0              listener position
0x040 + 16s + 4a       SOURCE s, axis a          RW      0              position of source ``s`` (0 to 7), ``a`` = 0 x,
                                                                        1 y, 2 z
0x0C0 + 4w             WALL w                    RW      0              wall ``w`` (0 to 5)
=====================  ========================  ======  =============  ==================================================

The unmapped offsets are 0x01C, 0x02C to 0x03C, 0x04C + 16s and everything from 0x0D8 up. Walls are numbered 0 (x = 0),
1 (x = Lx), 2 (y = 0), 3 (y = Ly), 4 (z = 0) and 5 (z = Lz).

STATUS

=====  ==============  =====  ============================================================================================
Bits   Field           Reset  Meaning
=====  ==============  =====  ============================================================================================
0      pending         0      a commit waits for the core to fetch it
1      fetching        0      a fetch is in progress and the committed bank is frozen
2      pass_running           the image-source unit is in a pass, seen through a synchronizer
31:3                   0
=====  ==============  =====  ============================================================================================

COMMIT

=====  ==============  ============================================================================================
Bits   Field           Meaning
=====  ==============  ============================================================================================
0      commit          1 copies the staged registers into the committed bank and sets pending, 0 does nothing
=====  ==============  ============================================================================================

MIX

=====  ==============  =====  ============================================================================================
Bits   Field           Reset  Meaning
=====  ==============  =====  ============================================================================================
3:0    mix_shift       4      feeds are ``sat24((total * 64) >>> mix_shift)``
=====  ==============  =====  ============================================================================================

ROOM, LISTENER, SOURCE

=====  ==============  =====  ============================================================================================
Bits   Field           Reset  Meaning
=====  ==============  =====  ============================================================================================
15:0   coordinate      0      unsigned, in 1/32 of the distance sound travels in one sample period (3.57 mm)
=====  ==============  =====  ============================================================================================

WALL

=====  ==============  =====  ============================================================================================
Bits   Field           Reset  Meaning
=====  ==============  =====  ============================================================================================
7:0    beta            0      reflection factor times 256
14:8   damp            0      wall-filter pole added per reflection, times 128
=====  ==============  =====  ============================================================================================

With the reset geometry every image lies closer than one sample, so every path is silent and the feeds are 0.


Commit and fetch
----------------

Software writes the staged registers in any order and then writes 1 to COMMIT. The commit copies the whole staged set into
the committed bank in one ``pclk`` cycle and sets pending. The core then fetches the bank with a four-phase handshake
(``fetch_req`` from the core, ``fetch_ack`` from the APB side):

1. The core sees pending through a synchronizer and raises ``fetch_req``, but only while it sees ``fetch_ack`` low. It
   also raises it once after every ``rst_n``.
2. The APB side sees ``fetch_req``, freezes the bank, clears pending and raises ``fetch_ack``. STATUS shows fetching.
3. The core sees ``fetch_ack``, captures the bank as a candidate and checks four cycles later that ``fetch_ack`` is still
   high. If it is, the candidate becomes the fetched geometry. If not, ``presetn`` has reset the bank during the fetch and
   the candidate is dropped.
4. The core lowers ``fetch_req``, and the APB side lowers ``fetch_ack`` and unfreezes the bank.

The fetched geometry is what the core renders from. It has the same reset values as the committed bank. ``mix_shift`` is
taken from it by the mixer, and the image-source unit copies the rest at the start of each pass.


Passes and updates
------------------

The image-source unit turns the fetched geometry into one update per pair and source, 1,848 in a pass, in batches locked
to the frames. A pass starts at a ``frame_start`` when the previous pass has ended, a fetch or a clearing has completed
since it started, and at least 18 frames have been started since then. A pass lasts 24 frames, so the 18-frame rule is
always met once the previous pass has ended. After a clearing the next pass starts at the first ``frame_start``. The image
of index ``k`` for source ``s`` is number ``i = 8k + s`` of the pass and belongs to batch ``b = i / 78`` (rounded down).
With the pass starting at frame ``F``:

=============================================  =================
Event                                          Frame
=============================================  =================
batch ``b`` computed and queued                ``F + b``
update applied in the window, level 1/16       ``F + b + 1``
new path at full level, old path silent        ``F + b + 16``
pass ends, earliest start of the next pass     ``F + 23``, ``F + 24``
all pairs at the new geometry                  ``F + 39``
=============================================  =================

Pairs 231 to 255 receive no update and stay silent. An update equal to the active path of its pair is dropped and starts
no crossfade. STATUS shows a pass running from its first batch until its last update has been sent.


Partition interface
-------------------

Latencies count ``clk`` edges between the top's registers.

* The top issues ``frame_start`` only while every partition shows ``frame_done`` high. ``frame_done`` falls within four
  cycles of a ``frame_start`` or a ``bist_clear`` at the top's register. The top waits to see it low from every partition
  before it waits for it high again.
* The hold bank keeps the sums of the last sweep from the rise of ``frame_done`` until the next ``frame_start``.
  ``feed_sum`` returns entry ``feed_sel`` three cycles after the top loads its ``feed_sel`` register.
* An update is one cycle of ``upd_valid``. A change of ``upd_ready`` in the partition reaches the sender four cycles
  later, and the sender sends only while its registered copy is high. The partition holds ``upd_ready`` high while each of
  its two 12-entry queues has at least three free entries. A batch brings at most ten updates to one engine and every
  window empties the queue, so ``upd_ready`` stays high in normal operation.
* ``bist_op`` issues one operation per cycle on all four macros. A read is compared with the background two cycles after
  the operation, and a mismatch shows on ``bist_fail`` at the top at most eight cycles after the operation.
  ``bist_clear`` clears the fail bits while ``bist_mode`` is high and starts a clearing while it is low.
* The top changes ``bist_mode`` only while the partition is idle and with ``bist_op`` at 0 for four cycles before and after,
  because ``A_BIST_EN`` follows ``bist_mode`` one cycle later and both macro ports must be idle around the change.

A clearing writes the cleared slot word (``64'h0020_0000_000F_0000``) to every slot address and zero to every delay
address in 512 cycles, and empties both update queues. It leaves the write index as it is.


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 4'b0001. ``tdi`` and ``tms`` are sampled on
rising edges of ``tck``, and ``tdo`` changes on falling edges.

============  ======  =========================  ======================================================================
Instruction   Code    Data register              Effect
============  ======  =========================  ======================================================================
IDCODE        0001    identification, 32 bits    none, selected in Test-Logic-Reset
MBIST_RUN     1000    status, 18 bits            raises the BIST run level, intrusive
MBIST_STATUS  1001    status, 18 bits            none
BYPASS        1111    bypass, 1 bit              none, also selected by every unlisted code
============  ======  =========================  ======================================================================

The identification register holds ``{4'h1, 16'h0E46, manufacturer[10:0], 1'b1}``, which is 0x10E4_6001 while the
manufacturer parameter in ``erg_pkg`` is 0. The status register is captured in Capture-DR and shifts out bit 0 first:

=====  ==========  =====  =============================================================================================
Bits   Field       Reset  Meaning
=====  ==========  =====  =============================================================================================
0      done        0      the March of the current MBIST_RUN has ended
1      pass        0      result of that March
17:2   fail        0      fail bit ``4p + m`` (status bit ``2 + 4p + m``) for macro ``m`` of partition ``p``
=====  ==========  =====  =============================================================================================

Loading MBIST_RUN at Update-IR clears done, pass and fail, and raises the run level that the core sees through
``erg_sync``. The core then:

1. stops issuing ``frame_start``, pauses the image-source unit and lowers ``ain_ready``,
2. lets the running update window and sweep end (at most 1,150 cycles),
3. raises ``bist_mode`` and runs March C- on all 16 macros, 5,120 operations at one per cycle,
4. raises its done level with pass and the 16 fail bits, and holds them while the run level stays high.

The TAP sets done, and copies pass and fail, only when it sees the core's done level high after it has seen it low since
the load. A host polls by scanning the status register with MBIST_RUN still loaded. The run level falls when another
instruction is loaded, in Test-Logic-Reset and with ``trst_n``. BIST then stops and ``bist_mode`` falls. If a March has
started since the last clearing, the memories are cleared and a pass runs on the fetched geometry, so the block renders
again without software. The paths then fade in from silence as after a reset, over the frames given under passes and
updates.


Resets
------

Each reset is asserted asynchronously. ``rst_n`` and ``presetn`` are released two edges of their own clock after the pin
rises, and ``trst_n`` acts directly. The testbench applies at least 4 ``clk`` cycles of ``rst_n``, 4 ``pclk`` cycles of
``presetn`` and 2 ``tck`` cycles of ``trst_n``, and holds ``tms`` at 1 around the release of ``trst_n``. The effect of
each reset alone on each interface:

============  ===================================  ===================================  ================================
Interface     ``rst_n``                            ``presetn``                          ``trst_n``
============  ===================================  ===================================  ================================
audio in      ``ain_ready`` is 0 until the         none                                 none, unless a March has
              release. Buffered samples and                                             started, then as after a BIST
              frames are lost.                                                          run
feeds out     ``fout_valid`` is 0 until the first  none, the core renders on from its   as audio in
              frame after the release. The frame   fetched geometry
              being streamed is lost.
APB           none, but a running fetch ends, the  ``pready`` is 0 until the release.   none
              core fetches again after the         Registers take their reset values
              release and STATUS shows the new     and pending is cleared. A transfer
              pass                                 in progress is abandoned.
TAP           none, but a March in progress        none                                 Test-Logic-Reset with IDCODE
              restarts after the clearing                                               loaded, status cleared and
                                                                                        ``tdo_en`` at 0
============  ===================================  ===================================  ================================

After ``rst_n`` the partitions clear their memories in 512 cycles, the core fetches the committed bank, and the first pass
starts at the first ``frame_start`` after the clearing. Unless a BIST run is pending, ``ain_ready`` rises as soon as the
core is out of reset, so the source can deliver two frames while the clearing and the fetch run. The first ``frame_start``
waits for both.

Resets applied together act as the union of the above, and the order of their releases is free:

* ``rst_n`` with ``presetn``: the core fetches the reset geometry, so every path is silent until software commits a new
  one. The first fetch, and so the first ``frame_start``, waits until ``presetn`` is released, and no frame is rendered
  while ``presetn`` stays low.
* ``rst_n`` with ``trst_n``: no March can start, so only the clearing after ``rst_n`` runs and rendering resumes on the
  committed geometry.
* ``presetn`` with ``trst_n``: the two act independently and rendering goes on.
* all three: as ``rst_n`` with ``presetn``, with the TAP in Test-Logic-Reset.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB write to a staged register around a commit
     - APB transfers never overlap, so the write lands either before the COMMIT write and is committed, or after it and
       waits for the next commit. The copy itself takes one ``pclk`` cycle.
   * - APB write to a staged register during a fetch
     - Completes without wait states. Only the staged registers change, and the fetch reads the frozen bank.
   * - Two commits before the core fetches
     - The second copy overwrites the first while pending stays set, and one fetch takes the second geometry.
   * - COMMIT write during a fetch
     - Held with ``pready`` low until the APB side lowers ``fetch_ack`` and unfreezes the bank. The copy then happens,
       sets pending and causes a second fetch.
   * - Commit during a pass
     - The running pass goes on with the geometry it copied at its start. The fetch still updates the fetched geometry,
       and the next pass, at the first ``frame_start`` after the running one ends, copies the newest fetched geometry.
       If several commits are fetched during one pass, the next pass uses the last.
   * - ``presetn`` during a fetch
     - The core sees ``fetch_ack`` low at its check and drops the candidate, keeping its previous fetched geometry. The
       fetch is not retried, since the commit behind it was cleared with the bank.
   * - ``presetn`` during a held COMMIT write
     - The transfer is abandoned and nothing is committed.
   * - ``rst_n`` during a fetch
     - ``fetch_req`` falls, the APB side lowers ``fetch_ack`` and unfreezes the bank, and a held COMMIT write completes.
       After the release the core fetches again and gets the committed bank, including that commit.
   * - Update meets a fading pair
     - The window ends and the update waits at the head of its queue for the next window, with every update behind it. It
       cannot happen in normal operation, because a pair gets one update per pass of 24 frames and a crossfade takes 16.
   * - Same pair updated twice in one engine
     - The first update starts a crossfade, and the second finds the pair fading and waits. It is applied in the window 15
       frames after the first one, the first window that finds both fades settled. If it equals the first one's path it is
       dropped then.
   * - Both engines aim at one feed
     - The engines are one cycle apart and the accumulator adds in one cycle, so every product sees the sum before it. The
       two feeds of one product pair always differ. The sums are exact, so the order of the additions is free.
   * - Missing input index
     - That source gets sample 0 in that frame.
   * - Repeated input index
     - The later sample overwrites the earlier one. A repeated 7 goes to the next frame, since the first 7 closed the
       frame.
   * - Long stall on ``fout_ready``
     - The offered feed stays on the port. The next hold banks, then ``frame_start`` and then ``ain_ready`` are held back
       in turn. The block then holds at most four frames, one on the port, one in the hold banks and two in the input
       buffers. No frame is dropped, reordered or mixed, and a pass stays 24 frames long.
   * - Long stall on ``ain_valid``
     - The feeds of every closed frame are streamed out, then nothing happens until the next frame closes. Engines, passes
       and crossfades advance only with frames, so the output after the stall equals the output with no stall. A commit
       during the stall is fetched, and its pass starts with the next ``frame_start``.
   * - IDCODE loaded during a BIST run
     - The run level falls and the March stops. Since it had started, the memories are cleared and a pass starts, and
       rendering resumes. done stays 0 if the March had not ended.
   * - BYPASS loaded during a BIST run
     - As IDCODE.
   * - MBIST_STATUS loaded during a BIST run
     - As IDCODE. The status register keeps its value, so a run that had ended reads done, pass and fail.
   * - MBIST_RUN loaded again during a run
     - The run restarts. The TAP clears done, pass and fail and lowers the run level for one TCK cycle, which the core
       sees, so the running or finished March ends with its clearing and a new one starts. Only the new run sets done.
   * - Test-Logic-Reset (by ``tms``) during a BIST run
     - IDCODE is loaded, so as IDCODE. The status register keeps its value.
   * - ``trst_n`` during a BIST run
     - As Test-Logic-Reset, and the status register is cleared.
   * - DR scan with MBIST_RUN loaded
     - Captures the status without disturbing the run, which is how a host polls for done.
   * - MBIST_RUN and back before the March starts
     - No March has started, so there is no clearing. The image-source unit resumes its pass and frames resume.
   * - ``rst_n`` during a March
     - The clearing after the reset runs first, then the March restarts from its first element while the run level stays
       high. done is set when the restarted March ends. If done was already set, it keeps the earlier result until then.
   * - ``rst_n`` during a clearing
     - The clearing starts again from the beginning after the release and takes the full 512 cycles, then the core fetches
       and a pass starts.
   * - BIST entry with a feed offered
     - The core does not wait for ``fout_ready``. The offered feed stays valid until it is taken, and the March runs
       meanwhile.
   * - BIST entry with a frame partly accepted
     - ``ain_ready`` falls and the samples already taken stay in their buffer. The frame is completed after the run, as is
       any closed frame that was waiting, and both are rendered after the clearing.
