Trial synthesis and placement at full size
==========================================

The first synthesis of the full RTL gave 32,547 cells (7,315 registers) per partition and 13,308 (5,034 registers) at the
top. Shared multipliers in the engine (one pan multiplier, one multiplier by 65536/6 for the interpolator) and clock gates on
the slot-rate registers brought the partition to 28,177 cells and 6,634 registers with no change of function. The top stays
below its estimate of 22,000 because the image-source unit computes one image at a time with iterative units.

The partition's rows were first sized from the synthesized area, which left the placed design at 65% once scan flip-flops
(64 um2 each) and repair buffers were in. The floorplan now sizes the rows for the placed area, which gives a partition of
1,198 x 1,452 um and a die of 2,508 x 3,160 um. The specification's size section records the difference from the first
estimate.

Timing at placement
-------------------

The partition met 8 ns with +0.199 ns at the slow corner. Its worst register path is the SRAM read data into
``g_engine[0].u_engine.slot_rdata``, +0.381 ns, which the plan expects: ``A_DOUT`` arrives 6.5 ns after the clock.

The top missed by 0.409 ns (TNS -1.762 ns) on one path of the image-source unit::

    Startpoint: u_isu.u_seq.schedule[4]
    Endpoint:   u_isu.offset[17]
      _12512_/Y (sg13g2_a22oi_1)   0.926   2.635
      _12513_/Y (sg13g2_nand4_1)   0.856   3.492
      ...
      data arrival time                    7.811

The schedule bit selected a coordinate among the room, listener and eight sources (a wide AND-OR tree with 0.9 ns slews)
and fed it straight into ``n * L + c`` and the offset subtraction. The fix registers the selected coordinates one schedule
step earlier and forms the offset and its negation side by side. The schedule has room for it (16 cycles an image), so the
batch still ends 1,271 cycles after ``frame_start``, and the image-source unit's results are unchanged bit for bit.

=================================  ==============  ==============
Top, slow corner, placed           Before          After
=================================  ==============  ==============
Worst slack                        -0.409 ns       +1.231 ns
TNS                                -1.762 ns       0
Image-source offset path           -0.409 ns       +1.636 ns
Cells (synthesis)                  13,252          13,447
=================================  ==============  ==============

The worst top paths now run from the partitions' ``feed_sum`` registers into the mixer's adder (+1.23 ns).

Sign-off could not read the placed DEFs at first (ODB-0421, no via rule ``viaTop1Array``): the flow read the kit's copy of
the technology LEF, which names its TopVia1 rule differently from the copy that the sign-off reads. The flow now reads the
same copy, and the early sign-off runs pass on both placed levels.
