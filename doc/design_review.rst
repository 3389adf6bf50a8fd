Design review
=============

The plan of OLOT-TM was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Rows R1 to R13 are the faults found, all fixed in the plan. The decisions
that followed changed the architecture and were reviewed in the same way, and rows S1 to S5 give those cases with
their outcome. Row F1 is a fault of the RTL found by the partition bench after RTL freeze and mended since, and
rows F2 to F7 are faults of the top's RTL and of the flat timing check found after release 1.1 and mended since.
Rows P1
to P6 come from the review of the reshaped floorplan (OLOT-TM specification, Floorplan), worked from the
requirements and the specification alone, and rows C1 to C9 from the review of the credit reservation change that
follows them. The plan as it stands is the OLOT-TM specification. Bench runs are named
by their plusargs.

The result column is read from the bench logs of two runs at seed 1 and from one run of ``make model`` at commit
bf46508. The runs are the partition's full sign-off run at commit 5418e63, on the layout rebuilt against the applied
port budgets, and the top's last full sign-off run, started at commit bf46508 with the same RTL and bench. Both ran
every bench test with the bench's delete, oversize, line-rate and turn-budget phases, and they gave the same outcome
and figures for each test, so each cell states them once. No bench log of the continuous-integration flow was
available. A pass means that the scoreboard and the bench's checks found no error and that none of the RTL's
assertions in the merge, scheduler and segmenter fired. The logs do not count how often a case was reached. Layout
rows take their figures from the run records named in the cell. Rows F2 to F7 take theirs from the simulator runs
of the run record "Register accesses under resets", before and after each mend.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 22 22 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - Slice 0 holds turns of carriers 0 and 1. Carrier 1 waits for credit at the head of its merge buffer with the
       last segment of carrier 0 behind it, the next carrier 0 turn starts on slice 1, and the framer sees packets
       A1, C1, A2 interleaved on TDEST 0.
     - high
     - The merge keeps the turns of each carrier in grant order and raises ``seg_go`` for the oldest only. The turn
       end travels on the last word of the turn, and credit is reserved per turn (R8).
     - messages model (``make model``), ``test=carrier_order``. The bench checks that each TDEST carries whole
       packets in flow order. It does not report how long carrier 1 was held for credit.
     - ``messages`` and ``messages_two_carriers`` pass (424,086 and 1,231,393 states). Both sign-off runs pass,
       950 packets.
   * - R2
     - Packets of 2,048 bytes alternate between flows of slices 0 and 1 while both serve turns. With alternating
       slots the receiving slice enqueues one segment in four cycles, its 8-word FIFO fills in 16 cycles, and a
       packet takes about 240 cycles instead of 128.
     - high
     - Enqueue has priority for the data SRAM slots while its FIFO holds a complete segment, bounded later (S1).
     - ``test=workload``, ingress cycles per segment. Only in part, since the workload mixes packet sizes over all
       slices and no run sends 2,048-byte packets that alternate between two slices serving turns.
     - Both sign-off runs pass, with ingress at 2.141 cycles per segment against at most 2.0, which is not met and
       is an open item.
   * - R3
     - With 64-byte packets on two carriers and one turn per carrier, grant to turn end to next grant takes 9 to 11
       cycles for 2 segments, 0.36 to 0.44 segment a cycle. A turn with no positive allowance costs the same and
       sends nothing.
     - high
     - Two outstanding turns per carrier on different flows, ordered by the merge. A flow whose deficit plus quantum
       is not positive moves to the tail without a grant. One carrier alone stays limited (S3).
     - ``test=small_packets``, the packet-rate figures, judged by the sign-off command against the goal of 2.0.
       Until the credit reservation change (rows C1 to C9) a second turn of a carrier waited for the framer to
       return every segment. The quantum equals the packet length, so no flow is skipped. The skip is reached by
       the messages model, ``test=registers`` and the 16-byte quantum phase of ``test=small_packets``.
     - Both sign-off runs passed, with egress at 3.934 cycles per segment (0.25 segment a cycle, below the failing
       case) and ingress at 3.286. On commit 70c25b9 the run gives 3.157 and 2.636, against 2.0 (run record
       "Packet rate").
   * - R4
     - Class queue 5 holds only flow f, whose prefetched entry has a null link. Flow x activates during the turn of
       f and the link of f is written to x. The turn of f ends empty, the new head comes from the stale prefetch,
       and x is not served again.
     - high
     - Every write to an entry also updates each prefetched copy of it.
     - messages model (counterexample C1 with forwarding off), ``test=list_race`` (activation into a one-flow class
       during its turn, 0 to 47 cycles after the first beat of f). No bench phase aims at the window of C1, an
       activation while the read of the head's link is still in flight.
     - ``messages`` passes, and with the forwarding off C1 comes back (3,840 states). Both sign-off runs pass,
       1,841 packets.
   * - R5
     - With a staging word of one beat, the credit loop of at least five cycles lets 4 words carry 0.8 of line rate
       into an idle slice.
     - medium
     - A word holds a whole segment and a credit covers one segment, so 4 words cover eight beats.
     - ``test=line_rate`` with ``SEG_FIFO_WORDS`` at 4 and at 12. Only in part. No bench run at 12 words has been
       made, and the idle-slice phase prints its figure without a bound.
     - Both sign-off runs pass at 4 words, with 384 beats in 384 cycles into slices 0 and 3 (1.000 cycle a beat).
       Not run at 12 words.
   * - R6
     - Enqueue reads flow F at cycle n (tail 17, count 4), dequeue writes F at n+1 (head 40, count 2), and enqueue
       writes at n+2 from its stale copy (count 6, old head), so freed segments are sent again. The same window
       loses a link in the scheduler.
     - medium
     - Each write is forwarded into every read of the same entry that is issued and not yet used, over the whole
       window, in all three tables.
     - slice pipeline model (counterexample C3 with forwarding off), ``test=list_race`` (back-to-back enqueue and
       dequeue on one flow). Only in part. The windows of the link table and free list (C4, C5) have no directed
       phase, and the slice RTL has no assertions.
     - ``slice_pipeline`` passes (2,360,304 states), and C3, C4 and C5 come back with their switches off. Both
       sign-off runs pass. The partition's mutant run on the bench of 3ab2e90 left the link-write forwarding into a
       range delete (control mutant 96) uncaught. The bench of d04f2f8 catches it (``test=delete``).
   * - R7
     - Class queue 0 is X, F, Y. A delete empties F outside a turn, the next packet of F sends an activation, and F
       is appended a second time, which cuts Y off or closes a loop.
     - high
     - A listed bit in each flow entry, set with an activation and cleared only by an empty turn end. A turn to an
       empty flow ends at once as empty, and an activation during the turn of its flow is held and lists the flow
       again at the turn end.
     - messages model, ``test=delete`` (X, F and Y in one class queue, F deleted to empty while its carrier is held,
       then given a packet, and every packet must drain)
     - Both message runs pass. Both sign-off runs pass, 305 packets.
   * - R8
     - A frame of 3,000 bytes is stored as 94 segments. After 64 its next segment waits for credit at the head of a
       merge buffer and blocks carriers 1 to 3 on that slice, and a framer that forwards whole packets returns no
       credit.
     - medium
     - The segmenter drops packets over 2,048 bytes. Credit is reserved per turn as a segment budget, and a packet
       starts only while the budget covers 64 segments, so no segment waits for credit in the merge.
     - ``test=oversize``, ``test=carrier_order``. The starved carrier is a phase of ``test=oversize``, in which the
       framer holds all credit of carrier 0 and each other carrier must send 75 segments in 3,000 cycles.
       ``test=carrier_order`` has a carrier short of credit, not starved.
     - Both sign-off runs pass both tests, with 229 and 950 packets.
   * - R9
     - A core reset while the block holds 40 of the 96 credits of the framer restarts the count without them, and
       credit does not reach the 64 needed to start a packet again. The same reset in mid-packet lets the rest of a
       packet from the MAC in as a new packet.
     - medium
     - ``rst_n`` is shared with the interface logic of the MAC and the framer, and credit restarts from the reset
       value of its register.
     - ``test=reset_core`` (MAC and framer models reset with the block, access in the first cycle after)
     - Both sign-off runs pass four resets (in an ingress packet, in an egress packet and twice elsewhere), 250
       packets.
   * - R10
     - At the west edge of the centre column the 140 um south band offers about 450 usable Metal3 and Metal5
       tracks, against 515 to 585 nets of slices 0 and 1 and the register bus.
     - high
     - Each band is sized from its net count for at most 70% use (north about 130 um, south about 200 um). The APB
       bus and the register bus move to the north band, and the register bus is narrowed.
     - global route of the top, congestion over the bands. Only in part, since the run reports overflow over the
       whole die and not the use of Metal3 and Metal5 in each band.
     - top-route-a left 196 gcell edges over their adjusted capacity, all with free tracks, and 0 violations after
       detailed routing. The bands were built at 162.5 um (north) and 170.1 um (south) (Top-level placement). The
       70% use is not shown.
   * - R11
     - In SRAM row 2, 784.48 + 419.95 um of macros in a 1,300 um row leave 96 um for about 245 north and south
       nets.
     - medium
     - The 256x16 moves into row 3 beside the 256x32, which leaves corridors of at least 170 um.
     - global route of the partition, no overflow
     - Not met as written. The global route of route-c left 972 tracks of overflow on 341 gcell edges, all with
       free tracks, and detailed routing ended with no DRC marker. The later layouts (route-d and that of 5418e63) did
       not record it.
   * - R12
     - Bands and partition of 100 + 1,170 + 140 um exceed the 1,400 um strip, and the strip was derived from the
       partition although the neighbours fix its height.
     - medium
     - The strip height is the input. The partition height (about 1,050 um) follows from the bands, and its width
       from the first synthesis at 52% utilisation.
     - utilisation and floorplan check (tests/floorplan_check), OLOT-TM specification, Derived sizes and margins.
       The check holds the partition only, and no log of it is kept.
     - The partition core is 1,035.7 um high at 52.5% routed utilisation (route-c). The strip is 1,399 um high and
       7,619 um wide in top-route-a, about 5.5:1 against about 4.5:1, an open item.
   * - R13
     - A repeated wire on Metal3 costs about 0.4 ns/mm at the slow corner, so 3 mm takes 1.2 to 1.4 ns, not under
       1 ns as quoted from Metal5.
     - low
     - The plan quotes both layers. The 60% outside budget still closes.
     - first flat timing, boundary paths. Only in part, since flat timing gives whole paths and does not isolate
       the delay of Metal3 wire.
     - Flat timing of top-route-a met setup by 0.609 ns (func, slow), and the top used more than 60% of the period
       on the staging, range-delete and turn-grant inputs and the merge outputs. The budgets were moved to the flat
       figures of top-eco-a. On top-route-b every port group has at least 1.119 ns of flat slack, and the worst
       flat slack, 0.482 ns, lies inside the partition (Partition port budgets from flat timing).
   * - S1
     - A slice receiving at line rate keeps enqueue priority for every slot, so its dequeue, and the turns that wait
       on it, stall for as long as the ingress lasts.
     - high
     - Fixed. Enqueue wins a contested slot while its lead over a waiting dequeue is under 64, so under lasting
       contention the slots alternate.
     - ``test=line_rate`` (at most 4.4 cycles per segment each way and 300 cycles between egress beats while a
       slice with backlogged turns receives)
     - Both sign-off runs pass, with 3.908 cycles per segment in and 4.080 out, 117 cycles at most between egress
       beats, and 32 segments taken and 32 sent in 128 cycles.
   * - S2
     - A turn ended by its segment budget gains a new quantum at each grant, so the deficit of a backlogged flow
       grows without limit.
     - high
     - Fixed. Such a turn is flagged, the flow stays at the head of its class queue, and its next grant gets the
       remaining deficit alone, with no quantum.
     - ``test=one_carrier`` (budget-ended turns on carriers 0 and 3, and at a ``TURN_BUDGET`` of 64)
     - Both sign-off runs pass, with no sample in 80 short of a turn, a byte share of 2.050 on carrier 0, and
       22,336 to 10,240 bytes at a ``TURN_BUDGET`` of 64. Other seeds were not run.
   * - S3
     - The next turn of a carrier waits for the current turn to end at the merge and for ``seg_go`` to reach its
       slice, so the traffic of one carrier alone misses the egress rate.
     - high
     - Open. A next turn that sent early could deadlock two slices through the shared merge buffers, and buffers
       per slice and carrier deep enough to hide the handover would cost about 9,500 flip-flops. The handover stays
       and its rate is measured.
     - ``test=one_carrier`` measures it, with no bound
     - Both sign-off runs give 2.975 cycles per segment for one carrier over four slices, against 2.0. This is not
       met and is an open item.
   * - S4
     - A turn granted to a flow with no complete packet ends at once in the slice with no word for the merge, so
       the turn order of its carrier does not move on and the carrier hangs.
     - high
     - Fixed. The turn ends with a data-less turn-end word, sent only once ``seg_go`` marks the turn current, and
       the merge advances the turn order on it without an egress beat.
     - messages model, ``test=carrier_order``. The bench does not count the data-less turn ends that occurred.
     - Both message runs pass, with both liveness properties. Both sign-off runs pass, 950 packets.
   * - S5
     - The starting carrier credit is not defined, and ``eg_credit`` pulses during initialisation are lost, so the
       credit count after a reset need not match the buffer of the framer.
     - medium
     - Fixed. Credit starts at ``CREDIT_LIMIT`` (256 segments at reset, the buffer of the framer), and the framer
       pulses only for segments received since the reset and then freed.
     - ``test=reset_core``, ``test=oversize``
     - Both sign-off runs pass both tests, including the checks of ``CREDIT_FREE`` and ``CREDIT_OVERFLOW`` after
       pulses during initialisation and over the limit.
   * - F1
     - A turn is sending a flow with more packets linked while a delete of that flow is in progress, issued 4 to
       49 cycles before the last word of a packet leaves the slice. The turn sends that word without a turn end and
       so goes on, the delete takes the next packet, and the turn ends with a data-less word. The specification
       (Model checking) puts the next packet in service from that last word, out of the delete's reach.
     - low
     - Mended in commits 1949dd5 and 932df54. A waiting delete went ahead at the last word of each packet that
       did not end the turn, and the follow read of the next packet was killed. A turn that has read a segment now
       keeps a packet in service until its turn end, so a delete of its flow waits for that end and starts at the
       packet after the last one sent.
     - partition bench ``test=delete_race`` at seeds 1 and 7, in the partition's own bench. ``test=delete``,
       which counted these ends, now fails on them as ``test=delete_race`` does, since both names run the same
       test.
     - Before the fix, the stricter bench fails ``test=delete,seed=3`` (3 errors), ``test=delete_race`` at seeds 1
       and 3 (2 and 3 errors) and at 34 of seeds 1 to 40. With the fix at 932df54, ``test=delete_race`` passes at
       seeds 1 to 60 and the other five tests at seeds 1 to 30, in a local build of the partition bench. The
       partition's and the top's sign-off runs of design and bench pass all 12 runs of the top's bench with the
       closure run's figures. The partition's coverage and mutant run passes all eight partition bench runs and
       catches 26 of 30 mutants. Setup slack at sign-off is +0.148 ns and hold +0.092 ns (run slice-f1-b, run record
       "Delete and turn fix of qm_slice").
   * - F2
     - ``presetn`` falls in ``pclk`` cycle 3, 4 or 5 of an access to a register of slice 1, 2 or 3, after the
       register file has sent ``csr_valid``. The register file took the slice index from the bridge's request
       address in every cycle, and ``presetn`` clears that address, so the index fell to 0 while the slice
       answered. The file waited for ever, and every later core access hung until ``rst_n``.
     - high
     - Mended in commit ba978df. The register file copies the request into its own registers when the access
       starts and uses only the copy, and the bridge no longer resets the request fields.
     - ``test=reset_apb``: ``presetn`` in each ``pclk`` cycle of a read and a write of ``FLOW_LIMIT`` of every
       slice, of ``TURN_BUDGET[0]`` and of ``FLOW_QUANTUM``, each followed by an access that must complete within
       600 ``pclk`` cycles
     - Before the mend the run fails at its first hang: "APB access to 002c: no pready after 601 pclk cycles"
       after ``presetn`` in cycle 3 of a write of ``FLOW_LIMIT`` of slice 1. After it the run passes with 140 cuts
       at seeds 1 to 3.
   * - F3
     - ``presetn`` falls in the core cycle in which the synchronised request starts an access. The core decoded
       the request fields in that cycle, and their clear reaches the core's flops bit by bit within one core
       period, so a write of ``CLASS_QUANTUM[7]`` (0x011C) with 1,000 can be decoded as 0x001C and write
       ``CREDIT_LIMIT[3]`` with 1,000, above the framer's buffer.
     - high
     - Mended in commit ba978df. The bridge loads the request fields only at the edge that raises the request and
       leaves them out of its reset. ``presetn`` lasts at least four ``pclk`` cycles, longer than the request
       takes to fall through the core's synchroniser, so the fields are steady whenever the core can start an
       access. The crossing entry of the fields gives this as its reason.
     - none in simulation, which clears every bit at once. The sign-off's crossing check sees the structure of a
       qualified crossing but not the stability of the data.
     - not checked by a run
   * - F4
     - ``rst_n`` is asserted for 4 ``clk`` cycles, 9 to 14 cycles after the setup phase of a read of
       ``TURN_BUDGET[3]``, after the acknowledge has risen and before the bridge has seen it. ``rst_n`` cleared the
       acknowledge and the response while the bridge's acknowledge synchroniser still carried a 1, so the access
       completed during the reset with a read of 0, and a write completed there was undone by the reset.
     - high
     - Mended in commit ba978df. The core reset clears the bridge's acknowledge synchroniser at once, and the
       response registers are left out of the core reset. The interface manual states the one access that still
       completes at the assertion: one whose ``pready`` is already high.
     - ``test=reset_core``: ``rst_n`` in each of the first 31 ``clk`` cycles of a read and a write of
       ``TURN_BUDGET[3]`` and of ``FLOW_LIMIT`` of slice 3, and the ports-closed check of every run
     - Before the mend the run fails with 38 errors, among them "read of TURN_BUDGET[3] with rst_n in clk cycle 9
       returned 00000000, expected 00000080" and "TURN_BUDGET[3] reads 00000080 after a write with rst_n in clk
       cycle 9, expected 00000059". After it the run passes at seeds 1 to 3, and at seed 1 nine of the 124 cuts
       completed at the assertion with ``pready`` already high.
   * - F5
     - ``CREDIT_LIMIT[0]`` is written below the free credit while the framer returns a segment every cycle. The
       pulse of the cycle after the write was compared with the new limit while the credit did not yet hold the
       difference, so it was ignored and counted in ``CREDIT_OVERFLOW``, and one segment of credit was lost for
       good.
     - medium
     - Mended in commit 939cebe. Each pulse is compared with the limit delayed as the write's difference is, so
       with the limit that belongs to the credit it is added to.
     - ``test=oversize``: six rounds in which the framer holds 124 segments of carrier 0 and then returns one a
       cycle, with ``CREDIT_LIMIT[0]`` written to 125, 66, 105, 119, 117 and 100 among the returns. At the drain
       ``CREDIT_FREE[0]`` must equal the limit and ``CREDIT_OVERFLOW`` must not have moved.
     - Before the mend the run fails with 20 errors at seeds 1 to 3, the first "CREDIT_FREE of carrier 0 after
       CREDIT_LIMIT 125 among credit pulses (0030) reads 0000007c, expected 0000007d". After it the run passes at
       seeds 1 to 3.
   * - F6
     - A legal ``CREDIT_LIMIT`` write that lowers the limit between a grant candidate issued behind a reservation
       and its grant. The assertion ``credit_behind_reservation`` took ``credit_ok`` three cycles after such a
       candidate as an invariant and failed, while the candidate was rightly dropped at stage 2.
     - low
     - Mended in commits 939cebe and 08aab11. The assertion leaves out a candidate with a write that lowers the
       limit in the six cycles before its check, kept in a history register with no other load. The logic is
       unchanged.
     - ``test=one_carrier``: 40 rounds on carrier 2 at ``TURN_BUDGET`` 64 with the framer holding every segment,
       each sending three one-segment packets to empty flows of one class between writes of 150 and 85 segments
       above what the framer holds, the second write one cycle later in each round
     - Before the mend the assertion fails at each of seeds 1 to 12. After it no assertion fails at seeds 1 to
       12 in either simulator, and ``CREDIT_FREE[2]`` returns to ``CREDIT_LIMIT[2]``.
   * - F7
     - A flat timing run of the top with its partitions at -0.2 ns setup slack in mode func at the slow corner.
       ``make flat-timing`` only counted the summary's rows, so it passed, and so did ``make signoff``.
     - medium
     - Mended in commit 5c2a729. ``make flat-timing`` fails when the setup or hold WNS of any mode and corner is
       below 0 ns, or when a row is missing or cannot be read.
     - landing check ``flat_check_rejects_bad``: a summary at -0.200 ns, one without its shift row at the fast
       corner, and the mended summary
     - The check fails the first two and passes the third.
   * - P1
     - The centre column's width follows from its cells at 60% utilisation with the SRAMs left out of the ratio.
       Counted as the partition counts it (cells plus SRAMs over the core), the column would be 1,576.32 um wide,
       not 1,444.80 um, and is 65.4% full.
     - medium
     - Not changed. The column's ratio is the top's own placement density, not a target of the requirements, and
       the routed top of run top-aspect-a meets setup and hold with no router DRC. The specification states the
       ratio's definition.
     - run top-aspect-a (runs record "Floorplan for the strip aspect")
     - Routed with 0 router markers, setup +0.118 ns and hold +0.119 ns at sign-off's timing checks.
   * - P2
     - The partition's width assumes cells grow by 1.15 from synthesis to routing, while the routed run on the
       frozen RTL grew them by 1.171, which would put the partition at 52.39% against 52%.
     - medium
     - None needed. The routed partition is measured, not estimated, and lands at 52.32% (``make levels-report``),
       within the target of 52% and at most 1 point above.
     - ``make levels-report`` on run slice-aspect-c
     - 52.32% routed.
   * - P3
     - The wire from the scheduler to the farthest slice's pins is 3.38 to 4.03 mm, not about 3 mm, which costs
       1.35 to 1.61 ns on Metal3.
     - low
     - None needed. It fits the 5.22 ns outside the partition, and the grant-to-egress latency stays 8 cycles.
     - flat timing (``make flat-timing``), latency measurement (``tests/latency``)
     - Flat setup positive in both modes at sign-off's capacitance, latency 8 cycles.
   * - P4
     - The APB bus (at least 72 nets) enters on the west edge, beside slice 0, where the 20.16 um end margin holds
       about 67 nets at 70% use.
     - medium
     - Not changed. The west pins sit in the bands' rows, and the routed top has no overflow left and no router
       markers. The CI pin check does not yet hold the west pins to the bands.
     - global and detailed route of run top-aspect-a
     - 57 edges over in global route, all with free tracks, and 0 router markers after detailed routing.
   * - P5
     - A straight north-south path through all three SRAM rows of the partition is 75.73 um wide, not 170 um, so
       the corridor is not continuous.
     - low
     - Not changed. Nets jog beside the flow-table SRAM, where the rows leave room, and the partition routes with
       no router markers. The specification states the corridor row by row.
     - global and detailed route of run slice-aspect-c
     - 201 edges over in global route, all with free tracks, and 0 router markers.
   * - P6
     - Small slips in the outline's arithmetic: the channels summed as 80 um against two of 39.84 um, and an end
       margin that is not a whole number of sites.
     - low
     - The scripts round the margin to sites and measure the channels; the figures of the outline are those of the
       routed layout.
     - ``make levels-report``, CI floorplan checks
     - Channels 39.84 um, at most 40.

Handover change
---------------

The change that lets a carrier's next turn send its first words ahead into a handover buffer at the merge (OLOT-TM
specification, Handover) was reviewed in the same way against the requirements and the specification of commit
0044e27, which also held a receive-aware class choice and a rule that ahead slots never win a contested slot. Rows
T1 to T12 are the faults found. The change was not adopted (run record "Handover buffer at the merge (not
adopted)"), so a fix in its rows stands on branch ``handover-buffer`` only. Rows T1, T6 and T7 concern the design
as built: T1 bounds one carrier's egress, and the interface text of T6 is mended on the main line too. The result column is read from the bench logs of the runs named in the run record
"Handover buffer at the merge (not adopted)" and from ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 22 22 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - T1
     - One carrier over four slices with line-rate ingress spread evenly. Only one turn sends at a time, and a
       quarter of the ingress lands on the slice of that turn, so that slice has D/2 slots for N - 4 dequeues and
       D/8 enqueues. A 64-segment turn then takes at least 160 cycles, 2.5 cycles a segment, whatever the slot
       rule. With ingress off, 2.0 is the exact slot ceiling of one slice.
     - high
     - None in this change. Two slices would have to dequeue for one carrier at once, which needs a reorder store
       of a whole turn for each carrier (up to 128 segments, about 35,000 flip-flops). Requirement 2 for one
       carrier is recorded as not met, with this bound as its cause.
     - ``test=one_carrier`` (figure only)
     - 2.913 cycles a segment at seed 1 and about 2.84 over seeds 1 to 8, against 3.015 and about 2.99 before.
       Not met.
   * - T2
     - One carrier with turns of 4 beats alternating between slices 0 and 1. The owner sends its whole turn ahead,
       the third turn is granted only after the first ends, and it starts under ``seg_go`` about 12 cycles later,
       about 6 cycles a segment.
     - high
     - None in this change. Covering the grant round trip needs three or four outstanding turns per carrier,
       which changes the scheduler's turn table and the slice's turn state. The limit for short turns stands as
       in Outstanding turns.
     - ``test=small_packets`` (figure only)
     - Not measured for this case. The sign-off bench on commit 97e04a3 passed 16 of 16 items (run record "Handover buffer at the merge (not adopted)").
   * - T3
     - The expected idle cycles of the throughput accounting add up to about 530 of 24,000, which gives 2.025
       cycles a segment, not 2.0, and the change acts on none of the causes of its third row.
     - high
     - Fixed in the specification. The accounting now gives the measured figures and states that requirement 2
       is not met.
     - ``test=workload``
     - 2.14 in and 2.135 out at seed 1. Not met.
   * - T4
     - The receive-aware check looked at the head flow, while a carrier's second turn goes to the flow after the
       head, which can lie in the receiving slice.
     - medium
     - The receive-aware class choice was taken out of the design. On its prototype the workload ran slower at
       seeds 1 to 3 (run record "Handover buffer at the merge (not adopted)").
     - none, the rule is gone
     - not applicable
   * - T5
     - A class whose head lies in a slice that receives back-to-back packets is passed over for the rest of the
       carrier's round (up to about 1,800 cycles), not one packet.
     - medium
     - As T4, the rule was taken out.
     - none, the rule is gone
     - not applicable
   * - T6
     - The interface said that ``TURN_BUDGET`` less ``seg_end_segments`` returns at a turn end, so a write of
       ``TURN_BUDGET`` between grant and turn end would lose or create credit.
     - medium
     - Fixed in the interface text. The scheduler already keeps the budget reserved at each grant with its turn
       (``turn_budget_held``) and returns that less the segments sent. The interface now says so.
     - ``test=registers`` writes ``TURN_BUDGET`` while traffic runs. Only in part, since no phase writes it
       between a grant and its turn end on purpose.
     - The sign-off bench on commit 97e04a3 passed 16 of 16 items (run record "Handover buffer at the merge (not adopted)").
   * - T7
     - A core reset alone returns ``CREDIT_LIMIT`` to 256, so a framer whose buffer is smaller can be overrun
       before software writes the register again.
     - medium
     - None in this change, which does not touch it. The specification already states that configuration
       registers must be written again after a core reset. The case stays open for the integration notes.
     - none
     - not run
   * - T8
     - The handover cases said that a range delete kills an ahead slot, while a packet with a segment read for
       egress is never deleted. Under one reading the packet read ahead would be deleted and leave without its
       tail.
     - medium
     - Fixed in the specification. A segment read ahead has been read for egress, its packet is in service and is
       sent whole, and the delete starts at the packet after it. The RTL keeps the ahead turn in the same turn
       state as a current one, so the slice's delete rules apply unchanged.
     - ``test=delete``. Only in part, since no phase aims a delete at an owner with words in the handover buffer.
     - The sign-off bench on commit 97e04a3 passed 16 of 16 items (run record "Handover buffer at the merge (not adopted)").
   * - T9
     - An owner whose slice receives a long packet keeps the empty handover buffer after it becomes current, for up
       to 64 contested slots, while other carriers hand over without it.
     - low
     - None. The rule that ahead slots never win a contested slot was taken out, because it made one carrier
       slower (run record), so the owner reads ahead like any dequeue. The wait is bounded by the lead count.
     - ``test=line_rate``, ``test=workload``
     - The sign-off bench on commit 97e04a3 passed 16 of 16 items (run record "Handover buffer at the merge (not adopted)").
   * - T10
     - With the buffer given to the lowest carrier that qualifies, carrier 3 seldom owns it.
     - low
     - Fixed. Carriers take the buffer in rotation from the one after its last owner.
     - ``test=workload`` (per-carrier segment counts)
     - The sign-off bench on commit 97e04a3 passed 16 of 16 items (run record "Handover buffer at the merge (not adopted)").
   * - T11
     - A third turn granted on the owner's slice while the owner is current with words in the handover buffer
       puts words of a turn that is not current into an input buffer, against the stated invariant.
     - low
     - Fixed in the specification. The invariant now allows the next turn on the same slice behind the current
       one, and such a word waits behind at most ``HANDOVER_WORDS`` beats of its own carrier.
     - message model (``messages_handover``), ``test=one_carrier``
     - ``messages_handover`` passes (2,009,204 states), and C6 and C7 come back with their switches. The sign-off bench on commit 97e04a3 passed 16 of 16 items (run record "Handover buffer at the merge (not adopted)").
   * - T12
     - The Size section was not updated for the handover buffer of about 1,100 flip-flops, and it quotes the top
       at 2.6 and 2.8 times its estimate.
     - low
     - The run record gives the size of the change. Synthesis was not run for it, and the Size table is left
       with the figures of its own runs.
     - none
     - not run

Credit reservation change
-------------------------

The change that lets a grant reserve ``TURN_BUDGET`` or the free credit where that is less, from a free credit of
one maximum packet (OLOT-TM specification, Carrier credit), was reviewed before its RTL in the same way, from the
requirements and the specification alone, with the cases of a carrier's credit at and around the thresholds, a
lowered ``CREDIT_LIMIT``, a maximum packet after small ones on a carrier short of credit, a core reset in the middle
of a turn and a range delete racing a turn. Rows C1 to C9 are the findings. The review found no fault in the core
reset and range delete cases, nor in the latency bound, the shaper ceiling or the slice's dequeue share under
contention. The result column is read from the top's sign-off bench (``signoff run signoff/olot_tm.toml --only
design,bench,mutants``) and the partition's on commit 70c25b9, all at seed 1, from ``make model``, and from the
private builds named in the run record "Packet rate" for the failing variants.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 22 22 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - C1
     - Two grant candidates of one carrier in consecutive cycles after a ``CREDIT_LIMIT`` write raises the free
       credit to 200. If each took its budget from the free credit without the other's reservation, both would
       get 128 and the segments sent could reach 456 against a limit of 400.
     - high
     - No fault in the design. A carrier has at most one grant candidate in the scheduler's pipeline, so the next
       one reaches its grant when the free credit already holds the last reservation. The specification now says
       so, and an assertion (``budget_within_credit``) checks at every grant that the budget lies between 64 and
       the free credit.
     - the assertion in every bench run, and the framer model's buffer check (an error for any segment sent into
       a full framer buffer) in every run with traffic
     - The assertion did not fire and no framer buffer was overrun in the twelve runs. On a scheduler that gives every grant the whole ``TURN_BUDGET`` it fires in ``test=registers``, ``test=list_race`` and ``test=one_carrier``.
   * - C2
     - Two backlogged flows of equal quantum on one carrier with the framer holding about 40 segments. The second
       turn's budget is squeezed to about 88 segments, the head flow's visit takes three budget-ended turns, and if
       the other flow took a fresh quantum at each of its turns the shares would go to 3:1.
     - high
     - No fault in the design, but the specification did not state the rule that prevents it. A flow's visit runs
       until the turn end that does not keep it at the head, and a later visit that closes first is appended only
       behind the earlier one, so each flow gets one quantum a round. Flow DRR now states this.
     - ``test=one_carrier``: two flows of 2,048-byte quantum and 64-byte packets on carrier 1 with a framer
       latency of 100 cycles, whose bytes over 8,000 cycles must lie within two quanta and two packets
     - 32,192 and 33,408 bytes, 1,216 apart against 4,224, with at least 152 segments stored in each flow. The check fails with a bound of 1,000 bytes.
   * - C3
     - ``CREDIT_LIMIT`` written to 40. The free credit never reaches 64, so the carrier's packets never leave, while
       the specification said that the framer's returns would bring the credit back.
     - medium
     - As intended, since a grant needs room for a maximum packet. The specification and the integration notes now
       say that with ``CREDIT_LIMIT`` under 64 the carrier gets no grant.
     - ``test=oversize`` and others hold carriers at a limit of 32 while the other carriers must send
     - ``test=oversize`` passes, 263 packets.
   * - C4
     - ``CREDIT_LIMIT`` lowered from 256 to 100 between a grant candidate and its grant. The framer's duty after a
       lowered limit was stated in terms of turns, which it cannot see.
     - medium
     - The budget is taken at the grant from the free credit as it then stands, so a candidate that meets a lower
       free credit at its grant is dropped or gets the lower budget, and it is never under 64. The duty is now
       stated at the ports: segments sent and not yet returned stay at most the old limit until ``CREDIT_FREE``
       has read ``CREDIT_LIMIT`` with the carrier idle.
     - ``test=list_race``: six writes of 100 to 600 at random times while carrier 0 sends, with the framer model
       holding the block to the highest limit written until the drain
     - ``test=list_race`` passes, 2,063 packets. Whether a write met a candidate on its way is not counted.
   * - C5
     - ``CREDIT_FREE`` has 10 bits and cannot show the negative free credit that a lowered limit can leave.
     - low
     - It reads 0 while the free credit is negative, as the RTL does, and the interface manual now says so.
     - none
     - not checked; no run reads ``CREDIT_FREE`` while the free credit is negative
   * - C6
     - A grant of exactly 64 segments to a flow that holds one 64-byte packet: the turn sends it with budget left
       under 64 and the flow empty. If both ``seg_end_empty`` and ``seg_end_budget`` were set, the flow could be
       kept at the head and listed twice.
     - medium
     - The slice already sets ``seg_end_budget`` only while the flow holds a complete packet. The specification and
       the interface manual now state that the empty end takes precedence and the two are never set together.
     - the partition bench, which checks the flags of every turn end against its own model of the turn
     - The partition's sign-off bench passes all twelve runs. On a turn engine whose budget end ignores the empty flow, five runs fail on the check.
   * - C7
     - Two classes with one flow each on one carrier take turns as the carrier's two outstanding turns, so one class
       often gets the squeezed budget. The specification gives no byte bound between classes.
     - low
     - None. The class DRR keeps a class's deficit across budget-ended turns as the flow DRR does, and the share
       between classes is measured, not bounded.
     - ``test=one_carrier``, class share at quanta 2,048 and 4,095 bytes (figure ``class_share_ratio``)
     - ``class_share_ratio`` 1.954, against 2.001 before the change.
   * - C8
     - The figure quoted for the old rule named no run, no run measured the packet rate, and the colliding requests
       had no row for a free credit between 64 and ``TURN_BUDGET`` less one.
     - low
     - The run record "Packet rate" gives the cycle causes of both rules, the bench prints the packet-rate figures,
       and the interface manual has the row.
     - ``test=small_packets``, ``make throughput-causes``
     - 2.636 and 3.157 cycles a segment, against 3.256 and 3.894 before. The goal of 2.0 is not met (run record "Packet rate").
   * - C9
     - After a core reset ``CREDIT_LIMIT`` returns to 256 and traffic can start before software writes it again.
     - low
     - Not part of this change. It stands as row T7.
     - none
     - not run
