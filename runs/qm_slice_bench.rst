Partition bench of qm_slice
===========================

The partition was tested only in place, through the top's bench, which caught 25 of the 30 mutants that the sign-off
command draws (at least 26 needed). The five survivors need port sequences that the top never makes, and one of them,
the lost reset of the grant input register (mutant 16), needs a grant presented while the partition is in reset. The
partition bench ``qm_slice_tb`` (``tb/qm_slice_tb.sv``) drives the ports of one ``qm_slice`` as the top does, and
also at the limits that the OLOT-TM interface allows. It is written from the OLOT-TM interface and specification, and
its model is a scoreboard inside the bench.

What the bench checks
---------------------

The bench plays the segmenter, the discard distributor, the register file, the scheduler and the egress merge. It
holds a staging credit count from 0 after reset, sends each segment as one or two beats against a credit, grants
turns only to listed flows with at most two turns a carrier on different flows, and keeps a merge input buffer of
``MERGE_WORDS`` words that it drains at random, returning one ``seg_credit`` pulse a word. Some grants go to turns
of other slices, so ``seg_go`` of a carrier stays low while another slice holds its oldest turn. A new grant of a
carrier follows the last turn end of that carrier at the merge by at least two cycles.

* Data: every byte sent equals the byte enqueued for that flow, packets leave whole and in order, and
  ``seg_keep``, ``seg_seg_last`` and ``seg_pkt_last`` match the packet's length.
* Turns: words come only for the carrier's current turn and while ``seg_go`` was high, a packet starts only with
  positive allowance and a budget of 64 segments or more, the turn end fields (flow, bytes, segments, deficit,
  empty, budget) match what was sent, a turn does not end early, and an empty end leaves no packet whose last beat
  came 48 cycles or more before the grant.
* Credit: no word beyond ``MERGE_WORDS`` plus the pulses returned. With ``seg_credit`` held, exactly
  ``MERGE_WORDS`` words leave, and two more pulses let exactly one two-beat segment through.
* Deletes: after each delete the bench reads ``DEL_SEGMENTS``. Packets never sent must match the deletes run by
  run, a single delete must stop at the packet holding its last segment, and a packet that started on egress is
  never cut.
* Activations: one ``evt_valid`` for a flow with a packet that is not listed, held when its flow is in a turn and
  listed again at an empty turn end, and every flow with data listed by the end of the drain.
* Drops: ``FLOW_LIMIT`` written to 20 drops the packets that would take a flow over it, the free list running out
  drops the open packet, abort markers free their segments, and the counters ``FREE_SEGMENTS``, ``ENQ_PACKETS``,
  ``DEQ_PACKETS``, ``DROP_PACKETS`` and ``DEL_SEGMENTS`` match the scoreboard after each step.
* Resets: ``rst_n`` is asserted inside a cycle in mid-traffic for its minimum of 4 cycles. While it is low and in
  the cycle after it rises, the bench presents a staging beat, a delete, a register write, a grant, a credit pulse
  and ``seg_go`` on all carriers. No output may be active, the first staging credits come one a cycle no sooner
  than 256 cycles after reset, the counters and ``FLOW_LIMIT`` read their reset values, and traffic after the
  reset must come out whole. After the last reset a segment is sent in the cycle in which the first staging
  credit arrives. The registers are read once all four initial credits are in, not in the first cycle.

The OLOT-TM interface was silent on five rules that the bench needs, and they now stand in its Partition ports
section: the reset stage inside the partition and the inputs it ignores, that an abort marker follows an open packet
and how drops around it are counted, that all 256 segments can be allocated, that a packet is linked within 48 cycles
of its last beat, and that a slice may hold a single merge credit until a second lets it send a two-beat segment.

Runs
----

Each run takes well under a second. The figures are the summary lines of the runs with no mutant on, in the
mutant run at commit ae54a0f.

=====================  ===================================================  ==================================
run                    content                                              packets, turns
=====================  ===================================================  ==================================
test=turns,seed=1      1,500 random packets on 24 flows, merge credit held  1,500 packets, 2,333 turns
                       6 times
test=turns,seed=6      the same at another seed                             1,500 packets, 2,349 turns
test=credit,seed=2     all merge credit held, then two pulses               6 packets, 2 turns
test=delete,seed=3     deletes of idle flows, then 40 against turns         524 stored, 480 sent, 1,207 turns
test=drops,seed=4      flow limit, aborts, empty free list                  10 stored, 5 dropped, 116 turns
test=reset,seed=5      three core resets, two in mid-traffic                175 packets, 323 turns
=====================  ===================================================  ==================================

Mutants
-------

Both runs are ``signoff run signoff/qm_slice.toml --only design,bench,coverage,mutants -j 4``, before (the top's
bench alone, commit ae6ba2e) and after (with the partition bench, commit ae54a0f). The lines of the second::

  PASS  coverage     3 of 3 items passed, 934 s
  FAIL  mutants      2 of 3 items passed, 1098 s
        fail pending/all: nothing fails under the pending row qm_slice:mutants:all: remove the row
        note: all: 83.3% by the design's own bench alone, which is what binds at a release

================  ===================  ===================
figure            before               after
================  ===================  ===================
mutants, all      25 of 30 (83.3%)     26 of 30 (86.7%)
mutants, control  20 of 20 (100%)      20 of 20 (100%)
line coverage     98.94% (936 of 946)  99.15% (938 of 946)
branch coverage   97.51% (352 of 361)  98.06% (354 of 361)
================  ===================  ===================

A third run at commit 08d485f, with that pending row removed, gives the same figures and passes (1,169 s)::

  PASS  bench        15 of 15 items passed, 993 s
  PASS  coverage     3 of 3 items passed, 993 s
  PASS  mutants      2 of 2 items passed, 1169 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release

The partition bench's ``test=reset`` catches mutant 16, the lost reset of the grant input register, with the
grant that it presents in the last cycles of reset. The other mutants caught by both benches are first caught by
the top's runs, which come first. The pending row of the mutants was removed, as the command asks. An extra bench
does not count at a release, where the top's bench alone gives 83.3%, so a release run will miss the bar again
unless the partition bench becomes the design's own bench.

The four survivors need sequences that the OLOT-TM interface rules out or that no port shows:

* 5 changes only a turn whose discard bit is set, which needs a head read of the flow in flight when a delete of
  that flow commits. The delete holds those reads from its request to its commit.
* 20 and 32 change only two turns of one carrier in one slice on the same flow, and the scheduler has at most two
  turns of a carrier outstanding, on different flows (OLOT-TM interface, Turns).
* 33 tags idle link reads as dequeue reads, a tag that only a dequeue read takes.

Failures on bad input
---------------------

The bench was built with the sign-off command's mutated RTL and run with mutant 16 on. ``test=reset`` failed at
seeds 1 and 2, because the grant presented in the last reset cycle was taken and served ahead of the first real
turn of its carrier::

  ERROR cycle 2023: turn 91: end flow 135, expected 7
  ERROR cycle 2023: turn 91: end deficit 1000, expected 63
  ERROR cycle 2183: flow 33: turn 100 sent a packet that is not stored (1 stored)

The strict form of the delete run, ``test=delete_race``, fails on the design as it stands at seeds 1 and 3, and
passes at seed 2. A turn that has sent the last word of a packet without a turn end, and so goes on, ends with a
data-less word when a delete of its flow takes the next packet, which had been linked long before::

  ERROR cycle 1518: turn 36: word without data (turn end 1) after 3 segments, last data word at cycle 1367,
  next packet of flow 61 stored at cycle 1224, delete of the flow from cycle 1343 to 1512
  BENCH FAIL delete_race: 3 errors

The OLOT-TM specification (Model checking) puts that packet in service from the last word and out of a delete's
reach. No byte is lost and the turn end fields match what was sent, so the sign-off run ``test=delete,seed=3`` counts
these ends (3 of 1,207 turns) and checks the rest. The fault is row F1 of the design review and stays on the pending
list with its failing run. It was found after RTL freeze and the RTL was not changed.

Deletes at the start of a turn
------------------------------

The top's ``test=delete`` gained a phase for the row "dequeue and range delete of one flow" of the OLOT-TM
interface (Colliding requests). An idle flow of slice 1 gets three packets of 1 to 96 bytes, and a delete of 1 to 4
segments follows the last beat after 0 to 31 cycles, in 64 rounds, while another flow of the slice sends on a second
carrier. The scoreboard fails a repeated packet and a packet sent after a delete passed over it. The drain then
reads ``DEL_SEGMENTS``, which must equal the segments stored and not sent, and ``FREE_SEGMENTS``, which must be 256.

A throwaway copy of the RTL with a print in the turn engine, run with the new bench, showed what the phase reaches.
In the phase 22 delete commits met a waiting turn of their flow, and in every one the turn's head read was still
held back by the delete. Over all twelve runs no turn had its discard bit set. A second copy that lets a turn read
its flow while a delete of the flow is under way, and drops the discard branch, fails the phase (a packet that
matches none given to the block, then a packet of 7,204 beats) and passes the other eleven runs and the rest of
``test=delete``.

The phase does not change the count. In the partition's mutant run with this bench (621 s) the top's bench catches
25 of 30 (83.3%), and its five misses are 16 (the grant input register without reset) and four that no port shows:

* 5 changes only a turn whose discard bit is set, which needs the head read in flight when a delete of the flow
  commits. The delete holds those reads from its request to its commit, and its own flow table read and chain walk
  outlast a head read.
* 20 and 31 change only a pending turn on the flow of the active turn of the same carrier, and the scheduler has at
  most two turns of a carrier outstanding, on different flows (OLOT-TM interface, Turns).
* 32 tags idle link reads as dequeue reads, a tag that no unit decodes.

Not run
-------

The partition bench runs only in the sign-off command's RTL simulation, for coverage and mutants. It was not run on
the synthesized or routed netlist, nor in the simulator of ``tools/``. It does not measure throughput, and it does
not cover the scan ports, which it holds at 0. It does not judge ``seg_end_budget`` on a turn that also ends empty,
which the OLOT-TM interface leaves open, and its merge model drains words at random without interleaving the carriers
of other slices.