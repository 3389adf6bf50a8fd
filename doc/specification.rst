OLOT-TM specification
=====================

OLOT-TM is the per-flow packet buffer and traffic manager of a packet-microwave backhaul modem. It stores packets
from the MAC and classifier in 32-byte segments, one linked list per flow, and sends them to the radio framer on four
carriers under a three-level deficit round robin. It runs at 115 MHz in IHP SG13G2 and is built as one hardened
partition, the queue-manager slice ``qm_slice``, placed four times, and the top level ``olot_tm``. What is seen at the
ports and registers is specified in the OLOT-TM interface manual, whose terms (segment, beat, flow, turn) are used
here.

Design and data flow
--------------------

Packets arrive on a 128-bit AXI4-Stream with the flow ID in TUSER. The ingress segmenter cuts each packet into
segments of 32 bytes, each sent as two beats (the last segment as one or two), and steers each segment to the slice
named by ``flow[9:8]``. It sends a segment only while it holds a credit for a word in the staging FIFO of that
slice.

A slice owns 256 flows and 256 segments of buffer (8 KB). It links each packet to its flow when the last segment has
been written, so a flow holds whole packets only. When a flow that was not listed gets a complete packet, the slice
sends an activation to the scheduler.

The scheduler keeps 32 class queues, one for each class (``flow[2:0]``) of each carrier (``flow[4:3]``). A class
queue therefore holds up to 32 flows spread over the four slices. The scheduler grants a turn to a flow with a byte
allowance and a segment budget, which it reserves from the credit of the carrier. The slice that stores the flow
sends the packets of the turn to the egress merge, and the merge passes them to the framer with ``eg_tdest`` naming
the carrier. The last word of each turn carries a turn end back through the merge to the scheduler. The framer
returns credit one segment at a time on ``eg_credit``.

Range deletes arrive on the discard port and go to the slice that owns the flow. Registers are reached over APB on
``pclk``, which is asynchronous to the core clock.

Each slice takes one enqueue and one dequeue every four cycles when both are busy. With traffic over at least two
slices the block moves one segment in and one out every two cycles, which is 14.7 Gb/s each way at 115 MHz.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - unit
     - level
     - function
     - memories
   * - ingress segmenter
     - top
     - forms segments from AXI beats and sends them to the slices against staging credit. Packets over 2,048 bytes
       or with a bad ``in_tkeep`` are ended with an abort marker.
     - none
   * - discard distributor
     - top
     - passes each range delete to the owning slice
     - none
   * - ``qm_slice`` (4)
     - partition
     - staging FIFO, enqueue, dequeue turns, range delete, free list, counters
     - 2 x 512x64 single-port, 256x16 two-port, 256x32 two-port
   * - scheduler
     - top
     - class lists, flow DRR, class DRR with token-bucket shapers, carrier credit, turn grants
     - 2 x 512x32 two-port
   * - egress merge
     - top
     - one input buffer per slice, turn order per carrier, ``seg_go``, interleave of carriers by segment, turn ends
       to the scheduler
     - none
   * - APB bridge and registers
     - top
     - APB3 slave on ``pclk``, request and acknowledge crossing to ``clk``, core register file
     - none

The meaning of the flow ID bits is fixed (OLOT-TM interface, Terms), and the classifier upstream assigns flow IDs to
match.

Slice operation
---------------

Slots
~~~~~

The two 512x64 data SRAMs are used together as one 128-bit memory. Segment s occupies words 2s and 2s+1 of both, so
a segment is written or read in two cycles. Enqueue and dequeue share the data SRAMs in two-cycle slots. Enqueue
takes a slot whenever its staging FIFO holds a complete segment, and dequeue takes the slots that enqueue leaves.
With this priority one slice can absorb the full line rate, so a long packet to a slice that is also serving turns
does not fall to half rate.

The priority is bounded, because a slice receiving at line rate would otherwise never dequeue. The slice keeps a
lead count, which rises by one for each slot that enqueue takes while dequeue waits and falls by one, down to 0, for
each slot that dequeue takes. Enqueue wins a contested slot while the lead is under 64, and dequeue wins it
otherwise. The limit of 64 slots is one packet of 2,048 bytes, so a maximum packet still enters at line rate when
the lead starts from 0. Under lasting contention the lead stays at 63 or 64 and the slots alternate, which gives
each side one slot in two, as requirement 2 asks (one enqueue and one dequeue every four cycles). ``in_tready``
falls once the staging FIFO is full.

The rate under contention is judged over a window that runs from one segment accepted at ingress to the one N
segments later, once the lead has been reached. The port sees the lead late, because the segments still in the
staging FIFO when a packet ends at the port take their slots after it. While the slots alternate, the enqueue slots
are four cycles apart, and the segmenter accepts a segment for each staging word that an enqueue slot frees, one
credit loop later, so the N segments take 4N cycles. The same window holds N dequeue slots. Two edge terms are
allowed on each side, because the edges of the window fall on port transfers rather than on slot boundaries:

* Slot phase. A slot pair of 4 cycles can straddle each edge, and with the lead at 63 or 64 at both edges the
  window can hold one enqueue slot more than dequeue slots or one fewer.
* Buffers between the slots and the ports. The staging FIFO on ingress and the merge input buffer on egress hold
  the same number of words while the rate is steady, but either can hold one segment more at one edge than at the
  other, which shifts the count by one segment, or 4 cycles.

A window of N segments in must therefore take at most 4N + 8 cycles, and a window of T cycles must send at least
(T - 8) / 4 segments. The bench run ``test=line_rate`` checks both over 256 segments, four maximum packets that
follow two packets of lead, on slices 0 and 3, and measures 4.000 cycles a segment each way at seed 1.

A window that starts at an arbitrary point of the traffic finds the lead anywhere from 0 to 64, so enqueue can take
up to 64 contested slots more than dequeue within it, 32 segments of each side. Such a window of T cycles sends at
least (T - 8) / 4 - 32 segments while dequeue has a word for every slot. The same run checks this in fixed windows
of 2,500 cycles, in which each slice in turn receives maximum packets while it serves backlogged turns on all four
carriers. Ingress is not held to 4 cycles a segment there, because the bench holds packets back while a slice is
nearly full, so ingress does not offer a beat in every cycle.

Staging FIFO
~~~~~~~~~~~~

A staging word holds one whole segment, with its flow, byte count and packet marks, or one abort marker. Each credit
covers one word. The depth is ``SEG_FIFO_WORDS``, accepted from 4 to 12 and set to 4, which brings the placed
partition nearest 14,000 cells (Size).

The credit loop runs from the output register of the segmenter through the input register of the slice into the
FIFO, and from the slot grant that takes the word through the ``enq_credit`` register of the slice and an input
register at the top back to the credit count in the segmenter, which counts the credit in the cycle it arrives. It
takes 6 cycles, measured in the bench. At line rate one beat arrives each cycle, so the words in use must cover six
beats of the loop. Four words hold eight beats and cover this with two to spare. The peak rate is therefore the same
at any depth from 4 to 12, and the depth is chosen for area only.

Free list
~~~~~~~~~

The free segments of a slice are chained through the next pointers of its 256x16 table. After reset the slice chains
all 256 segments and clears its 256 flow entries, which takes 256 cycles. Enqueue works from a prefetched free
pointer, so a segment does not wait for a free-list read. Segments freed by dequeue and by dropped packets go back on
the list, and range delete splices a whole freed chain onto it in one step. A turn returns the segments that it has
read as one chain at its turn end, so a slice holds the segments of the turns it serves until they end.
``FREE_SEGMENTS`` holds the count.

Packet linking
~~~~~~~~~~~~~~

Enqueue writes each segment to the data SRAMs and chains it to the open packet through its 256x16 entry, which holds
the next pointer (8 bits), the byte count (6 bits) and the end mark. When the last segment of the packet has been
written, the packet is linked to its flow in one step. The flow entry in the 256x32 table gets the new tail, the new
head if the flow was empty, and the new count. A packet that is still arriving is therefore not part of its flow and
can be neither dequeued nor deleted. The segmenter does not interleave packets, so a slice has at most one open
packet.

Drops
~~~~~

The open packet is dropped, and its chain returned to the free list, when the free list runs out during the packet,
when linking it would take the flow over ``FLOW_LIMIT`` segments, or when the segmenter sends an abort marker for an
oversize or malformed packet. A dropped packet leaves nothing on egress. The counters that record drops are listed
in OLOT-TM interface, Registers.

Listed bit
~~~~~~~~~~

Each flow entry has a listed bit. It is set, and one activation is sent, when a packet is linked to a flow whose bit
is clear. Only a turn end with ``seg_end_empty`` clears it, and only when no packet was linked to the flow during the
turn. Otherwise the bit stays set and the turn end sends an activation. A flow is therefore in the lists of the
scheduler, or in a turn, while its bit is set and only then, and it cannot be appended to a class queue twice.

Turns
~~~~~

A grant carries the flow, its carrier, a byte allowance and a segment budget. A slice holds up to two turns for each
carrier and serves them in grant order. It sends words of its oldest turn for carrier c only while ``seg_go[c]`` is
high, and it serves the current turns of different carriers by segment in rotation.

The slice starts a packet only while the allowance is positive and the remaining budget covers a maximum packet (64
segments), and it then sends the packet whole. The allowance falls by the length of each packet in bytes, so it can
end negative, and the shortfall is carried into the next turn as deficit. Each dequeue reads the 256x16 entry of the
segment together with its data. The next pointer is back in a register two cycles later, in time for the next slot,
so back-to-back segments of one flow need no extra cycle.

A turn ends empty (``seg_end_empty``) when it has sent every packet that was linked to the flow before the turn's
flow table read, even if packets were linked during the turn. Those packets are activated again at the turn end, and
the scheduler clears the flow's remaining deficit and lists it at the tail of its class queue. A turn also ends when
the allowance is no longer positive, or when the remaining budget cannot cover a maximum packet while the allowance
is still positive and one of those packets is left (``seg_end_budget``). An empty end takes precedence, so the two flags are never set
together. The turn end travels on the last word of the turn. A turn that sends nothing ends with a
data-less word (``seg_keep`` 0), which is sent only once ``seg_go`` marks the turn current.

The slice sends a word to the merge only while it holds a credit for its merge input buffer. The count starts at
``MERGE_WORDS`` after reset, and each ``seg_credit`` pulse returns one.

Range delete
~~~~~~~~~~~~

A range delete removes the oldest N segments of a flow, extended to the end of the packet in which the Nth segment
lies, so the flow still starts with a whole packet. A packet of which any segment has been read for egress is not
deleted, and a delete of a flow in a turn starts at the packet after the one in service. Once a turn has read a
segment it keeps a packet in service until its turn end, so a delete of its flow waits for that end. The freed chain
is spliced onto the free list. A delete leaves the listed bit alone, so an emptied flow stays in its class queue
until a turn finds it empty. The slice takes one delete at a time, and a delete and a turn on the same flow are
served in the order in which they reach the flow table.

Scheduler and merge
-------------------

Class lists
~~~~~~~~~~~

Each class queue is a linked list of flows with a head and a tail register. The link of each flow is kept in the
scheduler's flow memory beside its deficit and quantum. The memory is two 512x32 macros, one for flows 0 to 511 and
one for flows 512 to 1023, and the fields are written by bit mask. An activation appends the flow to the tail of its
class queue.

An activation can arrive while its flow is in a turn. The slice clears the listed bit when it ends a turn empty, and
the turn end then waits for ``seg_go`` and passes the merge, so an activation sent after it can reach the scheduler
first. Such an activation is held, and the turn end lists the flow again.

Flow DRR
~~~~~~~~

The flow at the head of a class queue is granted a turn with an allowance of its deficit plus its quantum
(``FLOW_QUANTUM``, in 16-byte units). A flow whose deficit plus quantum is not positive is moved to the tail with the
quantum added, without a grant, so it costs no round trip to a slice. At a turn end with ``seg_end_empty`` the flow
is removed and its deficit cleared. After any other turn end the flow moves to the tail with the remaining deficit.

A visit of a flow runs from its grant with the quantum to the turn end that does not keep it at the head, and it
can take several budget-ended turns. While one visit is open, the carrier's second turn can open a visit of the next
flow of the class. If the later visit closes first, its flow is appended only behind the earlier one when that
closes, so flows come round in the order their visits began and a flow whose visit takes several turns of a smaller
budget still gets one quantum a round.

The quantum ratio holds only between flows that stay backlogged, which means that none of them ends a turn empty
over the interval. A flow stays backlogged only while it holds, at each turn start, what that turn can send, so a
flow fed at about its service rate ends turns empty and loses part of its quantum. Each round then gives every such flow its quantum. A turn that is not ended by its budget stops
at the first packet boundary at which the allowance is no longer positive, so it leaves a deficit between zero and
minus one largest packet. Over an interval of n rounds a backlogged flow therefore sends n times its quantum to
within one quantum and one largest packet. A flow that ends a turn empty is removed and its unused allowance
cleared. It has no claim on the rounds in which it was not listed, and the other flows of its class take them.

Budget-ended turns
~~~~~~~~~~~~~~~~~~

A turn that ends on its budget with the allowance still positive is flagged by ``seg_end_budget``. The flow stays at
the head of its class queue, and its next grant gets the remaining deficit alone, with no quantum added. Adding a
quantum at each such turn would let the deficit of a backlogged flow grow without limit.

Quanta below one packet
~~~~~~~~~~~~~~~~~~~~~~~

A quantum below the packet length is served at the rate at which the scheduler visits flows, not at line rate. A
backlogged flow with a quantum of Q bytes that sends packets of P bytes, where Q divides P, is granted one packet in
every P/Q visits and skipped in the others. Every visit is a candidate that takes an operation of the scheduler, and
every visit ends with an append that returns the flow to the tail of its class queue, at once after a skip and
after the turn end after a grant. A packet therefore costs 2P/Q + 1 operations: P/Q candidates, P/Q - 1 appends
after skips, the turn end and its append. The scheduler issues one operation a cycle, and a grant candidate of a
carrier is not issued while another of that carrier is in the three-stage pipeline, so a carrier takes at most one
candidate every four cycles.

These counts set the best rate. With 64-byte packets of two segments and a quantum of 16 bytes a packet costs nine
operations, so two carriers send at most one segment every 4.5 cycles, and one carrier alone at most one every 8
cycles, since its four candidates take 16 cycles.

The rate promised is that of visits that run one after the other in each carrier. A skip then holds the carrier for
the pass of its candidate and the pass of its append, 8 cycles. A grant holds it for the pass of its candidate (4
cycles), the round trip from the grant through its turn end to the next grant (at most 11 cycles, Outstanding turns)
and the pass of the append (4 cycles), 19 cycles in all. With 64-byte packets and a quantum of 16 bytes a carrier
thus waits at most 3 x 8 + 19 = 43 cycles on its own passes and turn for each packet. The scheduler leaves a cycle
unused only while every carrier with traffic waits in this way, so an interval takes at most as many cycles as the
operations issued in it and the waits of the carrier that sent fewer packets. Two carriers that send p and q
packets, with p not over q, therefore take at most 9 (p + q) + 43 p cycles for 2 (p + q) segments, which is at most
4.5 + 43 / 4 = 15.25 cycles a segment. At this pace the turns of a carrier do not overlap, so with ``CREDIT_LIMIT``
and ``TURN_BUDGET`` at their reset values the free credit covers ``TURN_BUDGET`` at every visit. A turn granted
while the one before it is still outstanding can hold the candidates of the carrier until the segments of the
earlier turn have returned from the framer, but such a turn has been granted ahead of the chain by more than that
wait when the framer returns credit within 12 cycles.

These rates assume a class quantum of at least the packet length. With a class quantum below the packet length
as well, the rate is not specified.

The bench run ``test=small_packets`` checks the egress of this case against 15.25 cycles a segment. It measures
6.719 cycles a segment at seed 1 (top-release-1.2), between that bound and the best rate of 4.5.

Class DRR and shapers
~~~~~~~~~~~~~~~~~~~~~

Within a carrier the eight classes are served by deficit round robin with ``CLASS_QUANTUM``. A class whose
``SHAPER_RATE`` is not 0 is served only while its token bucket is not negative. The bucket gains ``SHAPER_RATE``
bytes every 64 cycles up to ``SHAPER_BURST`` and is charged the bytes of each turn end. The charge comes after the
turn, so a bucket can fall below zero by up to one turn. A class with no listed flow at the end of a round loses its
deficit, and gets its quantum when a flow of it is listed again.

The shaper is a ceiling and promises no minimum rate. Over any interval of t cycles a shaped class sends at most
``SHAPER_BURST`` plus ``SHAPER_RATE`` for each of the t/64 refills and one more, plus two turns, one that overdraws
the bucket and one still under way at the end of the interval. Below that ceiling the class gets what the class DRR
gives it while it holds packets. The round robin between classes gives each class with a positive deficit one flow
turn each time the carrier's class pointer reaches it. The pointer moves on from a class that can be served when a
grant candidate of that class is issued. A candidate is issued only while the free credit covers a maximum packet
together with any reservation still on its way, so it is not dropped later for short credit and the class keeps its
turn.

Carrier credit
~~~~~~~~~~~~~~

Credit is counted in segments for each carrier and starts at ``CREDIT_LIMIT``, a register that holds the framer's
buffer for the carrier (256 segments at reset). The starting value does not depend on the framer, which restarts
with the block because the two share ``rst_n``. The framer pulses ``eg_credit`` only for segments that it received
since the reset and has since freed, and the count is held at ``CREDIT_LIMIT`` at most.

A carrier gets a grant only while its free credit covers a maximum packet (64 segments). The grant's segment budget
is ``TURN_BUDGET``, or the free credit where that is less, and it is reserved at the grant. The part not used
returns with the turn end. The reservation reaches the free credit three cycles after the grant, and a grant
candidate issued in the meantime must find a maximum packet of credit beyond the reservation on its way. A carrier
has at most one grant candidate in the scheduler's three-stage pipeline, so the next candidate reaches its grant
four cycles after the last one at the earliest, when the free credit already holds that reservation. The budget is
therefore taken from the free credit as it stands at the grant, never more than that credit, and never less than 64
segments. Because a turn holds its credit before it starts and starts a packet only while its remaining budget
covers a maximum packet, no segment waits for credit in the slice or the merge.

While ``CREDIT_LIMIT`` is not lowered, the reservations of a carrier's outstanding turns therefore never exceed
the credit left beside the segments sent and not yet returned by the framer. With the reset values, the first of
two turns reserves 128 segments and the second takes what remains, at least 64, so a carrier keeps two turns
outstanding while up to 64 segments are sent and not yet returned. A
grant that takes less than ``TURN_BUDGET`` ends on its budget sooner, and the flow keeps its deficit for its next
turn (Budget-ended turns). A rule that waited for the whole ``TURN_BUDGET`` would hold the second turn until the
framer had returned every segment, which with 64-byte packets left the carrier without a second turn in half of
its cycles.

A write of ``CREDIT_LIMIT`` adds the difference to the free credit in the cycle of the write, so a lower limit can
leave the free credit negative, and ``CREDIT_FREE`` then reads 0. The carrier gets no grant until the framer's
returns bring the free credit back to a maximum packet, which never happens with ``CREDIT_LIMIT`` under 64. A grant
in the cycle of the write or before it keeps its reservation. After a write that lowers the limit from L1 to L2, the
segments sent and not yet returned therefore stay at most L1, and they fall to L2 at most once ``CREDIT_FREE`` has
read ``CREDIT_LIMIT`` with the carrier idle, so a framer whose buffer shrinks must keep L1 until then.

Outstanding turns
~~~~~~~~~~~~~~~~~

A carrier has at most two turns outstanding, on different flows. With one turn per carrier, the round trip from a
grant to its turn end and on to the next grant is 9 to 11 cycles, which with 64-byte packets would hold two carriers
to under half the egress rate. The second turn is granted during the first, so the part of the round trip spent in the
scheduler is hidden.

Two turns do not hide the whole round trip of short turns. A turn holds its place from its grant through the 8
cycles to its first beat, its beats and the return of its turn end to the scheduler, about 19 cycles for a turn of
one 64-byte packet. Two carriers with two such turns each then move about 0.42 segment a cycle, against the 0.5 of
requirement 2, which the bench measures as the packet rate (run record "Packet rate"). Covering that round trip
needs a third outstanding turn for each carrier, with budgets that leave credit for it, which the design does not
have.

Turn order
~~~~~~~~~~

The merge keeps the outstanding turns of each carrier in grant order and raises ``seg_go[c]`` only towards the slice
that holds the oldest. A word with data goes to egress, and the carriers interleave by segment with the two beats of
a segment in consecutive cycles. When the last word of the oldest turn has passed, the merge moves to the next turn
of that carrier and returns the turn end to the scheduler. The packets of each carrier therefore leave whole and
in order.

The next turn of a carrier starts only when its current turn has ended at the merge. The input buffers of the merge are
shared by the carriers of a slice and drain in order, and a next turn that sent early could deadlock two slices.
Slice A's buffer head would hold a segment of carrier X's next turn, waiting for X's current turn on slice B, while
slice B's buffer head holds a segment of carrier Y's next turn, waiting for Y's current turn on slice A. A buffer for
each slice and carrier, deep enough to hide the handover, would cost about 9,500 flip-flops. One carrier alone is
therefore limited by the handover gap, from the end of a turn at the merge through ``seg_go`` to the first word of
the next. That rate is open and is measured by the bench run ``test=one_carrier``. With turns of two or more carriers
active, the other carriers fill the gaps of each.

Empty turns
~~~~~~~~~~~

A turn granted to a flow with no complete packet ends with the data-less turn-end word. The slice sends it only once
``seg_go`` marks the turn current, and the merge advances the turn order on it without an egress beat. The turn
order of the carrier therefore moves on even when a turn sends nothing.

Model checking
~~~~~~~~~~~~~~

The message protocol between the top and the slices (grants, ``seg_go``, turn-end words, activations and credits)
and the slice pipeline with its tables and forwarding are checked in Murphi by ``make model``, for ownership, data,
order and deadlock. The message model runs with two slices, one or two carriers and three flows, and the pipeline
model with four segments and two flows. The message model leaves out class DRR, shapers, drops, register writes and
resets. The pipeline model leaves out drops and aborts, ``FLOW_LIMIT``, the lead count, byte counts, ``seg_go`` and
merge credit, and serves one turn at a time.

The models settled these points, which hold for the RTL too:

* ``seg_go`` is safe as a level only because its path from the merge to a slice is shorter than the path from a
  turn end through the scheduler to a new grant at that slice. With that order broken, a slice sends a word of a
  turn that is not yet current (counterexample C2). The merge asserts the order.
* A slice decides whether a turn goes on as the last word of a packet is read. From then on the next packet is in
  service, so a delete cannot take it. A delete and a turn on one flow are served one after the other. The RTL
  holds a waiting delete from the first segment read of a turn to its turn end (design review row F1, partition
  bench run ``test=delete_race``).
* A flow in a turn stays in its class queue, as its head or as the flow after the head. A carrier's second turn
  goes to the flow after the head, and a flow whose turn ended on its budget keeps its place.
* A held activation lists the flow again at the tail with a deficit of 0.
* The data-less turn-end word takes a merge credit like a data word.
* The free list takes freed chains at its tail. The model keeps one segment in reserve that is never allocated,
  while the RTL allocates all 256, so ``FREE_SEGMENTS`` can reach 0 (partition bench run ``test=drops``).
* The slice's ports to its tables are served in the order enqueue, dequeue, delete.

With forwarding switched off, each model finds the fault that the review predicted: a stale prefetched list link
loses a flow (C1, review finding R4), a turn's stale flow-table copy loses a packet (C3, R6), a delete's stale link
copy loses a packet linked behind the tail (C4), and a stale next-free pointer breaks allocation (C5). The design
review table names the bench run that repeats each counterexample.

Memories
--------

Each macro sits behind a wrapper module. The BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to
1 as the macro datasheet requires. Read data is registered at the macro with no logic in front of the register. The
access times below are read from the slow-corner Liberty of the kit (1.08 V, 125 C).

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 14 10 10 24

   * - wrapper
     - macro
     - count
     - outline (um)
     - access (ns)
     - left of 8.695 ns
     - contents
   * - ``sram_sp_512x64``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 per slice
     - 784.48 x 191.34
     - 6.45
     - 2.25
     - segment data, low and high 64 bits
   * - ``sram_tp_256x16``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 1 per slice
     - 419.95 x 136.97
     - 5.1
     - 3.6
     - next pointer, bytes and end mark of each segment, which also chain the free list
   * - ``sram_tp_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 per slice
     - 702.83 x 136.97
     - 5.3
     - 3.4
     - head (8), tail (8), count (9) and listed bit of each flow
   * - ``sram_tp_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2 at the top
     - 685.49 x 219.77
     - 6.6
     - 2.1
     - deficit, quantum and class-list link of each flow

The two-port macros write on port A, read on port B and have no collision logic. A write is therefore forwarded
into each read of the same entry that has been issued and not yet used, over the whole window from the read to its
use, and into every register that holds a prefetched copy of the entry. The rule holds for the 256x16 and 256x32
tables of the slices and for the scheduler's flow memory. The single-port data SRAMs need no forwarding, because a
segment is read only after its packet has been linked, which follows its write.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - clock
     - func
     - shift
     - use
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - core. One tree serves the top and all four partitions.
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB bridge. Asynchronous to ``clk``.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. Clock uncertainty is 0.25 ns for setup and 0.05 ns for hold, on both clocks and in both modes. Timing is
signed off at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold also at the fast corner.

The APB bridge reaches the core registers through a request and acknowledge handshake. Request and acknowledge each
pass a two-stage synchroniser. The bridge loads the request's address and data only at the edge that raises the
request and leaves them out of its reset, and the core copies them into its own registers when it starts the access,
so neither reset can change what the core decodes. A ``presetn`` lasts at least four ``pclk`` cycles (80 ns), longer
than an abandoned request takes to fall through the core's synchroniser (three ``clk`` cycles, 26 ns), so the core
sees the request low before the bridge can raise the next one with new fields. The core's response registers are left out of the core reset,
and the core reset clears the bridge's acknowledge synchroniser at once, so the bridge never completes an access on
an acknowledge that a core reset has taken back.

Resets
~~~~~~

``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and released through a two-stage
synchroniser in its clock domain. The core reset reaches each partition through one register stage at the
partition boundary, so the four slices leave reset in the same cycle. In ``test_mode`` the synchronisers are
bypassed and the reset pins act directly, so that scan test controls the resets.

The minimum length of each reset is four cycles of its clock, with the clock running. For ``rst_n`` this counts
one cycle for each register stage that the reset passes on its way into a partition (the two synchroniser stages and
the boundary register) and one cycle of margin for the interface logic of the MAC and the framer, which shares
``rst_n``. ``presetn`` passes only the two synchroniser stages in front of the APB bridge, so the same four ``pclk``
cycles leave it two cycles of margin.

A reset of the core alone clears the slices, the scheduler, the merge, the segmenter and the core registers, and
all stored packets are lost. The APB bridge keeps running and holds core accesses until initialisation has ended. An
access that was in progress when ``rst_n`` was asserted completes after initialisation and may be carried out twice,
which is harmless because register writes are idempotent. Only an access whose ``pready`` is already high at the
assertion completes then, with the answer from before the reset. Configuration registers return to their reset
values and must be written again.

A reset of the APB domain alone clears the bridge. The core keeps running with its registers and traffic. An access
in progress is abandoned, and a core write that it had already started may still take effect.

The top's testbench checks these rules in the runs below, named by their ``+test`` plusarg. Every reset that these
runs apply after power-on lasts exactly four cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - rule
     - run
     - check
   * - ``rst_n`` alone in mid-traffic
     - ``test=reset_core``
     - Five resets: one cuts an ingress packet, two cut egress packets, and two cut a range delete while it walks
       its flow, with traffic, an APB access and, in four of them, random deletes in flight. The reference model
       drops what was stored and checks all traffic after the reset. ``ID`` and ``STATUS`` (0) are read during
       initialisation, a core access in progress completes only after it, and registers written before the
       reset read their reset values. Then ``rst_n`` is asserted in each of the first 31 ``clk`` cycles of a read
       and of a write of ``TURN_BUDGET[3]`` and of ``FLOW_LIMIT`` of slice 3, from the drive of the setup phase.
       Unless its ``pready`` was high at the assertion, the access must complete after initialisation, a read
       with the reset value and a write that then reads back.
   * - ``presetn`` alone in mid-traffic
     - ``test=reset_apb``
     - ``presetn`` falls in each ``pclk`` cycle of a core write and of a core read, at a random point of the
       cycle, while traffic and range deletes run. The reference model checks the traffic, the slice counters
       are read back at the end, and an abandoned write leaves the old or the new value. Then, without traffic,
       ``presetn`` falls in each ``pclk`` cycle of a read and of a write of ``FLOW_LIMIT`` of every slice, of
       ``TURN_BUDGET[0]`` and of ``FLOW_QUANTUM``, each followed by an access that must complete within 600
       ``pclk`` cycles, and the written register must hold the old or the new value.
   * - first transfer after ``rst_n``
     - ``test=reset_core``, ``test=reset_both``
     - An ingress beat and a range delete are offered from the release. ``in_tready`` and ``dis_ready`` must
       first be high at the same edge, with both transfers taken there. One ``eg_credit`` pulse a cycle is given
       from the release, and ``CREDIT_OVERFLOW`` must count every pulse from the cycle before the one in which
       ``in_tready`` and ``dis_ready`` are first high, and none from before it. ``STATUS`` must not read 1 before
       ``in_tready`` has risen.
   * - first transfer after ``presetn``
     - ``test=reset_apb``, ``test=reset_both``
     - A core access whose setup phase is sampled at the first ``pclk`` edge after the release, read back.
   * - minimum length from a random state
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
     - Each reset alone and both together, after random traffic. In ``test=reset_both`` every kind of
       configuration register but ``FLOW_LIMIT`` is first written with random values, and must then read its
       reset value.
   * - ports closed in reset
     - every run
     - The testbench fails a run in which ``in_tready``, ``dis_ready`` or ``eg_tvalid`` is high at a ``clk`` edge
       from the assertion of ``rst_n`` until 512 cycles after its release, ``pready`` is high during ``presetn``,
       or an access to a core register completes from the assertion of ``rst_n`` until the first edge with
       ``in_tready`` high, other than one whose ``pready`` was already high at the assertion. The power-on
       resets are judged from their second edge, because a simulation from random register values may see a
       synchronised reset already low and its flops reset only at the first edge.

The scheduler drops ``eg_credit`` at its input register until initialisation has ended, and counts it from the
cycle before the one in which ``in_tready`` and ``dis_ready`` are first high. A pulse in an earlier cycle is
ignored. A framer pulses only for segments received since the reset, so a legal framer has no pulse to lose
there. A slice's grant register (``deq_valid``) left without reset is not seen at the top's ports, because the
scheduler's grant is cleared by the same reset at the same time. The partition's own testbench fails on it in run ``test=reset``.

Initialisation
~~~~~~~~~~~~~~

After ``rst_n`` is released the block initialises its memories for 512 cycles. The slices write their free lists and
flow tables in 256 cycles, and the scheduler clears its flow memory in 512. Until initialisation has ended,
``in_tready`` and ``dis_ready`` are low, ``eg_tvalid`` is low, ``eg_credit`` is ignored and APB accesses to core
registers hold ``pready`` low. It ends in the cycle before ``in_tready`` and ``dis_ready`` are first high, which is
the first cycle in which ``eg_credit`` counts. When it ends each slice issues its ``SEG_FIFO_WORDS`` staging credits, and the first
beat can be accepted in the cycle after ``STATUS`` bit 0 becomes 1. The port behaviour is specified in OLOT-TM
interface, Resets and initialisation.

Timing plan
-----------

The scheduler grant reaches the first egress beat in 8 cycles when nothing contends, against the bound of 9. The
release run measured 8 cycles for every slice and carrier (top-release-1.2, grant-to-egress latency check).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - register
     - place
   * - 0
     - grant
     - scheduler, centre column
   * - 1
     - slice input register
     - partition, about 3 mm away
   * - 2
     - flow table read issued for the head pointer
     - partition
   * - 3
     - head pointer registered, data and link reads issued
     - partition
   * - 5
     - first beat registered at the data SRAM
     - partition
   * - 6
     - slice output register
     - partition
   * - 7
     - merge input buffer
     - centre column
   * - 8
     - egress output register, beat on ``eg_tdata``
     - centre column

The spare cycle is kept as margin, and the wires between the top and a slice carry no extra register stage in either
direction, which their delay allows. A repeated wire costs about 0.4 ns/mm on Metal3 and 0.22 ns/mm on Metal5 at the
slow corner, so the 3 mm run to the farthest slice takes about 1.2 ns on Metal3 and 0.7 ns on Metal5.

Every partition port is registered next to its pin, so one constraint set serves all four instances. The starting
budget gives 60% of the clock period, 5.22 ns, to the path outside the partition on inputs and on outputs, and
3.48 ns inside. The outside share holds the 3 mm wire with the top register and the clock uncertainty. After the
first flat timing with extracted parasitics across both levels, the budgets are set once more and then kept. In
``shift`` each port has 10 ns outside, of the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - partition ports
     - outside at start
     - outside after rebudget
     - worst instance, flat slack
   * - north inputs (``enq_*``, ``del_*``, ``csr_*``)
     - 5.22 ns
     - 6.80, 7.00 and 6.00 ns
     - 0.340 ns (``enq_bytes[5]``)
   * - north outputs (``enq_credit``, ``del_ready``, ``csr_rvalid``, ``csr_rdata``)
     - 5.22 ns
     - 4.30, 5.10 and 4.90 ns
     - 4.017 ns (``csr_rdata[1]``)
   * - south inputs (``deq_*``, ``seg_go``, ``seg_credit``)
     - 5.22 ns
     - 6.65 ns
     - 1.686 ns (``deq_budget[3]``)
   * - south outputs (``seg_*``, ``evt_*``)
     - 5.22 ns
     - 6.65 and 5.30 ns
     - 0.566 ns (``seg_valid``)

The budgets after rebudget were derived from the flat timing of run top-eco-a and applied once, for the staging,
range delete and register bus ports in that order on the north edge, and for the merge and activation ports on the
south edge (Partition port budgets from flat timing). The flat slack is that of the worst instance, ``u_slice3``,
in mode func at the slow corner in the release run (top-release-1.2, ``make flat-rebudget``).

The flow, synthesis included, reads the constraints without a sign-off mode. It times the functional clocks with
``scan_en`` free, so that the shift paths are timed too and get their hold repair, and with ``test_mode`` held at 0.
``test_mode`` only selects the reset bypasses, which both sign-off modes hold static, so timing its paths at the
functional period would repair paths that no mode checks. In release 1.0 the flow left it free, and the routed top
showed -1.343 ns before its ECO stage on paths from ``test_mode`` to the partitions' ``rst_n`` pins (run record
"Release 1.0"). In release 1.2 the ECO stage's timing repair started from -0.051 ns and ended at +0.113 ns
(top-release-1.2).

Floorplan
---------

The block is a strip between the MAC to the north and the framer to the south. Its height is set from its die-area
goal so that it is about 4.5:1, which gives 1,542.24 um (Strip height). Slices 0 and 1 lie west of a top-level
centre column, and slices 2 and 3 east of it, so the farthest slice is about half the strip from the scheduler.
Channels between neighbouring partitions are at most 40 um.

Over a partition the top has only TopMetal1, which runs north and south, so the top routes east and west in two
bands. The north band, 162.54 um high, carries the segment bus, the deletes and the register bus to the north
edge of each slice, and the APB bus from the west edge. The south band, 170.10 um high, carries the segment
streams, the turn grants and the activations between the south edges of the slices and the centre column, and the
clock trunk. Each band is sized from its net count so that Metal3 and Metal5 are at most 70% used (Derived sizes and
margins). The partition is 1,194.48 um high, between the bands.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - contents
   * - centre column
     - segmenter and discard logic at the north pins, the two scheduler SRAMs facing each other across the scheduler
       logic, egress merge at the south pins
   * - partition
     - 512x64 (R0) over a data channel and 512x64 (MX) under it, all at the west edge. Under them the 256x32 (R0) at
       the west edge, and in the next row the 256x16 (R0) at the east edge among the turn engines, both facing the
       south logic. Staging FIFO and enqueue north of the SRAMs, turn engines and output registers south of them.
       A vertical corridor of at least 170 um beside each SRAM row.

Macros are placed in R0 or MX only. Metal1 to Metal4 are blocked over the SRAMs, so the corridors carry the nets
that cross a partition from north to south.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - top level
     - partition
   * - north
     - ingress, discard
     - ``enq_*``, ``del_*``, ``csr_*``
   * - south
     - egress, ``eg_credit``
     - ``deq_*``, ``seg_*``, ``evt_*``, clock, reset, scan
   * - west
     - APB, clocks, resets, scan
     - none

A partition routes on Metal1 to Metal5. Its power grid is on Metal5 and TopMetal1, with Metal5 straps crossing the
supply pins of the SRAMs, and its supply pins are on TopMetal1. The top routes up to TopMetal1 and owns TopMetal2
for power, which is joined to the TopMetal1 pins of the partitions by a macro grid. Top IR drop is judged with feeds
at both ends of every TopMetal2 strap. Because the drops of the two levels add, the static IR-drop limit of 3% per
rail is shared as 1.5% in the partition and 1.5% at the top.

Clock gating and scan
---------------------

Registers that load under a common enable are clocked through ``sg13g2_slgcp_1``, behind the clock-gate wrapper,
with its test enable on ``scan_en`` so that the gates are open during shift.

Scan flops replace all flops after the floorplan, and the chains are stitched by location after the first global
placement. Each partition has four chains on ``clk``. The top has five chains, on ``scan_in[4:0]`` and
``scan_out[4:0]`` at its west edge. The top's RTL connects the partitions into chains 0 to 3: top chain i enters at
``scan_in[i]`` and passes through chain i of slices 0, 1, 2 and 3 in that order. The layout adds the top's own
``clk`` flops only between slice 3 and ``scan_out[i]``, so it rewires no partition pin and equivalence compares every
partition input with the RTL. Chain 4 holds the ``pclk`` flops alone, so no chain crosses between the clocks. No chain
ends on the first stage of a synchroniser, so that stage drives no scan output and keeps its short path to the
second stage. The scan shift simulation of the routed layouts in the release run (``make scan-shift-slice
scan-shift-top``, runs slice-release-1.2 and top-release-1.2) measures 852 flops in each partition chain, and 6,248, 6,248,
6,248, 6,249 and 141 in top chains 0 to 4.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 15 20 10 20 35

   * - level
     - cells (estimate)
     - SRAMs
     - macro area
     - sizing
   * - ``qm_slice``
     - about 14,000
     - 4
     - 0.454 mm²
     - ``SEG_FIFO_WORDS``
   * - ``olot_tm`` top logic
     - about 14,000
     - 2
     - 0.301 mm²
     - none
   * - whole block
     - about 70,000
     - 18
     - 2.117 mm²
     -

Area scales mainly with the staging FIFO of each slice. ``SEG_FIFO_WORDS`` was 8 at the first synthesis and was
then set within 4 to 12 so that the partition comes nearest its estimate of 14,000 placed cells. The peak rate does
not change across that range (Staging FIFO).

The measured figures below come from the runs named, which the run table lists (slice-w4-place, slice-w8-place,
top-w4-place). The top's own logic is 2.6 times its estimate, mostly the merge's 32 input words and the scheduler's
per-queue state, so its centre column is about twice as wide as planned.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - figure
     - run
     - value
   * - ``qm_slice`` synthesized cells at 4, 8 and 12 words
     - first synthesis
     - 11,076, 13,215 and 15,248
   * - ``SEG_FIFO_WORDS`` chosen
     - placements at 4, 8 and 12 words
     - 4 (14,897 placed cells)
   * - ``olot_tm`` synthesized cells without the partitions
     - first synthesis of the top
     - about 35,900
   * - ``qm_slice`` core at 51% placed utilisation
     - slice-w4-place
     - 1,458 x 1,036 um
   * - centre column and strip
     - top-w4-place
     - 1,492 um column, core 7,502 x 1,383 um, about 5.4:1
   * - use of Metal3 and Metal5 in the bands at the centre column
     - top-aspect-a, routed (``make band-use``)
     - at most 50.4% north and 60.7% south

Derived sizes and margins
-------------------------

Strip height
~~~~~~~~~~~~

The partition and strip outlines that 52% partition utilisation gives from the areas measured at RTL freeze are the
die-area goals: at most 1,560,000 um² for ``qm_slice`` and 10,720,000 um² for ``olot_tm`` (Die-area goals). A strip
of area A at 4.5:1 is (A / 4.5)^1/2 high, so the goal of the top gives 1,543.4 um. Whole rows of 3.78 um within
that height and the 7.56 um core insets make the strip 1,542.24 um high, with a core of 404 rows (1,527.12 um).

Routing bands
~~~~~~~~~~~~~

Metal3 and Metal5 both run east and west at a pitch of 0.42 um, so a band offers 4.76 tracks per um of height, or
3.33 nets per um at 70% use. The count is taken where a band is fullest, at the edge of the centre column, which all
nets of the two slices on that side cross. Each slice's branch of a shared bus counts as a net of its own, because
repair gives every branch its own buffered net. The floorplan script counts the nets from the partition's pins and
the top's west pins.

.. list-table::
   :header-rows: 1
   :widths: 15 35 10 15 25

   * - band
     - nets at the column edge
     - nets
     - needed at 70%
     - height, planned use
   * - north
     - north pins of two slices, APB and ``pclk``
     - 499
     - 149.7 um
     - 162.54 um, 64.5%
   * - south
     - south pins of two slices, clock, reset and scan
     - 524
     - 157.2 um
     - 170.10 um, 64.7%

The bands need 306.9 um together, and the partition leaves them 332.64 um of the core, shared in proportion to
their needs in whole rows. The margin of about 8% is kept for the repeaters that repair places in the bands.

Partition height and width
~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip's core of 1,527.12 um less the bands' need leaves at most 1,220 um for the partition. The partition is
set at 1,195 um, which gives 312 rows, a core 1,179.36 um high and an outline 1,194.48 um high with the 7.56 um
core insets. Its width W follows from synthesis at 52% utilisation, counted as standard cells plus macros over the
core. With the core height H, the standard-cell area A after scan replacement and a growth of 1.15 to the routed
layout, W = (A x 1.15 + 0.454 mm²) / (0.52 x H). The synthesis of run slice-aspect-c gives A = 287,746 um², so the
core is 1,280.16 um wide on the 0.48 um site, and the outline is 1,295.52 x 1,194.48 um (1,547,473 um²).

The SRAMs stand in one column at the west edge. From the north, the core holds 150 um of north logic, the two data
SRAMs (191.34 um each) across a data channel of 110 um, two halos of 10 um, the flow table SRAM (136.97 um), a row
gap of 45.36 um and the link SRAM (136.97 um), which leaves 197.40 um of south logic. The widest SRAM (784.48 um)
leaves a corridor of 495.68 um to its east, and the link SRAM at the east edge leaves 860.16 um to its west, both
over the least corridor of 170 um. The corridors are judged row by row: a straight north-south path through all
three SRAM rows is only about 76 um wide, so nets jog beside the flow-table SRAM.

Centre column and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre column holds the scheduler SRAMs (0.301 mm²) and the top's own cells at 60% utilisation after a growth of
1.15, where the ratio counts the cells alone over the column's area less the SRAMs. Counted as the partition counts
it, with the SRAMs in both terms, the column is about 65% full. With 993,671 um² of top cells after scan replacement (run top-aspect-a) over the core height of 1,527.12 um,
it is 1,444.80 um wide on the site grid. The channel between the two partitions on each side is 40 um, which the
site grid places at 39.84 um, and each end of the strip keeps a margin of 20 um. The outline script sizes the column
from each synthesis, and the release 1.2 layout has a column of 1,462.56 um (top-release-1.2).

Strip width
~~~~~~~~~~~

The strip's core is C + 4 W + 2 x 40 um + 2 x 20 um with the column width C and the partition width W, so
1,444.80 + 4 x 1,295.52 + 80 + 40 = 6,746.88 um, and the strip is 6,762.24 x 1,542.24 um (10,428,997 um²) with its
7.68 um insets. That is 4.38:1. The strip is narrower than 4.5:1 at the height of its goal because it fills 97%
of the goal area, and the two outlines stay within both die-area goals. The release 1.2 strip is 6,780.00 x
1,542.24 um (10,456,387 um², 4.40:1, top-release-1.2).

Die-area goals
~~~~~~~~~~~~~~

The RTL is frozen at commit 1d1e1b8. The partition routed on it with the applied port budgets (run route-e) has
336,932 um² of standard cells and 453,992 um² of SRAMs, which at exactly 52% need a core of 1,521,008 um². The
partition of 1,050.84 um height then measured 1,484.16 x 1,050.84 um (1,559,635 um²), and the strip of that run,
widened to those partitions, 7,662.24 x 1,398.60 um (10,716,237 um²). These two areas, rounded up, are the
die-area goals.

Merge input buffer
~~~~~~~~~~~~~~~~~~

The credit loop between a slice and the merge runs through the output register of the slice, the merge input buffer,
the read of that buffer with its ``seg_credit`` register, the ``seg_credit`` input register of the slice and the
credit count in the slice, which counts the credit in the cycle it arrives. It takes 8 cycles, measured in the
bench. A slice with all slots on dequeue sends one beat a cycle, so the loop holds eight beats. ``MERGE_WORDS`` is 8
beats for each slice, which covers the loop with no beat to spare. Sixteen words gave no gain in the workload.

Other margins
~~~~~~~~~~~~~

The staging FIFO covers its loop of six beats with its four words of eight beats (Staging FIFO). The grant reaches egress in 8
of the 9 cycles allowed (Timing plan). The slowest SRAM leaves 2.1 ns of the period for the read register and the
clock uncertainty (Memories).
