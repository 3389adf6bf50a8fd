Delete and turn fix of qm_slice
===============================

Design review row F1 is mended in the turn engine of the slice. The bench runs and layouts below were made at
commits 1949dd5 and 932df54, with the partition's RTL at 9ae6c24 as the reference, which is the RTL of the closure
run.

Cause
-----

The turn engine marks a turn busy towards the delete unit while a read of its flow is in flight or a packet is
partly sent. At the last word of a packet that did not end the turn the mark fell, and a delete of the flow that
was already waiting went ahead. The follow read of the next packet was killed, the turn stopped until the delete
had committed, and it then read the head again. The delete had taken the next packet, so the turn found its flow
empty and ended with a data-less word. The specification (Model checking) puts that packet in service from the last
word of the one before.

Fix
---

Each turn has an in-service register, set when its first segment is retired and cleared when a new turn takes the
context. It keeps the busy mark high until the turn end, and the turn's own slots go on while a delete of its flow
waits. A delete therefore waits for the turn end and starts at the packet after the last one sent. Before the
first segment is read, a waiting delete still goes first and the turn reads its head again, as before. The kill of
the follow read for a waiting delete is gone, and the busy mark now comes from one register bit where it compared
the packet count.

Commit 1949dd5 held the register as a field of the turn context. Commit 932df54 moved it to a register of its own,
because the wider context changed the synthesized netlist enough to widen the die (run slice-f1-a below).

Bench
-----

The partition bench no longer counts data-less turn ends after data in ``test=delete`` and fails on them in every
delete run (commit 4c45ed4). The runs below were made in a local Verilator build of the partition bench with the
sign-off command's memory models and options. On the RTL before the fix the stricter bench fails::

  ERROR cycle 8020: turn 396: word without data (turn end 1) after 5 segments, last data word at cycle 7986,
  next packet of flow 174 stored at cycle 7017, delete of the flow from cycle 7974 to 8014
  BENCH FAIL delete_race: 2 errors

=========================  ===============================  ===============================
run                        RTL at 9ae6c24                   RTL at 932df54
=========================  ===============================  ===============================
``test=delete,seed=3``     fails, 3 errors                  passes
``test=delete_race``       fails at seeds 1 and 3 (2 and 3  passes at seeds 1 to 60
                           errors), at 34 of seeds 1 to 40
turns, credit, delete,     not repeated                     pass at seeds 1 to 30 each
drops, reset
=========================  ===============================  ===============================

The sign-off runs ``--only design,bench`` of ``qm_slice`` and of ``olot_tm`` at 932df54 pass all 12 runs of the
top's bench (about 7 s of simulation together), and every figure that the bench prints equals the closure run's,
2.141 and 2.122 cycles a segment for the workload and 3.015 for one carrier among them.

The sign-off run ``--only coverage,mutants`` of ``qm_slice`` at 932df54, which also runs the partition bench with
its two new runs, passes in 752 s. All eight partition bench runs pass in it.

=================  ===================  ===================
figure             08d485f              932df54
=================  ===================  ===================
mutants, all       26 of 30 (86.7%)     26 of 30 (86.7%)
mutants, control   20 of 20 (100%)      20 of 20 (100%)
line coverage      99.15% (938 of 946)  98.95% (943 of 953)
branch coverage    98.06% (354 of 361)  97.78% (353 of 361)
=================  ===================  ===================

Mutants 5, 20 and 31 survive because they change only a turn with its discard bit set or two turns of one carrier
on the same flow, and mutant 32 because it tags idle link reads as delete reads. The record "Partition bench of
qm_slice" explains why no port sequence shows these. The branch lost is the one that gives back a segment to the turn's count after a stale follow read
(``follow_stale`` in ``qm_turn_engine``). A waiting delete used to reach it as well, and no sign-off run reaches it
now. In 240 local runs of the partition bench it was reached once, at ``test=turns +seed=33``.

Layout
------

Each layout was made with ``make slice-def SLICE_THREADS=3`` or ``4`` in an empty build folder and timed with
``signoff run signoff/qm_slice.toml --only timing``. The reference run repeats the closure run's figures exactly,
so the flow gives the same layout for the same RTL.

======================  ==================  ==================  ==================
figure                  slice-f1-ref        slice-f1-a          slice-f1-b
                        (9ae6c24)           (1949dd5)           (932df54)
======================  ==================  ==================  ==================
synthesized cells       11,048              11,301              11,057
cells after routing     16,477              16,875              16,453
die (um)                1,295.5 x 1,194.5   1,298.4 x 1,194.5   1,295.5 x 1,194.5
setup, slow (ns)        +0.201              +0.169              +0.148
hold, fast (ns)         +0.094              +0.117              +0.092
worst setup path        ``del_flow[1]`` to  flow table to free  ``del_count[3]`` to
                        its input register  list                its input register
======================  ==================  ==================  ==================

None of the worst paths passes through the changed logic. In slice-f1-b the worst setup path is an input port of
the delete interface, which meets its port budget of 7.0 ns by 0.148 ns, and the worst hold path is the data input
of an SRAM, as in the reference. The die of slice-f1-a is 2.9 um wider, which the top's strip would have to take,
and slice-f1-b keeps the partition's outline, so it was adopted.

Not run
-------

The sign-off run ``--only rtl,structure,equiv`` of ``qm_slice`` at 932df54 passes: the synthesized netlist's 3,408
registers and 224 outputs are proved equal to the RTL, and the routed netlist's to the synthesized one, with
``scan_en`` at 0. The sign-off run ``--only gatesim`` passes the top's 12 bench runs on the synthesized and the
routed netlist from three random starts and from all ones (598 s). ``make model`` passes unchanged at 932df54 (the three models and the five counterexamples). The
models were not extended, because the message protocol did not change and the pipeline model's delete already
waits for the turn to end.

The partition's full sign-off was not repeated on the new RTL: DRC, LVS, antenna, power and IR drop, the partition's
views and the top's layout on them, flat timing and the scan shift simulation. The gate-level runs do not include
the partition bench, which the sign-off command runs only for coverage and mutants.
