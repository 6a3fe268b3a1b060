Early-reflection engine
=======================

The early-reflection engine renders the early reflections of eight sound sources in a room onto 16 loudspeaker feeds.
Frames of eight 24-bit samples arrive at 96 kHz, at least 1,302 cycles of the 125 MHz core clock apart. Each source has its
own engine, which sweeps 256 pairs of path slots every frame and adds every path into two feeds. An image-source unit turns
the room geometry, written over APB, into path parameters. The block is built in IHP SG13G2 and signed off at the slow corner
(1.08 V, 125 C) with 5% OCV, with hold also at the fast corner.

This document is the specification that the RTL, the reference model and the testbench are written from. Port and register
tables, and the outcome wherever requests meet, are in the interface description.


Hierarchy
---------

===========  ===========================================  =====================================================================
Level        Module                                       Contents
===========  ===========================================  =====================================================================
top          ``erg``                                      image-source unit, audio input, mixer and frame control, APB
                                                          registers, TAP, memory BIST controller, reset synchronizers
partition    ``erg_part`` (``u_part_nw``, ``u_part_ne``,  ``ENGINES_PER_PART`` engines, the feed accumulator, one update queue
             ``u_part_sw``, ``u_part_se``), hardened      per engine, one BIST collar per macro
===========  ===========================================  =====================================================================

Partition ``p`` (nw = 0, ne = 1, sw = 2, se = 3) holds engines 0 and 1. Engine ``e`` of partition ``p`` renders source
``2p + e``. ``ENGINES_PER_PART`` is 2 in ``erg_pkg``; the lowest accepted value is 1, which renders sources 0, 2, 4 and 6 only.

Units, one module per file:

* top: ``erg_isu`` (with ``erg_isu_seq``, ``erg_isqrt``, ``erg_recip``, ``erg_atan``), ``erg_ain``, ``erg_mix`` (with the frame
  control), ``erg_apb`` (with the APB side of the fetch), ``erg_fetch`` (the core side of the fetch), ``erg_tap``,
  ``erg_mbist``;
* partition: ``erg_engine`` (with ``erg_interp``, ``erg_wall``, ``erg_fade``, ``erg_pan``), ``erg_feed_acc``,
  ``erg_upd_queue``, ``erg_bist_collar``;
* wrappers: ``erg_sram`` (RM_IHPSG13_1P_512x64_c2_bm_bist), ``erg_clock_gate`` (sg13g2_slgcp_1), ``erg_sync`` (two-stage
  synchronizer), ``erg_reset_sync`` (asynchronous assertion, synchronized release).


Clocks, resets and modes
------------------------

=====  ========  ======  ===============================================================================
Clock  Port      Period  Domain
=====  ========  ======  ===============================================================================
core   ``clk``   8 ns    engines, accumulators, image-source unit, mixer, audio ports, BIST, fetch side
APB    ``pclk``  20 ns   APB registers, staged and committed geometry; asynchronous to ``clk``
TAP    ``tck``   50 ns   TAP controller, instruction and data registers; asynchronous to ``clk``
=====  ========  ======  ===============================================================================

Every reset is active low and asserted asynchronously. ``rst_n`` and ``presetn`` are released through ``erg_reset_sync``
in their own domain, two clock edges after the pin rises. ``trst_n`` resets the TAP controller and its registers directly,
with no release synchronizer, because IEEE 1149.1 requires the controller to follow TMS from the first rising TCK edge after
release. The host must hold TMS at 1 around the release of ``trst_n``, as the standard asks, so that the state is
Test-Logic-Reset whichever edge sees the release first.

Minimum lengths, which the testbench applies:

===========  ================  ===============================================================================================
Reset        Minimum length    What it clears
===========  ================  ===============================================================================================
``rst_n``    4 ``clk``         every core register: frame buffers, mixer bank, update senders and queues, engine and
             cycles (32 ns)    accumulator state, the fetched geometry, the image-source unit, the BIST controller. After
                               release the partitions clear their memories (512 cycles), the core fetches the committed
                               geometry and the image-source unit runs a pass.
``presetn``  4 ``pclk``        staged and committed geometry (to their reset values), pending commit, the APB side of the
             cycles (80 ns)    fetch handshake. The core keeps its fetched copy and goes on rendering.
``trst_n``   2 ``tck``         TAP controller (to Test-Logic-Reset), instruction register (IDCODE), status register. The BIST
             cycles (100 ns)   run level falls, with the consequences given under memory BIST.
===========  ================  ===============================================================================================

The lengths exceed what the synchronizers and the handshakes between domains need, because each reset clears its own side of
every handshake, and each handshake is a four-phase one that recovers once the other side sees the level it expects.

No port accepts a transfer while the logic behind it is in reset: ``ain_ready`` and ``fout_valid`` are 0 during ``rst_n``
and until its synchronized release, ``pready`` is 0 during ``presetn``, and ``tdo_en`` is 0 in Test-Logic-Reset.

Sign-off modes are ``func``, ``shift`` and ``capture``. In ``shift`` and ``capture`` (``test_mode`` = 1) the tester drives
``clk``, ``pclk`` and ``tck`` in phase at 50 MHz, the reset synchronizers are bypassed (their outputs follow the pins),
``trst_n`` is likewise taken from its pin, clock gates are held open by ``scan_en``, and every macro is disabled
(``A_MEN`` and ``A_BIST_MEN`` are 0) while ``scan_en`` is 1. BIST runs in ``func`` at 125 MHz.


Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity; ``sat_n``
clamps to the signed n-bit range. Products and sums are formed at full width before a shift, so no intermediate overflows.

=================  ===========================  ==============================================================================
Quantity           Format                       Meaning
=================  ===========================  ==============================================================================
input sample       signed 24 bits               ``ain_data``
stored sample      signed 16 bits               ``sat16((ain_data + 128) >>> 8)``
coordinate         unsigned 16 bits             position or room size in units of 1/32 of the distance that sound travels in
                                                one sample period (3.57 mm at 96 kHz), so 0 to 2,047.97 samples
delay              unsigned 18 bits (11.7)      samples; valid paths 1.0 to 2,044.99
gain               unsigned 10 bits             gain times 1,024
pole               unsigned 7 bits              wall-filter pole times 128
pan                unsigned 8 bits              azimuth in 1/256 of a turn: feed index (bits 7:4), position in the pair (3:0)
fade               5 bits                       active flag (bit 4) and ramp ``r`` (bits 3:0)
filter state       signed 16 bits               wall-filter output of the previous frame
feed sum           signed 32 bits               sum of products, at four times the stored-sample scale
output sample      signed 24 bits               ``fout_data``
=================  ===========================  ==============================================================================


Path word
---------

Every slot memory word holds one path:

========  =======  ==============
Bits      Width    Field
========  =======  ==============
63:46     18       delay
45:36     10       gain
35:29     7        pole
28:21     8        pan
20:16     5        fade
15:0      16       filter state
========  =======  ==============

An update carries bits 63:21 (43 bits: delay, gain, pole and pan) with its pair number (8 bits) and its source.
The silent path is delay 128 (1.0), gain 0, pole 0, pan 0. A cleared slot holds the silent path with fade 5'b01111 (idle,
settled) and filter state 0, which is ``64'h0020_0000_000F_0000``.

The level of a slot, in sixteenths, is ``r + 1`` when the slot is active and ``15 - r`` when it is idle. A settled pair
has one slot at active, r = 15 (level 16) and the other at idle, r = 15 (level 0), or both idle, r = 15 (silent).


Engine
------

Frame cycle
~~~~~~~~~~~

An engine does nothing on its own except clear its memories after ``rst_n`` and on ``bist_clear``. On ``frame_start`` it

1. advances its write index ``w`` (11 bits, reset to 2047) by one and writes its source's stored sample at index ``w`` into
   the delay memory, as one masked write of word ``w >> 2``, lane ``w & 3`` (bits ``16*(w & 3) + 15`` to ``16*(w & 3)``);
2. at the same time runs the update window on the slot memory, which applies the updates that were in its queue when
   ``frame_start`` arrived, in order, until that many have been applied or the head waits;
3. sweeps pairs 0 to 255, one slot every two cycles, as scheduled below;
4. when the last write-back is done, hands its products over, and the partition moves its 16 sums into the hold bank;
5. becomes idle.

The update window comes before the sweep, and takes only the updates queued before ``frame_start``, so that the frame in
which an update takes effect follows from the frame in which the image-source unit computed it, whatever the cycle timing.
The whole cycle takes at most 1,150 cycles: at most 60 for the window (at most 12 updates of at most 5 cycles each), 1,024
for the sweep and at most 60 for the pipeline fill and drain. It fits the 1,302-cycle frame with margin for the frame control
at the top.

Memory schedule
~~~~~~~~~~~~~~~

Each pair takes four cycles on each memory.

=======  =======================  ===========================  =================================  ==================================
Memory   Cycle 0                  Cycle 1                      Cycle 2                            Cycle 3
=======  =======================  ===========================  =================================  ==================================
slot     read slot 2p             read slot 2p+1               write back slot 2(p-L)             write back slot 2(p-L)+1
delay    read word a0 of 2(p-1)   read word a1 of 2(p-1)       read word a0 of 2(p-1)+1           read word a1 of 2(p-1)+1
=======  =======================  ===========================  =================================  ==================================

Delay reads lag the slot reads by one pair, because their address comes from the slot word. The write-back lags the read by
a fixed number ``L`` of pairs (at most 8) that the datapath depth sets. ``A_DOUT`` of both memories goes straight into a
register, with no logic in between, because the macro's clock-to-output is 6.5 ns at the slow corner. Multipliers have two
pipeline stages. Engine 1 runs exactly one cycle behind engine 0, so each engine's two products reach the accumulator in
cycles of their own.

Delay-line read
~~~~~~~~~~~~~~~

For a slot with delay ``D`` (integer part ``I = D[17:7]``, fraction ``d = D[6:0]``), let ``s = (w - I - 2) mod 2048``,
``a0 = s >> 2``, ``a1 = (a0 + 1) mod 512`` and ``o = s & 3``. The two words give eight samples ``z[0..7]``, lanes 0 to 3 of
``a0`` followed by lanes 0 to 3 of ``a1``. The four samples around the delay are ``y2 = z[o]``, ``y1 = z[o+1]``,
``y0 = z[o+2]`` and ``ym1 = z[o+3]``, so ``y0`` is the sample ``I`` frames old. A delay of at least 1.0 never reads a sample
newer than the one just written.

Interpolation (``erg_interp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Third-order Lagrange interpolation at ``d/128`` between ``y0`` and ``y1``, in Farrow form::

    c0 = y0
    c1 = y1 - (((2*ym1 + y2) * 10923) >>> 16) - (y0 >>> 1)
    c2 = ((ym1 + y1) >>> 1) - y0
    c3 = (((y2 - ym1) * 10923) >>> 16) + ((y0 - y1) >>> 1)
    v3 = (c3 * d) >>> 7
    v2 = ((v3 + c2) * d) >>> 7
    v1 = ((v2 + c1) * d) >>> 7
    xi = v1 + c0

10,923 is 65,536 / 6 rounded. ``xi`` fits 18 signed bits, since the interpolator's gain is at most 1.25.

Wall filter (``erg_wall``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-pole low-pass filter whose state ``st`` is the slot's filter state::

    st_new = sat16(st + (((xi - st) * (128 - pole)) >>> 7))

``st_new`` is the filter output and is written back. A pole of 0 passes ``sat16(xi)``.

Fade and gain (``erg_fade``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair is resolved from both of its words before either is used. If both slots are active, the one with the smaller ``r``
is the new one (slot 2p+1 if they are equal), and the other becomes idle with ``r = 0``. Each slot's level ``lv`` (0 to 16)
follows from its resolved fade, and::

    ge = (gain * lv) >> 4
    yg = (st_new * ge) >>> 8

The resolved fade is written back with ``r`` incremented and held at 15. After an update, the new slot therefore sounds at
1/16 in the first frame and at 16/16 in the sixteenth, and the old slot at 15/16 down to 0, so the two always add to 16/16.

Panning (``erg_pan``)
~~~~~~~~~~~~~~~~~~~~~

With ``fa = pan[7:4]``, ``fb = (fa + 1) mod 16`` and ``q = pan[3:0]``::

    pa = (yg * COS[q]) >>> 12        added to feed fa
    pb = (yg * SIN[q]) >>> 12        added to feed fb

``COS[q]`` is ``round(4096 cos(q pi / 32))`` and ``SIN[q]`` is ``round(4096 sin(q pi / 32))``:

===  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
q    0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
COS  4096  4076  4017  3920  3784  3612  3406  3166  2896  2598  2276  1931  1567  1189  799   401
SIN  0     401   799   1189  1567  1931  2276  2598  2896  3166  3406  3612  3784  3920  4017  4076
===  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Every slot is computed and written back, idle and silent ones included, so the filter state of an idle slot keeps running.

Write-back
~~~~~~~~~~

The word is written back with its delay, gain, pole and pan unchanged, the resolved and advanced fade, and ``st_new``.

Update window
~~~~~~~~~~~~~

For the update at the head of the engine's queue (pair ``p``), the engine reads both words ``A`` (slot 2p) and ``B``
(slot 2p+1).

* The pair is fading when ``A.r`` or ``B.r`` is below 15, or both are active. A fading pair ends the window, and the update
  waits at the head of its queue for the next window.
* Otherwise the reference slot ``X`` is ``A`` if ``A`` is active, else ``B``; the other slot is ``Y``.
* If the update's 43 bits equal ``X[63:21]``, the update is dropped.
* Otherwise ``Y`` is written with the update's 43 bits, fade 5'b10000 (active, r = 0) and ``X``'s filter state, so the new
  path starts from the old path's filter state and the level stays nearly constant through the crossfade.

Updates are applied only in the window, in queue order. An update for a pair that appears twice in one window sees the
first one's write, so the second waits, because the pair is then fading.

Clearing
~~~~~~~~

After ``rst_n`` and on ``bist_clear`` with ``bist_mode`` low, each engine writes the cleared slot word to all 512 slot
addresses and zero to all 512 delay addresses, in 512 cycles, then becomes idle. The write index is not changed by a
clearing. A clearing also empties the engine's update queue, since the image-source unit abandons its pass and starts a new
one, whose updates would otherwise meet pairs that the old ones had set fading.


Partition
---------

Feed accumulator and hold bank (``erg_feed_acc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps 16 accumulators of 32 bits. In a cycle it adds at most one engine's two products, each to its own feed,
in that cycle, with no pipelining, so a later product on the same feed always sees the earlier sum. Both engines may aim at
the same feeds in consecutive cycles. When both engines have ended their sweeps, the 16 sums are copied into the hold bank
and the accumulators are cleared. The hold bank is read through ``feed_sel`` and ``feed_sum``.

Update queues (``erg_upd_queue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One queue of 12 entries per engine, each entry 51 bits (pair and path). ``upd_engine`` selects the queue. Because the
boundary is registered on both sides, ``upd_ready`` reaches the sender four cycles after it changes in the partition. The
partition drives ``upd_ready`` high only while each queue has at least two free entries. Updates to one partition come 16
cycles apart (sources 2p and 2p+1 follow each other), so at most one is in flight when ``upd_ready`` falls, and a queue that
holds a whole batch of ten can still take it. The sender sends only while its registered copy of
``upd_ready`` is high. A batch of the image-source unit brings at most ten updates to one engine, and the window empties the
queue at every ``frame_start``, so in normal operation ``upd_ready`` never falls. No update is lost, duplicated or
reordered.

Ports and protocol
~~~~~~~~~~~~~~~~~~

Every input is registered on entry and every output is driven from a register. The top drives every partition input from a
register and registers every partition output on entry. The timing budgets at the partition's ports follow from this
boundary and the spine's wire lengths, and are derived in the note "Partition port budgets". Latencies below count edges of ``clk`` between the top's registers.

* ``frame_start`` is a one-cycle pulse that the top issues only while ``frame_done`` is high from all partitions.
  ``frame_sample0`` and ``frame_sample1`` (stored samples of sources 2p and 2p+1) are valid in the same cycle.
* ``frame_done`` is a level: the partition is idle (no clearing, sample write, sweep or update window). It falls within four
  cycles of a ``frame_start`` or ``bist_clear`` seen at the top's register, and rises when the work is done. The top waits
  to see it low from every partition before it waits for it high again.
* The hold bank holds the sums of the last sweep from the time ``frame_done`` rises until the next ``frame_start``.
  ``feed_sum`` returns entry ``feed_sel`` three cycles after the top's ``feed_sel`` register is loaded.
* ``upd_valid`` carries ``upd_engine``, ``upd_pair`` and ``upd_path`` for one cycle.
* BIST: ``bist_mode`` (level), ``bist_op`` (0 none, 1 write, 2 read and compare, 3 none), ``bist_addr`` and ``bist_data``
  (the background bit, replicated over 64 bits), ``bist_clear`` (one-cycle pulse) and ``bist_fail[3:0]`` (sticky, one bit
  per macro: 0 delay memory 0, 1 slot memory 0, 2 delay memory 1, 3 slot memory 1). A read compares the macro's word with
  the expected background two cycles after the operation; a mismatch sets the macro's fail bit, which is visible at the top
  at most eight cycles after the operation. ``bist_clear`` with ``bist_mode`` high clears the fail bits; with
  ``bist_mode`` low it starts the memory clearing.
* ``A_BIST_EN`` is ``bist_mode`` registered. The top changes ``bist_mode`` only with ``bist_op`` at 0 for four cycles on
  either side, and only while the partition is idle, so both ports of every macro are idle for a cycle around each change.
* Scan: ``scan_in[4:0]``, ``scan_out[4:0]``, ``scan_en``, ``test_mode``. In the RTL the scan outputs are 0; the chains are
  stitched after synthesis.


Audio input and frame control
-----------------------------

``erg_ain`` collects samples by index into the filling one of two frame buffers. A sample with index 7 closes the frame,
which then waits as the staged frame. A missing index gives sample 0 for that source in that frame, since a buffer is cleared
when its frame is taken. A repeated index overwrites the earlier sample. ``ain_ready`` is high while a buffer is free to
fill, no BIST run is pending or active, and the core is out of reset. A frame is taken whole at ``frame_start``.

``erg_mix`` issues ``frame_start`` when all of these hold:

* a frame is staged;
* every partition's ``frame_done`` is high (the previous sweep, update window or clearing has ended);
* the mixer has taken the hold banks of the previous sweep;
* no BIST run is pending or active;
* the image-source unit has sent every update of its current batch, at least two cycles before, or is held by
  ``upd_ready``;
* after ``rst_n``, the first fetch has ended.

It reads the hold banks, feed by feed, only when its own 16-entry output bank is empty. For each feed::

    total = sum of the four partitions' feed_sum         (34 bits)
    out   = sat24((total * 64) >>> mix_shift)

``mix_shift`` (0 to 15, reset 4) comes from the fetched geometry; the mixer samples it when it starts to read a frame's hold
banks, so a new value applies from a frame boundary. The mixer reads the hold banks once for each ``frame_start``, after
``frame_done`` has risen again, so a clearing never produces an output frame. Every accepted input frame gives exactly one
output frame of 16 feeds, unless ``rst_n`` intervenes. The bank then streams feeds 0 to 15 on ``fout_*``. A
feed once offered stays on ``fout_data`` and ``fout_index`` with ``fout_valid`` high until ``fout_ready`` takes it. A
long stall on ``fout_ready`` holds back the reading of the next hold banks, then ``frame_start``, then ``ain_ready``. No frame
is dropped, reordered or mixed with another.

The workload figures are defined at the ports: ``frame_cycles`` is the longest interval between the first accepted samples of
consecutive frames, with the source offering each frame as soon as allowed and not sooner than 1,302 cycles after the
previous one (limit 1,302); ``latency_cycles`` is the longest time from a frame's last accepted input sample to its last
accepted feed sample with ``fout_ready`` high (limit 2,604). The design gives about 1,200 cycles of latency.


Geometry, commit and fetch
--------------------------

The geometry is written over APB into the staged registers: the room size (``Lx``, ``Ly``, ``Lz``), the listener
(``lx``, ``ly``, ``lz``), eight sources (``sx``, ``sy``, ``sz``), six walls with a reflection factor ``beta`` (8 bits, over
256) and a damping value ``damp`` (7 bits), and ``mix_shift``. Walls are numbered 0 (x = 0), 1 (x = Lx), 2 (y = 0),
3 (y = Ly), 4 (z = 0) and 5 (z = Lz). Every field resets to 0 except ``mix_shift``, which resets to 4. With the reset
geometry every image lies closer than one sample, so every path is silent.

A write of 1 to COMMIT copies the staged registers into the committed bank in one ``pclk`` cycle and sets the commit
pending flag. While the core is fetching, the bank is frozen and a COMMIT write is held with ``pready`` low until the fetch
ends. The fetch is a four-phase handshake:

1. the core raises ``fetch_req`` when it sees the commit pending flag (through a synchronizer), or after ``rst_n``, and only
   while it sees ``fetch_ack`` low;
2. the APB side sees ``fetch_req``, freezes the bank, clears the pending flag and raises ``fetch_ack``;
3. the core sees ``fetch_ack`` and captures the whole bank into a candidate copy, then waits four more cycles; if
   ``fetch_ack`` is still high it accepts the candidate as its fetched geometry, else it discards it, because ``presetn``
   has reset the bank during the fetch;
4. the core lowers ``fetch_req``; the APB side lowers ``fetch_ack`` and unfreezes the bank.

A fetch that ``presetn`` interrupts is not retried and does not count as a completed fetch, since ``presetn`` also clears the
commit that caused it. The fetch after ``rst_n`` is the exception: it is retried until one is accepted, because the core
can see a ``fetch_ack`` left high from before its reset and discard its first candidate. The fetched copy resets with
``rst_n`` to the same values as the committed bank. The block renders only once the APB domain is out of reset, since the
first ``frame_start`` after ``rst_n`` waits for that fetch.

No commit is lost. A COMMIT write in the ``pclk`` cycle in which the bank would freeze completes first, and the freeze and
the fetch follow, so the fetch takes the new bank. Every write to COMMIT waits while the bank is frozen, a write of 0
included, which then does nothing. A read of COMMIT returns 0.


Image-source unit
-----------------

A pass computes, for every image index ``k`` from 0 to 230 and, within it, for sources 0 to 7, one path, and sends it as an
update for pair ``k`` to engine ``s & 1`` of partition ``s >> 1``. That is 1,848 images. The unit works in batches locked to
the frames: on each ``frame_start`` during a pass it computes the next 78 images, at one image every 16 cycles, and sends them
within 1,290 cycles, so the batch is in the queues before the next ``frame_start`` and takes effect in the next frame. A pass
is 24 batches (23 of 78 images and one of 54), so 24 frames. The unit copies the fetched geometry at the start of each pass,
so a pass never mixes two geometries.

A pass starts at a ``frame_start`` at which the previous pass has ended and

* a fetch or a clearing has completed since the previous pass started, and
* at least 18 ``frame_start`` pulses have been issued since the previous pass started, a rule that a clearing waives.

Its first batch is computed in that frame. A fetch accepted in the cycle in which a pass starts counts for the next pass. A pass ends when the last update of its last batch has been sent. Since a pair
is updated once in 24 frames and a crossfade lasts 16, no pair receives an update while it is fading. A clearing (after
``rst_n`` or after BIST) abandons the running pass, and the next pass starts at the first ``frame_start`` after the clearing.
The unit pauses while a BIST run is pending or active.

Images
~~~~~~

Image ``k`` is the ``k``-th triplet ``(i, j, l)`` of the enumeration: ``i`` from -5 to 5, then ``j`` from ``-(5 - |i|)`` to
``5 - |i|``, then ``l`` from ``-(5 - |i| - |j|)`` to ``5 - |i| - |j|``, each ascending. There are 231 images, from
``(-5, 0, 0)`` to ``(5, 0, 0)``; the direct path ``(0, 0, 0)`` is image 115.

On each axis, with room size ``L``, source coordinate ``c``, listener coordinate ``m`` and index ``n``::

    image  = n * L + c            n even
           = (n + 1) * L - c      n odd
    offset = image - m            (20 bits signed)
    high-wall reflections = (n + 1) >> 1, low-wall = n >> 1          n > 0
    low-wall reflections  = (-n + 1) >> 1, high-wall = (-n) >> 1     n < 0

From the three offsets and the twelve reflection counts ``cnt[0..5]``::

    S     = dx*dx + dy*dy + dz*dz
    delay = isqrt(16 * S)                           floor of the square root, in 1/128 sample
    silent path if delay < 128 or delay > 261759
    b     = 256, then for walls 0 to 5 in order, cnt[w] times: b = (b * beta[w]) >> 8
    recip = floor(2**24 / delay)
    gain  = min(1023, (b * recip) >> 8)
    pole  = min(127, sum of cnt[w] * damp[w])
    pan   = atan(dx, dy)

So the gain is the product of the reflection factors over the distance in units of 128 samples, and reaches 1.0 at 46 cm.

Arctangent
~~~~~~~~~~

``atan`` is a CORDIC in vectoring mode, with ``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]``
(``round(65536 atan(2**-i) / 2 pi)``)::

    if dx < 0: x, y, z = -dx, -dy, 32768  else: x, y, z = dx, dy, 0
    for i in 0 to 13:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    pan = ((z + 128) >>> 8) mod 256

``x`` and ``y`` need 23 bits. Feed ``f`` lies at azimuth ``f * 22.5`` degrees, counted from the positive x axis toward the
positive y axis.


APB registers
-------------

APB3 with 12-bit byte addresses, of which ``paddr[1:0]`` must be 0. Every access completes in its access phase with ``pready`` high,
except a COMMIT write during a fetch, which waits. ``pslverr`` is raised for an unmapped or misaligned address and for a
write to a read-only register; such a write changes nothing, and such a read returns 0. Staged registers read back their
staged value, not the committed one. Unused bits read 0 and ignore writes.

=============  ==========================  ======  ===================================================================
Offset         Register                    Access  Fields
=============  ==========================  ======  ===================================================================
0x000          ID                          RO      32'h4552_4701
0x004          STATUS                      RO      bit 0 commit pending, bit 1 fetch in progress (bank frozen),
                                                   bit 2 pass running (from the core, through a synchronizer)
0x008          COMMIT                      WO      write 1 to bit 0 to commit; writing 0 does nothing
0x00C          MIX                         RW      bits 3:0 ``mix_shift`` (reset 4)
0x010 + 4a     ROOM a (a = 0 x, 1 y, 2 z)  RW      bits 15:0
0x020 + 4a     LISTENER a                  RW      bits 15:0
0x040 + 16s    SOURCE s, x                 RW      bits 15:0, s = 0 to 7
+ 4a           (a = 0 x, 1 y, 2 z)
0x0C0 + 4w     WALL w (w = 0 to 5)         RW      bits 7:0 ``beta``, bits 14:8 ``damp``
=============  ==========================  ======  ===================================================================

Offsets 0x01C, 0x02C to 0x03C, 0x04C + 16s and from 0x0D8 on are unmapped.


Memory BIST and the TAP
-----------------------

TAP
~~~

A 4-bit instruction register, captured as 4'b0001:

============  ======  ===========================================  ===========================================
Instruction   Code    Data register                                Effect
============  ======  ===========================================  ===========================================
IDCODE        0001    32-bit identification (reset instruction)    none
MBIST_RUN     1000    18-bit status                                intrusive: runs March C- on all 16 macros
MBIST_STATUS  1001    18-bit status                                none
BYPASS        1111    1-bit bypass; every other code also          none
============  ======  ===========================================  ===========================================

The identification code is ``{4'h1, 16'h0E46, 11'h000, 1'b1}`` (version 1, part 0E46); the manufacturer field is a
parameter of ``erg_pkg`` that chip integration sets. The status register is ``{fail[15:0], pass, done}``, bit 0 nearest
``tdo``, captured in Capture-DR; fail bit ``4p + m`` belongs to macro ``m`` of partition ``p``. Data shifts in at ``tdi`` on
rising edges and ``tdo`` changes on falling edges, with ``tdo_en`` high in Shift-IR and Shift-DR.

MBIST_RUN
~~~~~~~~~

MBIST_RUN, once loaded at Update-IR, raises the run level, which the core sees through ``erg_sync``. Loading it also clears
``done``, ``pass`` and the fail bits. The level falls when another instruction is loaded, in Test-Logic-Reset and with
``trst_n``.

While the level is high the core

1. stops issuing ``frame_start`` and pauses the image-source unit, lets the running sweep and update window end, and holds
   ``ain_ready`` low; it waits for neither audio port. A feed already offered stays valid until accepted, and other staged
   samples and sums stay in their registers;
2. raises ``bist_mode``, clears the fail bits and runs March C- on all 16 macros at once through their BIST ports, one
   operation per cycle: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), 5,120 operations;
3. raises its done level with ``pass`` and the 16 fail bits, which stay static while the level stays high.

``pass`` is 1 when no fail bit is set. The core's done level falls as soon as the core sees the run level low, and a March
that the falling level interrupts raises no done. The TAP sets ``done`` (and copies ``pass`` and the fail bits) only when
it sees the core's done level high after having seen it low since MBIST_RUN was loaded, so a status scan can never return an
earlier run's result. Loading MBIST_RUN while it is already the current instruction restarts the run: the TAP lowers the
run level for one TCK cycle, which the core sees, so the running or finished run ends (with its clearing) and a new one
starts, and only the new run sets ``done``. Test-Logic-Reset entered through TMS selects IDCODE and lowers the run level but
keeps the status register; only ``trst_n`` clears it.

While the run level is high the mixer reads no hold banks, and after the offered feed has been taken ``fout_valid`` stays
low. The clearing leaves the hold banks and the mixer's bank alone, so the frames that were staged or rendered before the run
are still delivered after it, in order.

If ``rst_n`` pulses while the level is high, the March restarts from its first element once the clearing after reset ends.
When the level falls, BIST stops, ``bist_mode`` falls and, only if a March has started since the last clearing, the memories
are cleared and the image-source unit runs a pass on the fetched geometry, so rendering resumes without software.
Test-Logic-Reset, BYPASS, IDCODE and MBIST_STATUS never disturb rendering.


Scan
----

Full scan with clock gating, in 20 chains. Each partition holds five segments (``scan_in[4:0]``, ``scan_out[4:0]``).
Chain ``c`` is a top segment of about one twentieth of the top's flops followed by segment ``c mod 5`` of partition
``c / 5``. Lockup latches sit at every change of clock domain and at each entry into a partition. No chain ends on a
synchronizer's first stage.


Floorplan
---------

We size the block from the requirement's own density. 6.5 mm2 for 130,000 cells and 2.4 mm2 of macros gives about 20 um2 per
cell as placed. A partition of 27,000 cells at 62% then needs about 0.87 mm2 of rows beside its 0.6 mm2 of macros, which gives
about 1,200 x 1,245 um, and the die about 2.5 x 2.75 mm (6.9 mm2). The outline follows the trial synthesis at 62% and 66%.

The four partitions sit 2x2 around a cross-shaped spine, placed R0 (nw), MY (ne), MX (sw) and R180 (se), so every
partition's pin edge faces the horizontal arm. The horizontal arm, about 220 um high, holds the audio ports at its west end,
the mixer, and the image-source unit and clock root at the centre. The vertical arm, about 60 um wide, carries APB, TAP and
scan from the south edge to the centre. The 120 x 120 um keep-out for the process and temperature monitor sits in the
horizontal arm about 500 um east of the centre; it holds no cells and no metal below TopMetal2. A channel between a partition
and its neighbour, the spine rows or the die edge is at most 30 um.

In the R0 view of a partition the four macros are rotated into 191 x 784 um columns along the edge away from the spine, from
west to east: delay memory 0, engine 0 datapath (about 190 um), slot memory 0, slot memory 1, engine 1 datapath, delay memory
1. Each macro's pin edge faces its engine's datapath. Halos are 10 um on pin edges and at least 14 um wherever rows run beside
a macro. The band on the spine side holds the feed accumulator, the update queues, the BIST collars and the port registers,
and the signal pins sit on the spine-side edge near the corner closest to the die centre.


Power grid
----------

Partitions route signals on Metal1 to Metal5, with Metal1 followpins, Metal5 straps and TopMetal1 straps, which are the
partition's supply pins. Rotated into columns, the macros' Metal4 supply stripes run parallel to Metal5, so each macro is
reached from the TopMetal1 straps that cross it, through TopVia1, Metal5 and Via4 stacks. VDD! covers only the 38.8 um next
to the pin edge and four full-length stripes at the decoder, so the TopMetal1 pitch over each macro crosses both. The
TopMetal1 pattern is symmetric under mirroring.

The top routes signals up to TopMetal1 and uses TopMetal2 for power only. TopMetal2 straps run north-south over the
partitions and the spine, each directly over a partition TopMetal1 strap of the same net and joined to it along the overlap.
A 40 um band along the north and south edges holds an east-west bus per rail (VDD on TopMetal2 over VSS on TopMetal1, about
30 um each), which joins every strap to the taps. Three taps per rail enter on each of the north and south edges, at the
west side, the vertical arm and the east side.

The static drop must stay within 2% of 1.2 V at 1.25 times the virus power, which is 1.6% at the virus power itself: 0.4% in
a partition and 1.2% at the top. At the typical corner we estimate the virus at about 235 mW: 114 mW in the 16 macros (68.9 pJ
a read and 80.0 pJ a write, at 1,024 delay-memory reads and 512 slot reads and writes per frame) and about 120 mW of logic and
clock, so about 195 mA per rail. These figures rest on typical Liberty data and are estimates.


Clock plan
----------

The clock root is at the die centre. A trunk runs from ``clk`` on the west edge along the horizontal arm, and an H-tree reaches
the four partition clock pins, all near the centre, and the top's registers. Across both levels the skew target is 0.6 ns and
the insertion delay at most 5.1 ns. Macro clock pins are clocked early enough to leave the ``A_DOUT`` path its margin.

In ``shift`` and ``capture`` the tester drives ``clk``, ``pclk`` and ``tck`` in phase, so paths between them are timed for
hold. The ``pclk`` and ``tck`` trees are much smaller than the core clock's, which is balanced against the partitions, so
buffers at their roots bring their registers to the core clock's mean arrival.


Size
----

The estimates were 27,000 cells per partition and 22,000 at the top, about 130,000 in all, with 16 macros of 0.15 mm2
each. The trial synthesis gives about 28,000 cells per partition (``ENGINES_PER_PART`` = 2; one engine gives about 16,000)
and about 13,500 at the top, so about 126,000 in all. The top is smaller than estimated because its image-source unit
computes one image at a time with iterative units. The run records and the README give the counts of each run.

The partition's rows are sized from the placed cell area at 62%, with scan flip-flops of 64 um2 and about 4% of repair
buffers, which gives a partition of 1,198 x 1,433 um and a die of 2,508 x 3,126 um (7.8 mm2), against about 6.9 mm2 in the
first estimate and "about 6.5 mm2" in the requirements. The difference is the area per cell: the placed cells of a
partition take about 0.66 mm2 (23 um2 a cell), which needs about 1.06 mm2 of rows at 62% beside the macros and their
halos, where the first estimate assumed about 0.87 mm2.
