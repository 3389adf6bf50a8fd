Integration notes
=================

OLOT-TM sits in a strip between the MAC and classifier to the north and the radio framer to the south. It takes
packets from the MAC on ``in_*``, range deletes on ``dis_*`` and register accesses on APB, and sends packets to the
framer on ``eg_*``, paced by the credit that the framer returns on ``eg_credit``. The ports and registers are
specified in OLOT-TM interface, and the floorplan and clocking in OLOT-TM specification. These notes give what the
neighbours and the chip must provide.

Flow IDs
--------

The classifier sets the flow ID in ``in_tuser`` with its fields as fixed in OLOT-TM interface, Terms. The slice,
carrier and class of a flow follow from its ID alone. The block is specified for one segment in and one out every two
cycles when the traffic spans at least two slices and the turns of at least two carriers are active. The bench's
sustained workload measures 2.141 cycles a segment in and 2.122 out (closure run, seed 1), which misses that rate.
One carrier alone reaches 3.015 cycles a segment out (bench run ``test=one_carrier``), because only one of its turns
sends at a time and the slice of that turn also takes its share of the ingress.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - pin
     - func
     - shift
     - source
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - the clock of the interface logic of the MAC and the framer, to which every ingress, discard, egress and
       credit port is timed
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - the APB clock, asynchronous to ``clk``, in any phase

In shift both pins are driven by the tester at 25 MHz. Both clocks enter on the west edge, and ``clk`` drives one
tree inside the block, for the top and all four partitions.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously. Each must stay low for at least four
cycles of its clock, with the clock running.

``rst_n`` must be shared with the interface logic of the MAC and the framer. A core reset loses all stored packets
and restarts the credit count at ``CREDIT_LIMIT``, and the neighbours restart with the block:

* The MAC restarts on a packet boundary. A packet that was partly accepted when ``rst_n`` was asserted is lost whole,
  and the first beat after the reset must be the first beat of a packet.
* The framer restarts its credit count and its buffer. It returns credit only for segments that it received after
  the reset.

After ``rst_n`` is released the block initialises for 512 ``clk`` cycles, and ``STATUS`` bit 0 then reads 1. Until
then ``in_tready`` and ``dis_ready`` are low, ``eg_tvalid`` is low, ``eg_credit`` is ignored and APB accesses to core
registers are held. Core registers return to their reset values, so software writes the configuration again after a
core reset.

``presetn`` resets the APB bridge alone. The core keeps running with its registers, and an access in progress is
abandoned.

Credit and the framer buffer
----------------------------

Egress has no ready signal, so the framer must take every beat that the block sends. The block sends to carrier c
only against credit for that carrier:

* Credit starts at ``CREDIT_LIMIT[c]`` after a core reset (256 segments with the reset value) and falls by one for
  each segment sent.
* The framer returns one segment with each cycle in which ``eg_credit[c]`` is high, once for each segment that it has
  freed. A bit held high for n cycles returns n segments.
* Pulses that would take the count over ``CREDIT_LIMIT[c]`` are ignored and counted in ``CREDIT_OVERFLOW``.

A turn reserves ``TURN_BUDGET[c]`` segments of credit when it is granted, and the block does not wait for credit
inside a turn. The framer buffer of a carrier must therefore have room for a whole reserved budget whenever a turn
is granted, and ``CREDIT_LIMIT[c]`` must not be set above the buffer. A carrier has up to two turns outstanding, so
the buffer should hold at least twice ``TURN_BUDGET[c]``, which is 256 segments with the reset values. With
``CREDIT_LIMIT[c]`` under twice the budget only one turn of the carrier can be outstanding, and with it under
``TURN_BUDGET[c]`` the carrier gets no grant.

Scan and test mode
------------------

In functional operation ``scan_en`` and ``test_mode`` must be 0. In shift both are 1 and both clocks run at 25 MHz.
``test_mode`` bypasses the reset synchronisers, so ``rst_n`` and ``presetn`` act directly on the registers during
test.

The block has five scan chains on ``scan_in[4:0]`` and ``scan_out[4:0]``, shifted at 25 MHz with ``scan_en`` and
``test_mode`` high. Chains 0 to 3 are on ``clk``. Each passes through the same chain of slices 0, 1, 2 and 3 in that
order and then through the top's own flops. Chain 4 is on ``pclk``. The scan shift simulation of the routed layout
at commit 651c8c3 (``make scan-shift-top``) measured 6,217 flops in chains 0 to 2, 6,218 in chain 3 and 110 in
chain 4.

Port timing budgets
-------------------

The budget of a port is the share of the period taken outside the block. For an input it is the latest arrival at the
pin after the clock edge, and for an output the time from the pin to the capturing register of the neighbour,
setup included. The budgets assume that each input is driven by ``sg13g2_buf_4`` and each output loads 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 14 24

   * - ports
     - clock
     - period
     - budget outside
     - edge
   * - ``in_tdata``, ``in_tkeep``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - ``clk``
     - 8.695 ns
     - 3.3 ns
     - north
   * - ``in_tready``
     - ``clk``
     - 8.695 ns
     - 4.2 ns
     - north
   * - ``dis_valid``, ``dis_flow``, ``dis_count``, ``dis_ready``
     - ``clk``
     - 8.695 ns
     - 3.75 ns
     - north
   * - ``eg_tdata``, ``eg_tkeep``, ``eg_tdest``, ``eg_tlast``, ``eg_tvalid``
     - ``clk``
     - 8.695 ns
     - 3.75 ns
     - south
   * - ``eg_credit``
     - ``clk``
     - 8.695 ns
     - 4.6 ns
     - south
   * - APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``)
     - ``pclk``
     - 20 ns
     - 9 ns
     - west
   * - every port, in shift
     - both
     - 40 ns
     - 10 ns
     -

``eg_credit`` has the largest budget of the ``clk`` ports because the credit logic sits on the far side of the
framer. The clocks, resets, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are on the west edge.

Power
-----

The block is supplied on its TopMetal2 straps, which the top owns. The chip grid must feed each strap at both ends,
as the IR-drop analysis of the top assumes. Of the 3% static drop allowed per rail, 1.5% is spent at the top and
1.5% in the partitions.

Hand-off views
--------------

``make handoff`` builds the views from one clean run:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - contents
   * - GDS
     - the top, with the partitions and the SRAMs merged
   * - LEF
     - abstracts of the top and of the partition
   * - Liberty
     - timing models of the top and of the partition at the sign-off corners, slow and fast
   * - netlist
     - routed netlists with scan, of the top and of the partition
   * - SPEF
     - extracted parasitics of the top and of the partition at the slow and fast corners
   * - SDC
     - the constraint set by mode (``func`` and ``shift``), with the single rebudgeted partition set, and the budget
       table

Where a sign-off target stays missed, the hand-off goes on from the best routed database, and the README states
that the block is not signed off.
