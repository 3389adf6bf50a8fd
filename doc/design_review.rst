Design review
=============

The plan of OLOT-TM was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Rows R1 to R13 are the faults found, all fixed in the plan. The decisions
that followed changed the architecture and were reviewed in the same way, and rows S1 to S5 give those cases with
their outcome. The plan as it stands is the OLOT-TM specification. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 33 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Slice 0 holds turns of carriers 0 and 1. Carrier 1 waits for credit at the head of its merge buffer with the
       last segment of carrier 0 behind it, the next carrier 0 turn starts on slice 1, and the framer sees packets
       A1, C1, A2 interleaved on TDEST 0.
     - high
     - The merge keeps the turns of each carrier in grant order and raises ``seg_go`` for the oldest only. The turn
       end travels on the last word of the turn, and credit is reserved per turn (R8).
     - messages model (``make model``), ``test=carrier_order``
   * - R2
     - Packets of 2,048 bytes alternate between flows of slices 0 and 1 while both serve turns. With alternating
       slots the receiving slice enqueues one segment in four cycles, its 8-word FIFO fills in 16 cycles, and a
       packet takes about 240 cycles instead of 128.
     - high
     - Enqueue has priority for the data SRAM slots while its FIFO holds a complete segment, bounded later (S1).
     - ``test=workload``, ingress cycles per segment
   * - R3
     - With 64-byte packets on two carriers and one turn per carrier, grant to turn end to next grant takes 9 to 11
       cycles for 2 segments, 0.36 to 0.44 segment a cycle. A turn with no positive allowance costs the same and
       sends nothing.
     - high
     - Two outstanding turns per carrier on different flows, ordered by the merge. A flow whose deficit plus quantum
       is not positive moves to the tail without a grant. One carrier alone stays limited (S3).
     - ``test=small_packets``, egress cycles per segment
   * - R4
     - Class queue 5 holds only flow f, whose prefetched entry has a null link. Flow x activates during the turn of
       f and the link of f is written to x. The turn of f ends empty, the new head comes from the stale prefetch,
       and x is not served again.
     - high
     - Every write to an entry also updates each prefetched copy of it.
     - messages model (counterexample C1 with forwarding off), ``test=list_race`` (activation into a one-flow class
       during its turn)
   * - R5
     - With a staging word of one beat, the credit loop of at least five cycles lets 4 words carry 0.8 of line rate
       into an idle slice.
     - medium
     - A word holds a whole segment and a credit covers one segment, so 4 words cover eight beats.
     - ``test=line_rate`` with ``SEG_FIFO_WORDS`` at 4 and at 12
   * - R6
     - Enqueue reads flow F at cycle n (tail 17, count 4), dequeue writes F at n+1 (head 40, count 2), and enqueue
       writes at n+2 from its stale copy (count 6, old head), so freed segments are sent again. The same window
       loses a link in the scheduler.
     - medium
     - Each write is forwarded into every read of the same entry that is issued and not yet used, over the whole
       window, in all three tables.
     - slice pipeline model (counterexample C3 with forwarding off), ``test=list_race`` (back-to-back enqueue and
       dequeue on one flow)
   * - R7
     - Class queue 0 is X, F, Y. A delete empties F outside a turn, the next packet of F sends an activation, and F
       is appended a second time, which cuts Y off or closes a loop.
     - high
     - A listed bit in each flow entry, set with an activation and cleared only by an empty turn end. A turn to an
       empty flow ends at once as empty, and an activation during the turn of its flow is held and lists the flow
       again at the turn end.
     - messages model, ``test=delete``
   * - R8
     - A frame of 3,000 bytes is stored as 94 segments. After 64 its next segment waits for credit at the head of a
       merge buffer and blocks carriers 1 to 3 on that slice, and a framer that forwards whole packets returns no
       credit.
     - medium
     - The segmenter drops packets over 2,048 bytes. Credit is reserved per turn as a segment budget, and a packet
       starts only while the budget covers 64 segments, so no segment waits for credit in the merge.
     - ``test=oversize``, ``test=carrier_order`` (one carrier starved of credit)
   * - R9
     - A core reset while the block holds 40 of the 96 credits of the framer restarts the count without them, and
       credit does not reach the 64 needed to start a packet again. The same reset in mid-packet lets the rest of a
       packet from the MAC in as a new packet.
     - medium
     - ``rst_n`` is shared with the interface logic of the MAC and the framer, and credit restarts from the reset
       value of its register.
     - ``test=reset_core`` (MAC and framer models reset with the block, access in the first cycle after)
   * - R10
     - At the west edge of the centre column the 140 um south band offers about 450 usable Metal3 and Metal5
       tracks, against 515 to 585 nets of slices 0 and 1 and the register bus.
     - high
     - Each band is sized from its net count for at most 70% use (north about 130 um, south about 200 um). The APB
       bus and the register bus move to the north band, and the register bus is narrowed.
     - global route of the top, congestion over the bands
   * - R11
     - In SRAM row 2, 784.48 + 419.95 um of macros in a 1,300 um row leave 96 um for about 245 north and south
       nets.
     - medium
     - The 256x16 moves into row 3 beside the 256x32, which leaves corridors of at least 170 um.
     - global route of the partition, no overflow
   * - R12
     - Bands and partition of 100 + 1,170 + 140 um exceed the 1,400 um strip, and the strip was derived from the
       partition although the neighbours fix its height.
     - medium
     - The strip height is the input. The partition height (about 1,050 um) follows from the bands, and its width
       from the first synthesis at 52% utilisation.
     - utilisation and floorplan check (tests/floorplan_check), OLOT-TM specification, Derived sizes and margins
   * - R13
     - A repeated wire on Metal3 costs about 0.4 ns/mm at the slow corner, so 3 mm takes 1.2 to 1.4 ns, not under
       1 ns as quoted from Metal5.
     - low
     - The plan quotes both layers. The 60% outside budget still closes.
     - first flat timing, boundary paths
   * - S1
     - A slice receiving at line rate keeps enqueue priority for every slot, so its dequeue, and the turns that wait
       on it, stall for as long as the ingress lasts.
     - high
     - Fixed. Enqueue wins a contested slot while its lead over a waiting dequeue is under 64, so under lasting
       contention the slots alternate. The run measures 3.97 and 4.03 cycles per segment in and out of one slice.
     - ``test=line_rate``
   * - S2
     - A turn ended by its segment budget gains a new quantum at each grant, so the deficit of a backlogged flow
       grows without limit.
     - high
     - Fixed. Such a turn is flagged, the flow stays at the head of its class queue, and its next grant gets the
       remaining deficit alone, with no quantum. The run still fails its own condition that the flows of the budget
       case stay backlogged, so the fix is not yet shown by the bench.
     - ``test=one_carrier`` (fails, listed as pending)
   * - S3
     - The next turn of a carrier waits for the current turn to end at the merge and for ``seg_go`` to reach its
       slice, so the traffic of one carrier alone misses the egress rate.
     - high
     - Open. A next turn that sent early could deadlock two slices through the shared merge buffers, and buffers
       per slice and carrier deep enough to hide the handover would cost about 9,500 flip-flops. The handover stays
       and its rate is measured, 3.18 cycles per segment for one carrier over four slices.
     - ``test=one_carrier`` measures it
   * - S4
     - A turn granted to a flow with no complete packet ends at once in the slice with no word for the merge, so
       the turn order of its carrier does not move on and the carrier hangs.
     - high
     - Fixed. The turn ends with a data-less turn-end word, sent only once ``seg_go`` marks the turn current, and
       the merge advances the turn order on it without an egress beat.
     - messages model, ``test=carrier_order``
   * - S5
     - The starting carrier credit is not defined, and ``eg_credit`` pulses during initialisation are lost, so the
       credit count after a reset need not match the buffer of the framer.
     - medium
     - Fixed. Credit starts at ``CREDIT_LIMIT`` (256 segments at reset, the buffer of the framer), and the framer
       pulses only for segments received since the reset and then freed.
     - ``test=reset_core``, ``test=oversize``
