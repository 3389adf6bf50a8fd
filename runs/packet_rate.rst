Packet rate
===========

Requirement 2 holds at the packet rate too: 64-byte packets sent back to back on flows of all four slices and two
carriers, with every flow's quantum at least one packet and ``TURN_BUDGET`` and ``CREDIT_LIMIT`` at their reset
values, must move one segment in and one out every 2 cycles. The bench run ``test=small_packets`` holds this case in
its first phase (eight flows per carrier over the four slices, ``FLOW_QUANTUM`` 4, which is 64 bytes, the framer
model as in the workload) and prints ``FIGURE packet_rate_ingress_cycles_per_segment`` and
``FIGURE packet_rate_egress_cycles_per_segment``. The sign-off command judges both against the goal of 2.0.

Cause
-----

The cycle-cause probe (``make throughput-causes``, ``tests/throughput/``) gives every carrier-cycle of the window of
carriers 0 and 1 one cause, taken from the scheduler's own terms in priority order, and every egress cycle one
state. It runs the top bench in the simulator (runner of commit a00174f), and its segment counts repeat that run's
figures to three decimals. The two columns give the same window of 10,000 cycles at ``+seed=1`` on the RTL of release 1.0
(3.250 cycles a segment in and 3.880 out in the simulator) and with the change below (2.668 and 3.198). A grant
needed a free credit of ``TURN_BUDGET`` in the first column and needs one maximum packet in the second. The sign-off
command's bench, which runs in Verilator with its own random streams, gives 3.256 and 3.894, and 2.636 and 3.157.

==================================================  ==============  ==============  ===============
cause, carrier-cycles of carriers 0 and 1           release 1.0     this change     share after
==================================================  ==============  ==============  ===============
grant candidate issued                              1,289           1,564           7.8%
two turns outstanding                               3,056           10,097          50.5%
grant in the scheduler's stages 0 to 2              3,866           4,692           23.5%
free credit under what a grant needs                10,254          3,103           15.5%
free credit short with a reservation on its way     1,227           12              0.1%
issue slot taken by another operation               287             528             2.6%
no grantable class, or class pointer moving         21              4               0.0%
==================================================  ==============  ==============  ===============

============================================  ============  ============
egress cycle                                  release 1.0   this change
============================================  ============  ============
beat sent                                     5,157         6,256
no beat, a turn open and nothing buffered     4,259         3,736
no beat, no turn open                         584           8
============================================  ============  ============

The free credit was under ``TURN_BUDGET`` in half of the carrier-cycles. A turn reserved its whole budget of 128
segments, so 256 segments of credit held two turns only while the framer held none of their segments, and a
carrier's second turn waited for the framer to return every segment of the first. Each turn of a 64-byte flow sends
one packet of 2 segments and returns 126 of its 128 at the turn end.

Fix
---

A grant now needs a free credit of one maximum packet (64 segments), since a turn starts a packet only while its
remaining budget covers one, and it reserves ``TURN_BUDGET`` or the free credit where that is less (OLOT-TM
specification, Carrier credit). A carrier has at most one grant candidate in the scheduler's pipeline, so the budget
is taken from a free credit that already holds the last reservation, and an assertion checks at every grant that it
lies between 64 and the free credit. No segment waits for credit in the slice or the merge, because each turn still
holds its budget before it starts. The message model carries each turn's budget and passes at a budget of 3
segments against a limit of 5, and the change was reviewed before its RTL (design review, Credit reservation
change). Three bench phases that held a carrier with a ``CREDIT_LIMIT`` between 64 and ``TURN_BUDGET`` now hold it
under 64, as the new rule needs.

The credit cause falls from 51% to 16% of the carrier-cycles, and what remains of it is the few cycles between a
turn end, which frees the turn's slot, and its returned credit, which reaches the count two cycles later. Both
carriers now have two turns outstanding in half of their cycles. A turn holds its slot from its grant through the
grant-to-egress latency of 8 cycles, its 4 beats and the turn end's return to the scheduler, about 19 cycles for 2
segments, so two turns of a carrier give at most about 0.21 segment a cycle and two carriers about 0.42, 2.4 cycles
a segment. At the egress port, a turn is open and nothing is buffered in 37% of the cycles.

Results
-------

The sign-off bench at seed 1, in the release 1.0 run and on commit 70c25b9, which holds this change and the bench
changes of the same release (``signoff run signoff/olot_tm.toml --only design,bench,mutants``):

===========================================  =================  =================  =================
figure, cycles a segment                     release 1.0        this change        goal or check
===========================================  =================  =================  =================
workload, in and out                         2.141, 2.122       2.219, 2.187       goal 2.0
one carrier over four slices, out            3.015              2.863              goal 2.0
packet rate, in and out                      3.256, 3.894       2.636, 3.157       goal 2.0
quantum of 16 bytes, in and out              not measured       4.858, 6.704       out at most 15.25
line rate into an idle slice, per beat       1.000              1.000              check 1.0
line rate, contended slice, in and out       not printed        4.000, 4.000       4.0 and 8 cycles
line rate against a backlog, in and out      3.908, 4.080       3.973, 4.024       4.4 in, 4.0 out
===========================================  =================  =================  =================

The workload at seed 1 is slower, while its mean over seeds 1 to 12 barely moves (2.152 and 2.160 before, 2.159
and 2.166 after). A second turn of the carrier is now granted with less than ``TURN_BUDGET`` and ends on its budget
sooner. The backlog figures also moved because the line-rate run's earlier phases changed. The top's mutants stay
at 27 of 30 and 18 of 20 in control logic.
Synthesis gives 39,964 cells for the top's own logic in the release 1.1 run, against 40,383 in release 1.0, with
this change and ``test_mode`` held at 0 in the flow's mode together, and 11,053 for the partition in both. The two
effects on the top were not separated. The latency check (``tests/latency/check_latency.py``) gives 8 cycles from
grant to the first egress beat for every slice and carrier, against the bound of 9, as before.

Attempts
--------

The goals stay missed. Three changes were tried, each on a private build of the bench with the tree of this change
or of release 1.0, over seeds 1 to 12 (means):

==============================================  ==================  ==================  ===============
variant, mean of seeds 1 to 12                  packet rate in,     workload in, out    one carrier out
                                                out
==============================================  ==================  ==================  ===============
release 1.0                                     3.282, 3.929        2.152, 2.160        3.031
capped reservation (this change)                2.660, 3.187        2.159, 2.166        2.968
``TURN_BUDGET`` reset value 64, old rule        2.597, 3.108        2.136, 2.153        3.534
capped reservation and early ``seg_go``         2.605, 3.119        2.144, 2.161        2.969
==============================================  ==================  ==================  ===============

* A ``TURN_BUDGET`` reset value of 64 with the old rule leaves 128 segments of credit for the framer and two turns
  of one packet each. It gives the same packet rate as the capped reservation, but every turn of a large-packet flow
  then sends one packet. One carrier's egress falls to 3.534, and at seed 6 ``test=one_carrier`` fails its share
  check at a ``TURN_BUDGET`` of 64 (2.711 against about 2). It also changes a register's reset value.
* Raising ``seg_go`` for a carrier's next turn once every word of the current one is in the merge's input buffers,
  with the merge sending a buffer's head only while its turn is current, hides part of the handover. It keeps
  packets in order, and it cannot deadlock by the argument that each waiting word waits only for words that entered
  a buffer before it, though the message model was not extended to check that. It gains 0.06 and 0.07 cycles a
  segment, because the turn slot, not the handover, is what the case runs short of.
* The capped reservation is the change kept.

Meeting 2.0 needs a carrier to hold a third turn while two are in flight, and credit for it. With the capped rule
the second turn takes all the credit that is left, so a third turn also needs budgets sized for three turns, and the
merge's turn order, the scheduler's turn table and the slice's turn state all change (design review, row T2). That
change is not made here.

Checks seen to fail
-------------------

Each new check was run once on a bad input in a private build, none of which is kept: the assertion
``budget_within_credit`` fires in ``test=registers``, ``test=list_race`` and ``test=one_carrier`` on a scheduler that
gives every grant the whole ``TURN_BUDGET``; the late-credit share check of ``test=one_carrier`` fails with a bound
of 1,000 bytes (32,192 and 33,408 bytes sent); the partition bench's check of the end flags fails in five runs on a
turn engine whose budget end ignores the empty flow; the message model's ``BUDGET_CAPPED`` switch brings back its
counterexample.

Open and unchecked
------------------

* The packet-rate goals are missed, at 2.636 and 3.157 cycles a segment against 2.0, and listed in
  ``signoff/pending`` with the cause and the attempts above.
* The workload's seed-1 figures, which the goals judge, went from 2.141 and 2.122 to 2.219 and 2.187, although the
  mean over 12 seeds is unchanged to within 0.007.
* The attempts and the seed means were measured on private Verilator builds of the bench with a copy of the sign-off
  command's cell and macro models, and not in the simulator. The probe runs in the simulator only.
* The deadlock argument for the early ``seg_go`` attempt was not model-checked.
* No run reads ``CREDIT_FREE`` while the free credit is negative (design review, row C5), and no run counts how
  often a ``CREDIT_LIMIT`` write met a grant candidate on its way.
* The bound for quanta below one packet (15.25 cycles a segment) is sound but loose against the 6.704 measured.
