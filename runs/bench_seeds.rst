Flow and class shares of the registers run across seeds
=======================================================

The registers run (``test=registers``) sets flow quantum 512 bytes on one flow and 1536 bytes on another of the same
class queue on carrier 2, lets the generator offer both for 2,000 cycles, and then expects the bytes sent in the
next 8,000 cycles to come to about 3:1 (2.4 to 3.6). At seeds 5 and 6 the ratio came to 2.063 and 2.000. The bench
of commit 9f912a2 was built as the sign-off command builds it (Verilator) and run at seeds 1 to 24, with a probe on
the scheduler's grant and turn-end ports and on the bench model's stored segments. The probe lived in a scratch copy
of the bench and changed no ratio.

Deficit round robin gives the quantum ratio only between flows that stay backlogged. The generator lists the
1536-byte flow in 2 of its 8 entries, which offers it about 4.1 to 4.2 bytes a cycle, while its three quarters of
carrier 2's framer pace come to about 3.6 to 3.8. At seeds 5 and 6 the flow held only 32 and 4 segments when the
window opened, against the 48 of one full turn, and it ran dry for the first 2,500 and 3,500 cycles of the window.
Each turn that ended empty removed the flow and cleared its unused allowance, as the OLOT-TM specification (Flow
DRR) requires, and the 512-byte flow, never empty, took the turns.

==============================================  ========  ========  ========
figure                                          seed 1    seed 5    seed 6
==============================================  ========  ========  ========
ratio, 1536-byte flow to 512-byte flow          2.879     2.063     2.000
segments of the 1536-byte flow at window start  50        32        4
turn ends of the 1536-byte flow, empty          4 of 19   12 of 24  15 of 26
mean bytes of its turns that did not end empty  1,546.3   1,542.7   1,545.8
allowance cleared at its empty ends (bytes)     280       11,604    13,715
mean bytes of the 512-byte flow's turns         517.6     514.5     521.7
cycles with carrier 2 short of credit           7,765     7,471     7,659
==============================================  ========  ========  ========

Every turn that did not end empty was served to its quantum, and no turn ended on its budget, so the scheduler does
what the specification asks. The step's premise fails, not the design. In scratch runs that kept the 1536-byte flow
backlogged, with a warm-up of 6,000 cycles or with the flow in 4 of 10 generator entries, all 24 seeds came to 2.81
to 3.17 and no turn of that flow ended empty. The bench as committed still fails at seeds 5, 6 and 20 (2.360), and the
miss stays listed. The step should build both backlogs before it measures and check in the bench model that neither
flow empties during the window.

The simulator of ``tools/`` orders events differently and gives other traffic at the same seeds: seeds 5 and 6 pass
there (2.553 and 2.493) and seed 7 fails (2.301), with 5 to 8 empty ends of the 1536-byte flow, by the same cause.
The other tests of the bench, gate-level simulation and seeds beyond 24 were not run.

Shaped class queues
-------------------

A later step of the same run shapes a quarter of the class queues at a time at 16 bytes in 64 cycles with a burst of
256 bytes, gives each shaped flow a quantum of 64 bytes, and expects each shaped queue to send 600 to 1,400 bytes in
4,000 cycles. It failed at Verilator seeds 10 and 24 (512 and 576 bytes) and at the simulator's seeds 2 and 4 (576
and 448 bytes). The same probe method was used, with the bucket, its refills and charges, and the scheduler's stage
2 grant candidates added.

The shaper works as specified. In each failing window the bucket's start value, plus 62 or 63 refills of 16 bytes,
less the part cut at the burst, less the turn-end charges, gives its end value exactly (32 + 992 - 304 - 512 = 208
bytes at seed 10). The OLOT-TM specification (Class DRR and shapers) makes the shaper a ceiling. It promises a
shaped class no minimum rate, so the lower bound of 600 bytes does not follow from it. The failing queues had no
stored packet for 818 to 2,191 of the 4,000 cycles, and their tokens sat at the burst for 864 to 2,159 cycles. The
class scheduler gives a class one flow turn, here 64 bytes, each time the carrier's class pointer reaches it, and the
failing carriers issued only 48 to 55 grant candidates in the window.

The probe also found a fault in the scheduler. A grant's credit reservation reaches the carrier's free credit three
cycles after the grant leaves stage 2, but the carrier counts as busy only while the grant is in stages 0 to 2. A
candidate issued 4 or 5 cycles after the carrier's last grant therefore sees free credit that does not count that
grant, and is dropped at stage 2 for short credit, after the carrier's class pointer has already moved past its
class. The class loses its turn and the round robin order between classes breaks. Over the shaped windows of seeds 1
to 24 this dropped 1,146 of 13,699 shaped-class candidates (8.4%) in the Verilator build. At seed 10 it dropped 2 of
the failing queue's first 3 candidates::

  PROBE c1 w1130 issue grant class 2 flow 2ea next 5
  PROBE c1 w1131 current_class 2 -> 5
  PROBE c1 w1133 stage2 grant candidate flow 2ea: candidate_valid 0 grant 0 skip 0 | listed 1 head_match 1 turn_free 1 credit_ok 0

The fault was found after RTL freeze and is not mended. The top would have to be synthesized and laid out again,
and its sign-off run repeated, so it stays listed. Keeping the carrier busy until the reservation has reached the
free credit, or moving the class pointer only on a stage 2 grant or skip, would mend it. With that change tried in a
scratch copy, the step still failed at 2 of 24 seeds in each simulator, and with a longer warm-up alone at 2 other
seeds, so the bench's bound needs its own change as well. The scratch change was not run against the other tests,
the formal model or the layout.

Class turns kept and checks held to the specification
-----------------------------------------------------

The lost class turn came from the issue stage reading a free credit that did not yet count the carrier's last grant.
The grant leaves stage 2, passes the stage 3 register and the registered credit step, and reaches the free credit
three cycles later, while the carrier counts as busy only while the grant is in stages 0 to 2. The issue stage now
computes, for each carrier, the budget still on its way (the stage 3 grant or the credit step) and issues a candidate
only while the free credit covers ``TURN_BUDGET`` plus that budget. A candidate that would have been dropped now
waits until the reservation has landed and the credit covers its own budget, its class keeps the pointer, and a
carrier with credit to spare issues as early as before. Moving the class pointer only on a stage 2 grant or skip was
not chosen. The pointer can also move in those three cycles when its class stops being grantable, so a late move
would need its own ordering rules, and a dropped candidate would still cost an issue slot.

The condition the probe looked for stays in the scheduler as the assertion ``credit_behind_reservation``: a grant
candidate issued while a reservation of its carrier is on its way must find ``credit_ok`` at stage 2. A second
assertion holds that at most one reservation of a carrier is on its way at a time, which the exact sum needs. The
scheduler of commit ae6ba2e with only the assertion added was built as the sign-off command builds it and failed it
at every seed from 1 to 24 of the registers run, 4,405 times in all (155 to 227 a run, with the run's error limit
raised to count them). The first lines at seed 10::

  [111227000] %Error: scheduler.sv:829: Assertion failed in olot_tm_tb.dut.u_scheduler.g_reservation[0].credit_behind_reservation: 'assert' failed.
  [128863000] %Error: scheduler.sv:829: Assertion failed in olot_tm_tb.dut.u_scheduler.g_reservation[2].credit_behind_reservation: 'assert' failed.
  [140681000] %Error: scheduler.sv:829: Assertion failed in olot_tm_tb.dut.u_scheduler.g_reservation[1].credit_behind_reservation: 'assert' failed.

The simulator of ``tools/`` gave the same on the old scheduler with the corrected bench, 4,289 failures over the 24
seeds and an exit code of 1 at each, and none with the fix.

The OLOT-TM specification (Flow DRR, Class DRR and shapers, Carrier credit) now states both guarantees with their
traffic condition. The quantum ratio holds only between flows that stay backlogged, and the shaper is a ceiling of
``SHAPER_BURST`` plus the refills and two turns, with no minimum rate. The registers run was changed to check
exactly that. The share step offers the 512-byte flow in 2 and the 1536-byte flow in 4 of 10 generator entries, caps
their stored segments at 128 and 224, opens the window only when they hold 96 and 160, and fails when either falls
to 40 or 88 stored segments in the bench model. A turn of quantum 512 or 1536 bytes in packets of 64 to 512 bytes
holds at most 39 or 87 segments, so a flow above that count cannot end a turn empty. The bound of 2.4 to 3.6 stays,
since about 25 rounds in the window leave the ratio within 2.85 to 3.17 by the specification's bound. The shaped
step keeps its ceiling and drops the floor of 600 bytes, which the specification never promised.

Registers run, Verilator as the sign-off command builds it. Before is commit ae6ba2e with the assertion added,
after is the fixed scheduler with the corrected bench. The lowest stored segments are those of the 512-byte and the
1536-byte flow in the window. The last column is the simulator of ``tools/`` on the fixed scheduler.

====  ============  ==========  ============  ===========  ==========  ==========  ======  ===========
seed  ratio before  assertion   checks        ratio after  lowest      assertion   after   simulator
                    before      before                     stored      after               ratio
====  ============  ==========  ============  ===========  ==========  ==========  ======  ===========
1     2.879         184         pass          2.936        86, 162     0           pass    2.838
2     3.216         185         pass          3.140        107, 161    0           pass    3.024
3     3.007         201         pass          3.091        111, 135    0           pass    3.071
4     3.054         192         pass          3.223        93, 99      0           pass    3.067
5     2.063         192         fail, share   2.942        86, 157     0           pass    3.158
6     2.000         187         fail, share   2.986        67, 162     0           pass    2.940
7     2.638         172         pass          2.924        91, 157     0           pass    2.920
8     2.758         196         pass          3.013        95, 143     0           pass    2.995
9     2.634         168         pass          3.120        102, 123    0           pass    3.113
10    3.002         160         fail, shaped  2.923        103, 151    0           pass    2.909
11    3.067         203         pass          3.196        110, 139    0           pass    2.807
12    2.904         196         pass          3.076        104, 174    0           pass    2.961
13    2.760         162         pass          3.024        100, 132    0           pass    3.113
14    2.866         155         pass          2.921        105, 143    0           pass    2.913
15    2.695         161         pass          3.009        108, 146    0           pass    2.947
16    3.161         174         pass          3.037        98, 138     0           pass    3.061
17    2.948         176         pass          3.057        82, 182     0           pass    3.111
18    2.967         170         pass          2.966        105, 157    0           pass    3.049
19    2.711         227         pass          2.885        100, 154    0           pass    2.849
20    2.360         185         fail, share   3.086        74, 154     0           pass    3.055
21    3.107         196         pass          2.787        93, 169     0           pass    2.853
22    3.211         190         pass          3.204        99, 175     0           pass    3.203
23    2.958         181         pass          2.967        101, 154    0           pass    2.915
24    2.444         192         fail, shaped  2.934        97, 148     0           pass    2.996
====  ============  ==========  ============  ===========  ==========  ==========  ======  ===========

The corrected checks do not see the fault. The old scheduler with the corrected bench passed the bench's own checks
at all 24 seeds in both simulators, with the same ratios as after the fix, because a lost class turn changes the
share between classes and not between the flows of one class. The assertion failed 4,343 times over those runs in
the Verilator build, so the fault is caught by the assertion alone. The backlog check was seen to fail on the old
traffic mix: the corrected step with the two flows back in 2 of 8 entries each and no caps failed at seed 6, with
the 1536-byte flow down to 70 stored segments (ratio 2.946). The other 23 seeds passed, so the fixed scheduler also
keeps that flow backlogged more often than the old one did.

The sign-off command ran the design and the whole bench of the fixed scheduler (run ``sb_bench``) and passed all 12
runs, which take about 9 s together. The workload gave 2.141 cycles per segment in and 2.122 out at seed 1, as
before. The run ``test=one_carrier`` gave 3.015 cycles per segment against 2.975 before. The change comes from the
candidates that now wait for a reservation to land. The old scheduler issued them, and a turn end that returned
credit in those three cycles could still let them through. Over seeds 1 to 4 the figure moved from 2.975, 2.974,
2.677 and 3.067 to 3.015, 2.961, 3.063 and 3.046, so seed 3 lost 14%. Counting the credit that turn ends are
returning in the same three cycles would win this back, at the cost of a three-input sum on the issue path, and
was not tried.

Synthesis, layout, timing and equivalence were not rerun for the new logic on the issue path, which adds a 9-bit sum
and compare ahead of the carrier pick. Coverage, mutants and gate-level simulation were not run. Seeds beyond 24 and
the other tests at seeds other than their own were not run. A register write that lowers ``CREDIT_LIMIT`` or raises
``TURN_BUDGET`` while a candidate is in stages 0 to 2 can still drop it, and no test provokes that case. The first
shaper step of the registers run still expects its shaped class to send at least half its rate in 10,000 cycles.
That follows from the specification only while the class stays backlogged, which the step does not check, and it
passed at all 24 seeds.
