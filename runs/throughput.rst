Throughput of the sustained workload
====================================

Requirement 2 asks for one segment in and one out every 2 cycles when traffic spans two slices or more. The bench run
``test=workload`` (all four carriers, two flows of each carrier in each slice, packets of 1 to 2,048 bytes, a new
packet only while its slice has room) gave 2.278 cycles per segment on ingress and 2.280 on egress, with
``SEG_FIFO_WORDS`` at 4. Every cycle of its 24,000-cycle window without an egress beat, and every cycle with
``in_tready`` low, was given one cause from a per-cycle trace of the design state. The trace came from a probe bound
into a private build of the bench and the RTL, neither of which was edited for it, and the probe is not kept in the
repository. An egress cycle takes the cause of the carrier nearest to sending, judged at the slot five cycles earlier
that would have fed it.

Cause
-----

Most of the lost cycles follow from the slot rule (OLOT-TM specification, Slice operation, Slots). Ingress and egress
have the same peak rate, so the backlog stays small, and the data that egress can send often lies only in the slice
that receives the current packet. Enqueue then takes that slice's slots until the lead reaches 64 while egress waits,
and after that the slots alternate and both sides run at half rate. This was the cause of 1,744 of the 3,119 cycles
without an egress beat and of 2,947 of the 3,102 cycles with ``in_tready`` low.

Three losses came from the RTL itself:

* The merge credit loop took 9 cycles for each pair of credits, against 8 words in the merge input buffer, so a
  slice that fed egress alone sent 8 beats in 9 cycles. The derivation in the OLOT-TM specification (Derived sizes
  and margins, Merge input buffer) gives about five cycles.
* The staging credit loop took 8 cycles from a credit being spent to its return being usable, against 8 beats in
  4 words, so every one-beat segment stalled ingress. The derivation in the OLOT-TM specification (Slice operation,
  Staging FIFO) gives about five cycles.
* The segmenter took no beat in the cycle in which a packet's one-beat last segment followed a second beat, so
  ``in_tready`` fell for a cycle at most packets of an odd number of beats.

The trace also showed a fault. A follow read takes its address from the link word as the macro returns it, before
forwarding. When a packet is linked to a flow whose tail segment is being read as the first segment of a turn, the
tail write of that link falls in the same cycle, and the follow reads the old pointer into the free list. The run
``test=workload +seed=12`` sent a packet of 255 beats and failed on that. The forwarding rule of the OLOT-TM
specification (Memories) covers this read.

Fix
---

* ``qm_turn_engine``: a merge credit still in the ``seg_credit`` input register counts towards the two that a slot
  needs in the cycle it arrives. The loop is now 8 cycles for 8 words.
* ``qm_enqueue`` and ``qm_slice``: a staging word is released on ``enq_credit`` at its slot grant, a cycle ahead of
  its pop. A word written on that credit reaches the FIFO three cycles after the slot has read the second beat.
* ``ingress_segmenter``: a credit in the ``enq_credit`` input register counts in the cycle it arrives, which makes
  the staging loop 6 cycles. A one-beat last segment that follows a second beat is held like a second beat and sent
  in the next cycle on a credit of its own, so the segmenter takes a beat in every cycle across packet boundaries.
* ``qm_turn_engine``: a follow whose address differs from the forwarded next pointer is killed at the retire of the
  segment before it, as at a turn end, and the slot is asked for again from the forwarded pointer.

``SEG_FIFO_WORDS`` stays 4 and ``MERGE_WORDS`` stays 8. With the credit counted early, 16 merge words gave no gain
(below), and each merge word costs 4 x 138 registers at the top.

Results
-------

The sign-off bench (``signoff run signoff/olot_tm.toml --only design,bench -j 4``, seed 1) before the change, on the
tree of commit c733660 with the bench as it then stood, and after it, on a working tree that also held scheduler, APB
bridge and bench changes then in progress:

=======================================  ===============  ===============
figure                                   before           after
=======================================  ===============  ===============
workload, ingress and egress             2.278, 2.280     2.149, 2.166
line rate into an idle slice (per beat)  1.003            1.000
line rate, backlog phase                 4.034, 4.052     3.945, 4.060
small packets                            3.252, 3.896     3.248, 3.887
one carrier, egress                      3.526            3.215
=======================================  ===============  ===============

The effect of this change alone was measured on private builds that share one scheduler and one bench, over the bench
seeds 1 to 64 (``+seed=N``). The base row carries the stale-follow fix, without which seed 12 fails.

================================================  =====================  =====================
RTL, scheduler of commit c733660                  seed 1                 mean of 64 seeds
================================================  =====================  =====================
base                                              2.278, 2.280           2.169, 2.192
merge credit counted early                        not run                2.173, 2.180
and staging word released at its grant            not run                2.160, 2.171
and segmenter (this change)                       2.183, 2.183           2.150, 2.161
================================================  =====================  =====================

With the scheduler of the working tree at the end, seed 1 went from 2.218, 2.211 to 2.149, 2.166, and the mean of 64
seeds from 2.156, 2.180 to 2.157, 2.165.

Cycles of the window by cause, seed 1, scheduler of commit c733660:

========================================================================  ======  =====
cause                                                                     before  after
========================================================================  ======  =====
no egress beat: data only behind an enqueue on its slice (slot rule)      1,744   1,601
no egress beat: merge credit exhausted                                    776     118
no egress beat: slot in flight and no follow                              305     60
no egress beat: grant at the merge but not yet in the slice's turn state  54      88
no egress beat: turn handover (last word leaving, ``seg_go`` on its way)  107     139
no egress beat: no turn at the merge (scheduler)                          124     168
no egress beat: other                                                     9       5
``in_tready`` low: slice of the packet at the lead limit                  2,947   2,176
``in_tready`` low: other                                                  155     7
========================================================================  ======  =====

To bound what the slot rule costs, four variants that are not designs were run on top of this change (64 seeds):

=================================================  ==============
variant                                            mean of 64
=================================================  ==============
lead limit 127 instead of 64                       2.000, 2.056
no lead limit (enqueue always first)               1.984, 2.049
enqueue on a port of its own (behavioural memory)  2.030, 2.031
``MERGE_WORDS`` 16                                 2.149, 2.159
=================================================  ==============

The latency check of the project gives 8 cycles from grant to the first egress beat for every slice and carrier,
before and after.

Open and unchecked
------------------

Requirement 2 is not met. The workload runs at 2.149 and 2.166 cycles per segment at seed 1, and at about 2.16 over
64 seeds. Most of the remainder is the slot rule. Even with a separate enqueue port the workload stays at 2.03, lost
in turn handovers and grant latency, so meeting 2.000 needs a change of the architecture, which this run does not
make. The derivations of both credit loops in the specification are left as they were.

In the run ``test=small_packets`` (scheduler of commit c733660) the two carriers had two turns outstanding in 3,351
of 20,000 carrier-cycles. In 9,988 of the others the free credit was under ``TURN_BUDGET``, since 256 segments of
credit hold two turns of 128 only while the framer holds none, and in 4,119 a grant of the carrier was already in the
scheduler's pipeline.

The changed RTL was synthesized at the slow corner and not placed. For ``qm_slice`` the estimate went from -0.495 ns
WNS and -2.47 ns TNS to -0.477 ns and -3.16 ns, and the worst paths start in the flow table's compute stage and pass
no changed logic. At the top, with the partition's slow view, the segmenter's worst endpoint (a credit counter) went
from -1.10 ns to -0.17 ns. The slot grant now drives the ``enq_credit`` output register, a path that has not been
timed after placement.

The bench has no directed case for the stale follow. It was seen only at seed 12 of the workload on the earlier RTL,
where the kill fired once in 64 seeds with the fix, and it did not occur in 32 seeds of the workload on this RTL.
Coverage, mutants, gate-level simulation and the four-state simulation were not run. In ``test=one_carrier`` seed 5
still fails its own condition that the flows of the budget case stay backlogged (7 of 8 seeds pass, against 2 of 8
before). Seed 1 passes.

Handover buffer at the merge (not adopted)
==========================================

This run tried to remove the two causes that the record above leaves open: the slot rule on the receiving slice and
the handover gap at the merge, in which the next turn of a carrier starts only after the current one has ended there.
The change tried is the handover buffer, specified in the OLOT-TM specification, section Handover, of commit e737942
on branch ``handover-buffer``. It is not part of the signed-off design. It was neither synthesized nor laid out, it
gains for one carrier alone, and it adds two partition ports and about 1,100 flip-flops at the top, so the main line
keeps the merge without it. The next turn of a carrier on another slice reads up to 8 beats ahead into one buffer at
the merge, which leaves first when the current turn ends, so that turn follows without the 7 idle cycles. A slice
gives an ahead slot only when none of its current turns can use the slot.

Cause
-----

The design review of the change (rows T1 and T2) shows that one carrier over four slices cannot reach 2.0 cycles a
segment out while ingress runs at line rate over the four slices. Only one turn of the carrier sends at a time, a
quarter of the ingress lands on its slice, and that slice has one slot every 2 cycles for both. A turn of 64 segments
then takes at least 160 cycles, about 2.5 cycles a segment, whatever the slot rule, and 2.0 is the exact ceiling
even with ingress off. Reaching 2.0 would take two slices dequeuing for one carrier at once, with a reorder store of
a whole turn for each carrier (about 35,000 flip-flops). The remaining loss of ``test=one_carrier`` lies above that
bound, in the slot rule: a packet that arrives at the slice of the current turn holds that turn for up to 64 slots.

In the workload the four carriers already filled each other's handover gaps, so the buffer gains little there. The
slot rule still causes most of the loss, and none of the attempts below removed it without a larger loss elsewhere.
The cycle-cause table of the record above was not made again, because its probe is not kept and was not rebuilt
for this run. The bench's own count of cycles with ``in_tready`` low went from 1,758 to 1,761 at seed 1.

Attempts
--------

Each attempt was a private build of the bench and the RTL (Verilator, the sign-off bench's sources), run with
``+test=workload`` and ``+test=one_carrier``. Attempts 1 to 4 were built on the scheduler before the fix for grant
candidates dropped on short credit was merged, and the last two rows after it. Figures are cycles a segment in and
out for the workload and out for one carrier.

====  =========================================================  ==========================  ==================
row   RTL                                                        workload, seeds 1 / 2 / 3   one carrier, seed 1
====  =========================================================  ==========================  ==================
0     before, scheduler before the merge                         2.141, 2.122 / 2.183,       2.975
                                                                 2.179 / 2.228, 2.240
1     handover buffer, ahead slots like any dequeue slot         2.170, 2.165 / 2.115,       2.837
                                                                 2.111 / 2.175, 2.178
2     1 with grants that pass over classes whose head flow lies  2.219, 2.199 / 2.222,       2.690
      in the receiving slice                                     2.226 / 2.215, 2.209
3     2 with dequeue first while the merge holds at most one     2.659, 2.662 / 2.720,       2.515
      word outside the slice (bounded by a dequeue lead of 64)   2.721 / not run
4     1 with ahead slots that never win a contested slot and     2.139, 2.169 / 2.108,       3.131
      do not raise the lead                                      2.125 / 2.171, 2.191
====  =========================================================  ==========================  ==================

The receive-aware grants of row 2 helped one carrier and slowed the workload at every seed tried. Row 3 gave one
carrier most, but its test of need fires nearly always in the workload, where the merge buffers run almost empty, so
ingress stalls behind dequeue. Row 4 left the owner without slots on a receiving slice and lost one carrier's gain.
Rows 2 to 4 were not kept. Row 1 took slots from the other carriers' current turns on the owner's slice, which the
kept design avoids by giving ahead slots the lowest place in the slice's rotation.

Results
-------

Seeds 1 to 8 of both tests on private builds of the RTL of commit c065afa (before) and of this change (after), with
the same bench and scheduler. Every run passed.

=========  ===============  ===============  ===========  ===========
seed       workload before  workload after   one carrier  one carrier
                                             before       after
=========  ===============  ===============  ===========  ===========
1          2.141, 2.122     2.140, 2.135     3.015        2.913
2          2.183, 2.179     2.151, 2.177     2.961        2.793
3          2.116, 2.115     2.111, 2.131     3.063        2.813
4          2.156, 2.203     2.139, 2.169     3.046        2.660
5          2.166, 2.173     2.151, 2.145     3.227        3.041
6          2.163, 2.155     2.202, 2.195     2.903        2.764
7          2.138, 2.150     2.084, 2.089     2.776        2.756
8          2.116, 2.124     2.188, 2.187     2.911        2.990
mean       2.147, 2.153     2.146, 2.154     2.988        2.841
=========  ===============  ===============  ===========  ===========

One carrier gains about 5% on the mean and at 7 of 8 seeds. The workload is unchanged on the mean, and at seed 1 its
egress is 0.013 cycle a segment slower. The sign-off bench on commit 97e04a3 (``signoff run signoff/olot_tm.toml
--only design,bench -j 3``) passed 16 of 16 items and gave the same seed-1 figures: 2.14 and 2.135 in the workload
and 2.913 for one carrier. Its short-turn phase of ``test=one_carrier`` passed at seeds 1 and 2 on a private build.

The change adds the handover buffer of 8 words of 138 bits at the top (about 1,100 flip-flops, with their clock
gates), a 4-bit count and an ahead bit in each slot stage of the slice, and two partition ports (``seg_ahead``,
``seg_ahead_word``). Synthesis was not run for it, so no cell count is given.

The latency check (``tests/latency``) on commit 97e04a3 measured 8 cycles from grant to the first egress beat for all
16 slices and carriers, against the bound of 9, as before.

Open and unchecked
------------------

Requirement 2 is not met. The workload stays at about 2.15 cycles a segment each way, mostly for the slot rule, and
one carrier at about 2.84, against a bound of about 2.5 that the slot structure sets. The message model checks the
handover with one carrier, one packet per flow and a buffer of one word only. Counterexamples C6 and C7 of the model
have no directed bench case, and no bench phase aims a range delete at an owner with words in the handover buffer.
Coverage, mutants, synthesis, timing and the four-state simulation were not run on the change.

Workload over 100,000 seeds
===========================

Until this run the integration notes and the README gave the largest figure of the workload over seeds 1 to 12,
2.219 cycles a segment each way, as one that holds for its traffic at every seed. This run measured the spread of
the workload over many seeds to set a figure that a single run keeps at any seed. Neither the RTL nor the bench was
changed for it.

Run
---

The top's sign-off bench was built on commit b539c94 (``signoff run signoff/olot_tm.toml --only design,bench -j 8``).
Its bench item passed 16 of 16 checks and gave 2.219 in and 2.187 out at seed 1, as in top-release-1.2; the RTL and
the workload test are those of release 1.2, and the bench differs from it only in ``test=registers``.
``tests/throughput/workload_seeds.py`` then ran ``test=workload`` on that build at seeds 1 to 100,000, 14 runs at a
time on 15 cores, in 53 minutes, with a bound of 2.41, the figure first drawn from seeds 1 to 10,000. All 100,000 runs
ended with BENCH PASS and printed both figures, and none was above 2.41. Seeds 1 to 10,000 had been run before on the
bench build of top-release-1.2 with a shell loop and gave the same figures to three decimals at every seed. The two
steps ran as separate commands with these settings; ``make throughput-seeds`` runs the same two steps with 8 runs at a
time and the bound 2.44, and ``make throughput-seeds SEEDS_LAST=24`` ran end to end on the same tree and passed, with
none of its 24 runs above 2.44.

=================  ===============  ===============  ============  =====================
seeds              largest in       largest out      mean in, out  standard deviation
=================  ===============  ===============  ============  =====================
1 to 12            2.219 (seed 1)   2.219 (seed 7)   2.159, 2.166  0.040, 0.039
1 to 100           2.220 (24)       2.225 (87)       2.153, 2.164  0.031, 0.032
1 to 1,000         2.247 (650)      2.277 (650)      2.151, 2.162  0.033, 0.032
1 to 10,000        2.304 (1130)     2.308 (1130)     2.150, 2.161  0.034, 0.033
1 to 100,000       2.327 (28027)    2.339 (28027)    2.150, 2.161  0.033, 0.032
=================  ===============  ===============  ============  =====================

The least figures were 2.035 in (seed 30525) and 2.049 out (seed 4777). Runs of the 100,000 above a figure, in or
out:

======  =============  ========  =========
figure  in or out      in        out
======  =============  ========  =========
2.219   4,853          2,423     4,434
2.25    725            329       653
2.28    66             24        57
2.30    16             5         14
2.32    1              1         1
======  =============  ========  =========

Figure
------

The figure given for any seed is 2.44 cycles a segment in and out: the largest of the 100,000 runs, 2.339 out at
seed 28027, with a margin of 0.1 added and rounded up. The margin is about three standard deviations of the runs.
Above 2.25 the number of runs over a figure fell about tenfold for each 0.03 cycle; were that to go on, a run above
2.44 would come less often than once in 10^8 runs, which is an extrapolation and was not measured. The figure holds
for the traffic of OLOT-TM integration, Flow IDs, and is not a worst case of the design for other traffic.

Checks of the sweep
-------------------

The sweep was seen to fail on bad input. On the bench build of top-release-1.2 at seeds 1 to 12 with a bound of
2.2 it failed and listed seeds 1 (2.219 in, 2.187 out), 7 (2.219, 2.219) and 12 (2.178, 2.203). It failed with no
bench executable at the given path, and at every seed with a stand-in executable that printed both figures but no
BENCH PASS, and with one whose ingress figure line did not hold a number.

Open
----

The figure rests on random runs and is not a bound proven for the design. The sustained workload's goal of 2.0
stays open as ``signoff/pending`` lists it, and the sign-off judges the seed-1 figures.
