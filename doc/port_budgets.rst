Partition port budgets
======================

The partition boundary is registered on both sides. Every input of ``erg_part`` is registered on entry and is driven from a
register at the top, and every output leaves a register and is registered at the top on entry. A boundary path therefore
takes one ``clk`` cycle from a register at one level to a register at the other, and the budgets below split that cycle
between the two levels. As at the block's own pins, a budget counts from the mean clock arrival at the partition's
registers, and the skew between the two levels is charged to the outside.


Wire lengths
------------

We take the lengths from the floorplan in the specification (section Floorplan):

* The horizontal arm is about 220 um high, the vertical arm about 60 um wide, and a channel is at most 30 um, so the inner
  corner of each partition lies within 60 um of the die's vertical centre line and 140 um of its horizontal one.
* The signal pins sit on the spine-side edge next to that corner. The floorplan spreads them over about 420 um.
* A top register that drives all four partitions (``frame_start``, ``feed_sel``, the BIST bus) sits at the centre, so its
  longest wire is about 60 + 420 + 140 = 620 um. The update senders and the entry registers of ``frame_done``,
  ``upd_ready``, ``feed_sum`` and ``bist_fail`` serve one partition each and sit beside its pins, which is shorter.
* ``scan_en``, ``test_mode`` and ``scan_out`` run through the vertical arm to the south edge. In a die about 2.75 mm high
  the farther partition's pins lie about 1,375 + 140 + 480 = 2,000 um from the south pins.


Delays
------

Figures at the slow corner, from the kit's Liberty and the flow's signal wire (2.1 ohm and 0.17 fF per um). Each is
rounded up, and the outside share is raised by the 5% derate.

==========================================================  =======
Element                                                     Delay
==========================================================  =======
clock to output of a flip-flop (sg13g2_dfrbpq_1)            0.35 ns
300 um of wire driven by sg13g2_buf_4, with its buffer      0.25 ns
setup of the capturing flip-flop                            0.25 ns
skew between the levels (the clock plan's target)           0.60 ns
==========================================================  =======

The spine's 620 um are a short stub at the register and two segments, and the 2,000 um of the scan ports are seven
segments.


Budgets
-------

The budget of a port is the part of the cycle that is spent outside the partition. It is the same share of the period in
every mode, so the tester's 20 ns cycle in ``shift`` and ``capture`` leaves both sides more room than ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Share
     - func
     - shift and capture
     - Outside need in func
   * - ``frame_start``, ``frame_sample0``, ``frame_sample1``, ``upd_valid``, ``upd_engine``, ``upd_pair``,
       ``upd_path``, ``feed_sel``, ``bist_mode``, ``bist_op``, ``bist_addr``, ``bist_data``, ``bist_clear``
     - in
     - 50%
     - 4.0 ns
     - 10.0 ns
     - 1.5 ns
   * - ``frame_done``, ``upd_ready``, ``feed_sum``, ``bist_fail``
     - out
     - 50%
     - 4.0 ns
     - 10.0 ns
     - 1.4 ns
   * - ``scan_in``
     - in
     - 70%
     - 5.6 ns
     - 14.0 ns
     - 5.5 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 70%
     - 5.6 ns
     - 14.0 ns
     - 5.6 ns
   * - ``scan_out``
     - out
     - 70%
     - 5.6 ns
     - 14.0 ns
     - 5.6 ns

Every minimum delay is 0 ns, so hold at the pins is met inside the partition against a change at the mean clock arrival.

Functional ports
~~~~~~~~~~~~~~~~

An input needs 0.35 ns from the top's register, 0.5 ns for two segments and 0.6 ns of skew outside, about 1.5 ns with
the derate. Inside it needs a pin buffer and the port register's setup, about 0.5 ns. An output needs 0.6 ns inside
(register and pin buffer) and 1.4 ns outside (two segments, setup and skew). Both sides need far less than the cycle, so we
split it in half. The top then keeps at least 2.4 ns beyond its need, and the partition 3.2 ns after the 0.24 ns of
uncertainty, which leaves room for a port register placed away from the pins.

Scan ports
~~~~~~~~~~

``scan_in`` leaves a lockup latch at the top, which opens on the falling edge, so it starts half a period late. With the
latch (0.35 ns), two segments and the skew it arrives at 4.0 + 1.5 = 5.5 ns in ``func``. ``scan_en`` and ``test_mode``
enter at the south pins with the top's 40% budget (3.2 ns) and need seven segments and the skew, 3.2 + 1.75 + 0.6 =
5.55 ns. ``scan_out`` runs the same way back to a south pin with the same 40% budget. We give all four 70% of the period.
Inside, 8 - 5.6 - 0.24 = 2.16 ns remain, enough for the ``scan_en`` tree to about 5,000 scan flip-flops at a fanout of
eight (five buffer levels, about 1.3 ns), or for the last flip-flop of a segment to reach its pin.

``scan_en`` is left free in ``func``, so that the shift paths are timed and repaired for hold in the functional flow.

Reset
~~~~~

``rst_n`` carries the top's synchronized core reset, and the partition releases it again through its own reset
synchronizer. It therefore has no budget. It is bounded to one core cycle from the pin, with no removal check, in every
mode.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every port is driven by sg13g2_buf_2 and loaded with 20 fF, as at the block's pins. The top breaks each boundary wire with
a repeater or register within about 100 um of the pin, which is 17 fF of wire and one input.
