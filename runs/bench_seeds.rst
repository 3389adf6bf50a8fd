Flow share of the registers run across seeds
============================================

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
A later step of the same run, in which a quarter of the class queues are shaped at a time, failed at Verilator seeds
10 and 24 and at the simulator's seeds 2 and 4 (for example 512 bytes sent in 4,000 cycles against a floor of 600).
That step was not examined. The other tests of the bench, gate-level simulation and seeds beyond 24 were not run.
