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
