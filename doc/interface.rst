OLOT-TM interface
=================

This manual gives what is seen at the ports and registers of OLOT-TM (``olot_tm``) and of its queue-manager
partition (``qm_slice``). A testbench can be written from it alone. Cycle counts are in ``clk`` cycles unless
a ``pclk`` cycle is named. Sizes and rates are derived in the plan (OLOT-TM specification).

Terms
-----

A *segment* is up to 32 bytes of one packet. Every segment of a packet holds 32 bytes except the last, which holds
1 to 32. A segment moves as one *beat* (1 to 16 bytes) or two (17 to 32 bytes) of 128 bits. A *flow* is named by a
10-bit flow ID. Its fields are fixed:

=============  =========================================
bits           meaning
=============  =========================================
``flow[9:8]``  slice that stores the flow
``flow[4:3]``  radio carrier (egress ``TDEST``)
``flow[2:0]``  class within the carrier
``flow[4:0]``  class queue (32 in all)
=============  =========================================

A *turn* is one deficit round robin visit to a flow. It is granted with a byte allowance and a segment budget.

Top-level ports
---------------

Every input is sampled by a register and every output comes from a register, except the clock, reset and scan
ports. Bit 0 of a data bus is byte 0 of the stream.

==================  ====  =====  ======  =====================================================================
port                dir   width  clock   function
==================  ====  =====  ======  =====================================================================
``clk``             in    1              core clock, 115 MHz
``rst_n``           in    1              core reset, active low, asserted asynchronously
``pclk``            in    1              APB clock, 50 MHz, asynchronous to ``clk``
``presetn``         in    1              APB reset, active low, asserted asynchronously
``in_tdata``        in    128    clk     ingress data
``in_tkeep``        in    16     clk     ingress byte enables
``in_tuser``        in    10     clk     flow ID, read on the first beat of a packet
``in_tlast``        in    1      clk     last beat of a packet
``in_tvalid``       in    1      clk     ingress beat valid
``in_tready``       out   1      clk     ingress beat accepted when high with ``in_tvalid``
``dis_valid``       in    1      clk     range delete request
``dis_flow``        in    10     clk     flow to delete from
``dis_count``       in    9      clk     number of oldest segments to delete, 1 to 256 (0 is taken as 1)
``dis_ready``       out   1      clk     request accepted when high with ``dis_valid``
``eg_tdata``        out   128    clk     egress data
``eg_tkeep``        out   16     clk     egress byte enables
``eg_tdest``        out   2      clk     carrier of the beat
``eg_tlast``        out   1      clk     last beat of a packet
``eg_tvalid``       out   1      clk     egress beat valid; there is no ready
``eg_credit``       in    4      clk     one segment of credit returned to carrier c per cycle that bit c is high
``paddr``           in    16     pclk    APB address, bits 1:0 ignored
``psel``            in    1      pclk    APB select
``penable``         in    1      pclk    APB enable
``pwrite``          in    1      pclk    APB write
``pwdata``          in    32     pclk    APB write data
``prdata``          out   32     pclk    APB read data
``pready``          out   1      pclk    APB ready
``pslverr``         out   1      pclk    APB error, for an address with no register
``scan_en``         in    1      both    scan shift enable
``test_mode``       in    1      both    test mode: bypasses reset synchronisers
``scan_in``         in    5      both    scan chain inputs; chains 0 to 3 on ``clk``, chain 4 on ``pclk``
``scan_out``        out   5      both    scan chain outputs
==================  ====  =====  ======  =====================================================================

In functional operation ``scan_en`` and ``test_mode`` must be 0.

Ingress
~~~~~~~

Ingress is AXI4-Stream. A beat transfers when ``in_tvalid`` and ``in_tready`` are both high at a rising edge of
``clk``. ``in_tready`` comes from a register and does not depend on ``in_tvalid`` in the same cycle.

* ``in_tkeep`` must be all ones on every beat but the last, and on the last beat must be contiguous from bit 0 and not
  zero. A packet that breaks this rule is dropped whole and counted in ``DROP_MALFORMED``.
* ``in_tuser`` is read on the first beat of a packet and ignored on the others.
* A packet of more than 2,048 bytes is dropped whole and counted in ``DROP_OVERSIZE``. Its beats are still accepted.
  This size rule fails on a packet's 128th beat when that beat is not its last, and on every beat after it: a
  well-formed packet that goes on past 128 beats is longer than 2,048 bytes, so the rule does not wait for the beat
  that carries the 2,049th byte. A packet of 128 full beats and a last beat with ``in_tkeep`` 0 therefore fails the
  size rule on its 128th beat and is counted in ``DROP_OVERSIZE``.
* A packet that is both oversize and malformed is counted once, in the counter of the rule that its first failing
  beat breaks, and in ``DROP_MALFORMED`` when both rules fail on the same beat. A bad ``in_tkeep`` on the 128th beat
  or before counts in ``DROP_MALFORMED``; one on the 129th beat or later counts in ``DROP_OVERSIZE``.
* A packet is stored whole or not at all. The slice also drops a packet, and counts it in its ``DROP_PACKETS``, when
  its free list runs out during the packet or when the flow would hold more than ``FLOW_LIMIT`` segments.
* A dropped packet leaves no trace on egress, and its segments return to the free list.
* ``in_tready`` is low during reset and initialisation, and while the slice of the packet in progress has no free
  staging word. At full rate one beat is accepted each cycle.

Discard (range delete)
~~~~~~~~~~~~~~~~~~~~~~

A request transfers when ``dis_valid`` and ``dis_ready`` are both high. It deletes the oldest ``dis_count``
segments of flow ``dis_flow``, extended to the end of the packet in which the last of them lies, so the flow always
starts with a whole packet. A request that names more segments than the flow holds deletes every packet that can be
deleted. The rules at a meeting with other requests:

* A packet of which any segment has been read for egress is never deleted. A delete of a flow in a turn starts at
  the packet after the one in service, and the packet in service is sent whole.
* A packet whose last segment is not yet linked to the flow (still arriving) is not part of the flow and is never
  deleted.
* A delete and a turn on the same flow are served by the slice in the order in which they reach its flow table.
  Which one goes first is free. The outcome is always one of the two orders.
* A delete leaves the flow listed in its class queue, so an emptied flow stays listed until a turn finds it empty.
* A delete takes the flow as it stands when the delete reaches the flow table, so it can take packets linked after
  the request was accepted.
* Deleted segments are counted in the slice's ``DEL_SEGMENTS``.

``dis_ready`` is low during reset and initialisation and while the request before is still held. It means that
the distributor can take a request, not that the delete before has been carried out. The slice carries out each
delete after the turn in service on its flow has ended, and walks the flow at about two cycles a segment.

Egress
~~~~~~

A beat is sent in each cycle in which ``eg_tvalid`` is high. ``eg_tkeep`` is all ones on every beat but the
last beat of a packet, which is contiguous from bit 0. ``eg_tlast`` marks the last beat of a packet.
The rules the framer can rely on:

* Beats of one carrier (one value of ``eg_tdest``) carry whole packets, one after another. Packets of one flow
  leave in the order in which they arrived.
* Carriers interleave by segment: the two beats of a segment are sent in consecutive cycles.
* A segment is only sent to carrier c while the block holds credit for it. The block starts with
  ``CREDIT_LIMIT[c]`` segments of credit for each carrier (256 at reset) and spends one for each segment sent.
  The framer returns one with each pulse of ``eg_credit[c]``, only for a segment that it received after the
  block's reset and has since freed. The block's credit counter never exceeds ``CREDIT_LIMIT[c]``. A pulse that would
  take it over is ignored and counted in ``CREDIT_OVERFLOW``.

APB
~~~

APB3 on ``pclk``. Every access takes at least two ``pclk`` cycles after the setup phase, and ``pclk`` may stop
between accesses. ``ID`` and ``STATUS`` are answered by the bridge itself, with ``STATUS`` bit 0 taken through a
two-stage synchroniser, so they can be read while the core is in reset. Every other address, including one with no
register, is reached through a request and acknowledge handshake across to ``clk``, and its access holds ``pready``
low until the core has left reset and finished initialisation. An address with no register then completes with
``pslverr`` high, reads 0 and writes nothing. Bit fields not named read 0.

Once initialisation has ended, an access to a core register takes at most the number of ``pclk`` cycles below,
counted from its setup phase to the cycle in which ``pready`` is high. Each count takes the request through the
synchroniser into ``clk`` in at most three ``clk`` cycles and the acknowledge back in at most three ``pclk``
cycles, with one ``pclk`` cycle for the bridge to start the request and one to raise ``pready``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - register
     - ``pclk`` cycles
     - time in the core
   * - top registers but ``FLOW_QUANTUM`` and ``FLOW_DEFICIT``
     - 9
     - 5 ``clk`` cycles: synchroniser, start and answer
   * - slice registers
     - 13
     - 15 ``clk`` cycles, with the slice's answer within 8 and its boundary registers
   * - ``FLOW_QUANTUM`` (read and write), ``FLOW_DEFICIT`` (read)
     - 477
     - 1,083 ``clk`` cycles, as below

The scheduler's flow memory takes turn ends, relists and activations ahead of a register access, and a register
access ahead of grants, one operation a cycle. While the access waits no turn is granted, so it waits behind at
most 8 turn ends (two outstanding turns for each carrier), 32 relists (the 16 that the relist queue holds, and at
most two for each of those turn ends) and 1,032 activations (each of the 1,024 flows once, and once more for a flow
that one of those turn ends empties). Ingress links at most one packet a cycle, so the activations can keep the
access waiting for that long, 1,072 ``clk`` cycles in all, and the access takes six more through the flow memory's
pipeline. A typical access to a top register takes 7 ``pclk`` cycles.

Registers
---------

Top registers
~~~~~~~~~~~~~

====================  ===================  ======  ==========  ===============================================================================================
address               name                 access  reset       function
====================  ===================  ======  ==========  ===============================================================================================
0x0000                ID                   RO      0x4F4C0001  identification, answered in the APB domain
0x0004                STATUS               RO      0           bit 0: initialisation done, answered in the APB domain
0x0008                DROP_OVERSIZE        RO      0           packets dropped by the size rule of Ingress, 16 bits, wraps
0x000C                DROP_MALFORMED       RO      0           packets dropped by the ``in_tkeep`` rule of Ingress, 16 bits, wraps
0x0010 + 4c           CREDIT_LIMIT         RW      256         framer buffer of carrier c in segments, 10 bits; a write adds the difference to the free credit
0x0020 + 4c           TURN_BUDGET          RW      128         most segments reserved for one turn of carrier c, 8 bits; a value under 64 is stored as 64
0x0030 + 4c           CREDIT_FREE          RO      256         free credit of carrier c, 10 bits; reads 0 while the free credit is negative after a lower CREDIT_LIMIT
0x0040                CREDIT_OVERFLOW      RO      0           credit pulses ignored, 16 bits, wraps
0x0100 + 4q           CLASS_QUANTUM        RW      2048        bytes added to class queue q's deficit each round, 12 bits; 0 stops the class, whose packets stay stored until a quantum above 0 is written
0x0180 + 4q           SHAPER_RATE          RW      0           bytes added to class queue q's token bucket every 64 cycles, 16 bits; 0 turns the shaper off
0x0200 + 4q           SHAPER_BURST         RW      4096        largest token count of class queue q, 16 bits
0x0400                FLOW_SELECT          RW      0           flow ID for the two registers below, 10 bits
0x0404                FLOW_QUANTUM         RW      128         quantum of the selected flow in 16-byte units, 8 bits (0 is taken as 256)
0x0408                FLOW_DEFICIT         RO      0           deficit of the selected flow in bytes, 14 bits, two's complement
0x1000 + 0x100s + 4r  slice s, register r                      slice registers (below), 16 bits
====================  ===================  ======  ==========  ===============================================================================================

c is a carrier (0 to 3) and q a class queue (0 to 31, which is ``flow[4:0]``). Counters and status are read as
they stand, and a write to a read-only register is ignored without an error. A write keeps as many low bits of
``pwdata`` as the register holds and drops the others. ``TURN_BUDGET`` judges a value under 64 on bits 7:0 alone,
and ``FLOW_QUANTUM`` reads back 0 after a write of 0.
``FLOW_QUANTUM`` and ``FLOW_DEFICIT`` are read from and written to the scheduler's flow memory. A write to
``FLOW_QUANTUM`` takes effect from the flow's next round.

Slice registers
~~~~~~~~~~~~~~~

===  ==============  ===  =====  ===================================================================
r    name            acc  reset  function
===  ==============  ===  =====  ===================================================================
0    FLOW_LIMIT      RW   256    most segments one flow may hold, 9 bits
1    FREE_SEGMENTS   RO   256    segments on the free list
2    ENQ_PACKETS     RO   0      packets stored, wraps
3    DROP_PACKETS    RO   0      packets dropped for lack of space or over ``FLOW_LIMIT``, wraps
4    DEQ_PACKETS     RO   0      packets sent, wraps
5    DEL_SEGMENTS    RO   0      segments deleted by range delete, wraps
===  ==============  ===  =====  ===================================================================

Resets and initialisation
-------------------------

=============  =================  ==============================================================================
reset          minimum length     effect
=============  =================  ==============================================================================
``rst_n``      4 ``clk`` cycles   resets the whole core (slices, scheduler, merge, segmenter, core registers)
``presetn``    4 ``pclk`` cycles  resets the APB bridge only, and the core keeps running with its registers
=============  =================  ==============================================================================

Both resets are asserted asynchronously and released through a two-stage synchroniser in their own clock
domain. After ``rst_n`` is released, the block initialises its memories for 512 cycles (slices write their free
lists and flow tables in 256 cycles, the scheduler clears its flow memory). Until then ``in_tready`` and
``dis_ready`` are low, ``eg_tvalid`` is low, and ``STATUS`` reads 0. The first beat can be accepted in the first
cycle after ``STATUS`` bit 0 becomes 1. ``in_tready`` and ``dis_ready`` are first high at the 517th rising edge of
``clk`` after ``rst_n`` rises, so a transfer can be offered from then. ``STATUS`` is read in the other clock domain
and cannot mark that edge. ``eg_credit`` is counted from the cycle before the one in which ``in_tready`` and
``dis_ready`` are first high, and a pulse in an earlier cycle is ignored.

``rst_n`` must be shared with the interface logic of the MAC and the framer. The MAC restarts on a packet boundary,
and the framer restarts its credit count and buffer with the block. A packet partly accepted when ``rst_n``
is asserted is lost whole.

An APB access to a core register that is in progress when ``rst_n`` is asserted completes after initialisation,
with the answer that the core gives then: a read returns the register's value after the reset, and a write is
carried out after initialisation. It may be carried out twice, which no register notices, because every register
write is idempotent. One access completes at the assertion instead: an access whose ``pready`` is already high when
``rst_n`` is asserted, or rises at a ``pclk`` edge within the few nanoseconds that the assertion takes to reach the
bridge, has taken the core's answer before the reset. A read then returns the value before the reset, and a write
was carried out before the reset, which then returns the register to its reset value.

An APB access in progress when ``presetn`` is asserted is abandoned, and a core write that it started may still
take effect. The register that it writes then holds the old or the new value, and no other register changes.
After ``presetn`` the bridge starts no core access until the acknowledge from the core has fallen, and the next
access completes as usual.

Partition ports
---------------

``qm_slice`` registers every port next to its pin. The top registers the other end. All ports are on ``clk``.
The partition has no parameter: ``SEG_FIFO_WORDS`` (staging words) and ``MERGE_WORDS`` (merge input buffer,
in beats) are constants of the project's package shared by both levels.

``rst_n`` passes one more register stage inside the partition, so the partition's logic leaves reset at the
second rising edge of ``clk`` after ``rst_n`` rises. While ``rst_n`` is low, and in the cycle after it rises, the
partition takes no transfer whatever its inputs carry: a beat on ``enq_valid``, a request on ``del_valid`` or
``csr_valid``, a grant on ``deq_valid`` and a pulse on ``seg_credit`` are ignored, and ``seg_go`` is not read.
``enq_credit``, ``del_ready``, ``csr_rvalid``, ``seg_valid`` and ``evt_valid`` are low from the assertion of
``rst_n`` until the slice has written its tables, at least 256 cycles after ``rst_n`` rises.

==========================  ====  =====  =====  =====================================================
port                        dir   width  edge   function
==========================  ====  =====  =====  =====================================================
``clk``                     in    1      south  core clock
``rst_n``                   in    1      south  core reset from the top's boundary register
``scan_en``                 in    1      south  scan shift enable
``test_mode``               in    1      south  test mode
``scan_in``                 in    4      south  scan chain inputs
``scan_out``                out   4      south  scan chain outputs
``enq_valid``               in    1      north  staging beat valid
``enq_data``                in    128    north  beat data
``enq_seg_last``            in    1      north  last beat of a segment, or an abort marker
``enq_bytes``               in    6      north  bytes in the segment, 1 to 32, with ``enq_seg_last``
``enq_flow``                in    8      north  flow within the slice (``flow[7:0]``)
``enq_pkt_first``           in    1      north  the beat belongs to the first segment of a packet
``enq_pkt_last``            in    1      north  the beat belongs to the last segment of a packet
``enq_abort``               in    1      north  with ``enq_seg_last``: abort marker, drop the open packet
``enq_credit``              out   1      north  one staging word freed
``del_valid``               in    1      north  range delete request
``del_flow``                in    8      north  flow
``del_count``               in    9      north  segments, 1 to 256
``del_ready``               out   1      north  the delete unit is idle
``csr_valid``               in    1      north  register access request, one cycle
``csr_write``               in    1      north  write
``csr_addr``                in    4      north  register r
``csr_wdata``               in    16     north  write data
``csr_rvalid``              out   1      north  access done, one cycle
``csr_rdata``               out   16     north  read data with ``csr_rvalid``
``deq_valid``               in    1      south  turn grant
``deq_flow``                in    8      south  flow
``deq_carrier``             in    2      south  carrier
``deq_allow``               in    14     south  byte allowance, two's complement, positive
``deq_budget``              in    8      south  segment budget, 64 to 255
``seg_go``                  in    4      south  bit c: this slice's oldest turn for carrier c is current
``seg_valid``               out   1      south  merge word valid
``seg_data``                out   128    south  beat data
``seg_keep``                out   16     south  byte enables; 0 for a turn end without data
``seg_seg_last``            out   1      south  last beat of a segment
``seg_pkt_last``            out   1      south  last beat of a packet
``seg_carrier``             out   2      south  carrier
``seg_turn_last``           out   1      south  last word of the turn; the turn end fields below are valid
``seg_end_flow``            out   8      south  flow of the turn
``seg_end_bytes``           out   14     south  bytes sent in the turn
``seg_end_segments``        out   8      south  segments sent in the turn
``seg_end_deficit``         out   14     south  remaining allowance, two's complement
``seg_end_empty``           out   1      south  the turn sent every packet linked before its flow table read
``seg_end_budget``          out   1      south  the turn ended because its budget could not cover a packet
``seg_credit``              in    1      south  one merge input word freed
``evt_valid``               out   1      south  activation
``evt_flow``                out   8      south  flow that now holds a complete packet and was not listed
==========================  ====  =====  =====  =====================================================

Staging (``enq_*``)
~~~~~~~~~~~~~~~~~~~

The segmenter sends a segment as one or two beats in consecutive cycles, the last with ``enq_seg_last`` and
``enq_bytes``. ``enq_flow``, ``enq_pkt_first`` and ``enq_pkt_last`` are the same on both beats. An abort marker is a
single beat with ``enq_seg_last`` and ``enq_abort``; it drops the packet that is open in the slice. Packets are not
interleaved, so a slice has at most one open packet. Each segment and each abort marker takes one staging word, and
the segmenter sends one only while it holds a credit for that slice. The segmenter's count starts at 0 after reset.
When initialisation ends the slice sends ``SEG_FIFO_WORDS`` pulses of ``enq_credit``, one a cycle, and then one
for each word it frees.

An abort marker is sent only while a packet is open, after at least one of its segments. A packet that the slice
has already dropped for lack of space is counted once in ``DROP_PACKETS`` when its abort marker follows, and an
aborted packet is not counted there otherwise. All 256 segments can be allocated, so ``FREE_SEGMENTS`` can reach
0, and a segment that finds it at 0 drops its packet. A packet is linked to its flow within 48 cycles of its last
beat, because the staging FIFO holds ``SEG_FIFO_WORDS`` words and enqueue gets at least one slot in two.

Range delete (``del_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

``del_valid`` is a one-cycle pulse, sent only while ``del_ready`` was high. After a request the distributor ignores
``del_ready`` for 4 cycles, which covers the loop through both boundary registers.

Register bus (``csr_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

One access at a time. ``csr_valid`` is a one-cycle pulse, and the slice answers with one ``csr_rvalid`` pulse
for a read or a write, within 8 cycles.

Turns (``deq_*``, ``seg_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant (``deq_valid``, one cycle) opens a turn. The scheduler has at most two turns outstanding for each carrier,
on different flows, and a slice holds at most two turns for each carrier, served in grant order. While ``seg_go[c]``
is high the slice sends segments of its oldest turn for carrier c. It starts a packet only while the remaining
allowance is positive and the remaining budget is at least 64 segments, and it sends that packet whole. The
allowance falls by the packet's length in bytes and the budget by its segments.

``seg_go[c]`` falls in the cycle in which the last word of the carrier's oldest turn leaves the merge,
unless the carrier's next turn is on the same slice. The path from a turn end at the merge to a new grant at a
slice is at least one register longer than the path of ``seg_go`` to that slice, so a slice never takes a
``seg_go`` that belonged to an ended turn for a new one. The merge checks this with an assertion.

A turn ends when it has sent every packet that was linked to its flow before the turn's flow table read
(``seg_end_empty``), when the allowance is no longer positive, or when the budget is under 64 segments while the
allowance is still positive and such a packet is left (``seg_end_budget``). The two flags are never set together.
Packets linked to the flow during a turn that ends empty are activated again at its end. The turn end
travels on the turn's last word. A turn that sends nothing ends with a word of ``seg_keep`` 0, which is sent only
once ``seg_go`` marks the turn current. The merge passes no beat for that word to egress.

The slice sends a word only while it holds a credit for its merge input buffer. Its count starts at
``MERGE_WORDS`` after reset, and each ``seg_credit`` pulse returns one. A slice that holds a single credit
may wait for a second before it sends a two-beat segment, because it sends the beats of a segment together.

Enqueue and dequeue share the data SRAMs in two-cycle slots. The slice keeps a lead count, which rises by one for
each slot that enqueue takes while dequeue waits and falls by one, down to 0, for each slot that dequeue takes.
Enqueue wins a slot that both want while the lead is under 64, and dequeue wins it otherwise. Under lasting
contention the slots therefore alternate once the lead has reached 64, and a maximum packet still enters at line
rate.

Activations (``evt_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

When a packet's last segment is linked to a flow whose listed bit is clear, the slice sets the bit and sends one
``evt_valid`` pulse. Only a turn end with ``seg_end_empty`` clears it. When packets were linked to the flow during
that turn, the bit stays set instead and the slice sends an activation with the turn end. A flow is therefore in
the scheduler's lists, or in a turn, exactly while its listed bit is set.

Scheduling
----------

Each class queue is a list of flows in activation order. Within a carrier the scheduler serves classes by deficit
round robin with ``CLASS_QUANTUM``. A class with ``SHAPER_RATE`` not 0 is served only while its token bucket is not
negative. Buckets gain ``SHAPER_RATE`` bytes every 64 cycles up to ``SHAPER_BURST`` and lose the bytes of each turn
end. A carrier gets a grant only while its free credit covers a maximum packet (64 segments). The grant reserves
``TURN_BUDGET``, or the free credit where that is less, as the turn's segment budget. The unused part of the budget
reserved at that grant (less ``seg_end_segments``) returns at the turn end, so a write to ``TURN_BUDGET`` takes
effect from the next grant.

A flow's turn gets the allowance deficit plus quantum. A flow whose deficit plus quantum is not positive is moved
to the tail of its queue with the quantum added, without a grant. At a turn end the flow is removed if the end was
empty (its deficit is cleared), and is otherwise moved to the tail with the remaining deficit. A turn ended by its
budget keeps the flow at the head of its queue, and the next grant to it gets the remaining deficit alone, with no
quantum added. An activation for a flow that is in a turn is held, and re-lists the flow at that turn's end.

Colliding requests
------------------

The table gives the outcome wherever two requests can meet on one flow, one memory word, one register or one
credit counter, and the run of the top's testbench (by its ``+test`` plusarg) that checks it. "Scoreboard" means
that the run's reference model checks every packet whole, in flow order and on its carrier, and that packets
still owed at the end of the run are an error. "Drain" means that at the end of the run the slice counters,
``FREE_SEGMENTS``, ``CREDIT_OVERFLOW`` and ``CREDIT_FREE`` (equal to ``CREDIT_LIMIT``) are read back. The testbench
does not see grants, turn ends or memory ports, so a meeting inside the block is checked only through what it
leaves at the ports, and a run does not show that it hit the meeting unless the table says so.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - requests that meet
     - outcome
     - checked by
   * - enqueue and dequeue of one flow
     - The dequeue sees only the packets linked before its flow table read. A packet linked later waits for the
       next turn.
     - ``test=list_race``: one flow of quantum 16 bytes drained as its packets arrive, then two flows, with the
       scoreboard.
   * - enqueue and range delete of one flow
     - A packet whose last segment is not yet linked (still arriving) is not part of the flow and is never
       deleted.
     - ``test=delete``: a delete of 256 segments accepted while a 2,048-byte packet of the flow is arriving, at
       three points of the packet. The scoreboard requires that packet on egress.
   * - dequeue and range delete of one flow
     - Served in the order in which they reach the slice's flow table, which is free. The packet in service is
       never deleted and is sent whole.
     - ``test=delete`` (a delete at 12 delays after the flow's turn has started, and 64 deletes of 1 to 4
       segments at 0 to 31 cycles after the last of three short packets of an idle flow is accepted, so that some
       meet the flow's turn as it is granted) and ``test=carrier_order`` (a turn granted to a flow that a delete
       empties, 16 delays). The scoreboard accepts either order and fails a cut, lost or repeated packet, and a
       packet sent after a delete passed over it. After the 64 deletes the drain reads ``DEL_SEGMENTS`` and
       ``FREE_SEGMENTS``.
   * - range delete that empties a listed flow
     - The flow stays listed, and its next turn ends at once as empty.
     - ``test=delete`` and ``test=carrier_order``: a packet sent to the flow afterwards must leave (scoreboard).
   * - enqueue and dequeue wanting the same data SRAM slot of a slice
     - Enqueue wins while its lead count is under 64, and dequeue wins otherwise.
     - ``test=line_rate``: under lasting contention each side must move a segment in at most 4.4 cycles on
       average, and a stored packet that is the oldest of its flow must start on egress within 200 cycles of its
       last beat while packets arrive behind it. The packets behind it in one flow wait for it.
   * - write and read of one entry of a two-port table (256x16, 256x32, scheduler flow memory)
     - The read returns the new value, forwarded.
     - Not checked directly. A stale read would show as a lost, cut or misordered packet in the scoreboard of a
       traffic run, but no run is shown to hit the window.
   * - activation during a turn of the flow
     - Held, and the flow is listed again at the turn end.
     - ``test=list_race``: a packet sent to the flow, or to another flow of its class, 0 to 47 cycles after the
       first beat of the flow's turn leaves egress. The run fails if that packet is stranded.
   * - ``FLOW_QUANTUM`` write during a turn of the flow, meeting the turn end's deficit write on the same flow
       memory word
     - Neither write is lost. The turn in progress keeps its allowance, and the new quantum applies from the
       flow's next round.
     - ``test=list_race``: six writes at random times while two flows of one class are sent, each read back at
       once, and ``FLOW_DEFICIT`` 0 once the flows have emptied. The round in which the new quantum applies is
       not checked.
   * - ``CLASS_QUANTUM``, ``SHAPER_RATE`` or ``SHAPER_BURST`` write during a turn of the class
     - The turn in progress keeps its grant. The class quantum applies from the class's next round, and the
       shaper values from the next refill of the bucket and the next grant.
     - ``test=list_race``: 18 writes at random times while two flows of the class are sent, with the scoreboard.
       When the new values apply is not checked.
   * - turn end charge and refill of one token bucket in the same cycle
     - The refill waits one cycle, and both apply.
     - ``test=registers``: the shaped class stays under the specified ceiling, which a lost charge would break.
       A lost refill lowers only the rate, for which no minimum is specified, and is not checked.
   * - ``TURN_BUDGET`` write while turns of the carrier are open
     - Applies from the next grant. Each turn end returns the unused part of the budget reserved at its own
       grant.
     - ``test=list_race``: six writes between 64 and 255 at random times while carrier 0 sends, then the drain.
   * - ``CREDIT_LIMIT`` write while credit of the carrier is spent and returned
     - The difference is added to the free credit in the cycle of the write, together with the grant or turn
       end and the ``eg_credit`` pulse of that cycle. A pulse is ignored only when it would take the free credit
       over the limit that holds in the cycle in which it is added. A grant candidate that meets a lower limit
       before its grant is dropped.
     - ``test=list_race``: six writes between 256 and 600 at random times while carrier 0 sends, then the drain.
       ``test=oversize``: six writes of 66 to 125 to an idle carrier 0, 0 to 20 cycles after the framer starts
       returning 124 held segments one a cycle. ``CREDIT_FREE`` must then equal the limit and ``CREDIT_OVERFLOW``
       must not move. ``test=one_carrier``: 80 writes on carrier 2 that take the limit 150 and then 85 segments
       above what the framer holds, the second one cycle later in each round, while three one-segment packets
       reach empty flows of one class, so that some land between a candidate issued behind a reservation and its
       grant. No assertion may fire, and the credit must come back whole.
   * - ``eg_credit`` pulse in the cycle of a grant or of a turn end on its carrier
     - Both apply.
     - The drain of every run with traffic (``test=workload`` and others). A lost or doubled pulse would leave
       ``CREDIT_FREE`` off ``CREDIT_LIMIT``, but the testbench does not see grants, so the coincidence itself is
       not shown.
   * - ``eg_credit`` pulse that would take the free credit over ``CREDIT_LIMIT``
     - Ignored and counted in ``CREDIT_OVERFLOW``.
     - ``test=oversize`` (eight pulses at the limit), ``test=reset_core`` and ``test=reset_both`` (a pulse every
       cycle from the end of initialisation).
   * - free credit of a carrier between 64 and ``TURN_BUDGET`` less one
     - A grant whose budget is the free credit. The turn ends on its budget sooner, and the flow keeps its deficit
       and its place for the next turn.
     - ``test=registers``: ``TURN_BUDGET`` 255 against a free credit of 66 with the framer holding every segment,
       so exactly one turn of four segments is sent. ``test=one_carrier``: two flows of equal quantum on a carrier
       whose framer returns credit late, so budgets vary from grant to grant, with the bytes of each flow compared.
   * - credit exhausted on a carrier (free credit under 64)
     - No grant for that carrier, and the other carriers go on.
     - ``test=oversize``: carrier 0 starved while each other carrier must send a set minimum.
       ``test=carrier_order``: a carrier short of credit.
   * - oversize or malformed packet
     - Dropped whole and counted, and its beats are accepted.
     - ``test=oversize``: ``DROP_OVERSIZE`` and ``DROP_MALFORMED`` read back, scoreboard.
   * - two turns of one carrier on one slice
     - Sent in grant order.
     - ``test=carrier_order``: two flows of slice 0 on carrier 0, scoreboard. Grant order is not visible at the
       ports, so only whole packets and flow order are checked.
   * - APB access to a core register during core reset or initialisation
     - ``ID`` and ``STATUS`` answer. Other registers hold ``pready`` low until initialisation has ended. An access
       in progress at the reset completes after initialisation and may be carried out twice. An access whose
       ``pready`` is already high at the assertion completes with the answer from before the reset.
     - ``test=reset_core``: ``rst_n`` in each of the first 31 ``clk`` cycles of a read and of a write of
       ``TURN_BUDGET[3]`` and of ``FLOW_LIMIT`` of slice 3. A read must return the reset value, and a write must
       read back after initialisation. In every run the testbench fails a core register access that completes
       from the assertion of ``rst_n`` until ``in_tready`` first rises, other than one whose ``pready`` was already
       high at the assertion.
   * - ``presetn`` during an APB access
     - The access is abandoned. A core write that it had started may still take effect, and no other register
       changes. The next access completes.
     - ``test=reset_apb``: ``presetn`` in each ``pclk`` cycle of a core write and of a core read of
       ``CLASS_QUANTUM``, and then of a read and a write of ``FLOW_LIMIT`` of every slice, of ``TURN_BUDGET[0]``
       and of ``FLOW_QUANTUM``. The written register must hold the old or the new value, and the next access must
       complete within 600 ``pclk`` cycles. Decoding an address that a reset clears bit by bit is a hazard of
       silicon that simulation cannot show, and is held off by design (OLOT-TM specification, Clocks, resets and
       modes).
