Closure run
===========

Both levels were built from a clean checkout of commit 8beaeff into an empty build folder and signed off with
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10``. The build holds the reshaped floorplan (record "Strip aspect
of the floorplan"), the top's RTL that connects the partitions' scan chains, the scheduler fix for grant candidates
dropped on short credit, the partition bench, partition views and flat timing at sign-off's wire capacitance, and
the top's DRC on the kit's main rules.

Partition
---------

The partition's run (slice-closure) ended ``SIGNOFF PASS qm_slice: 28 passed``. Its last check (DRC, with the kit's
extra rules) ended 2,712 s after the start. The partition bench brings the mutants to 26 of 30 (86.7%) and the
control mutants to 20 of 20. Setup slack is +0.201 ns at the slow corner and hold slack +0.094 ns at the fast corner,
the die is 1,547,473 um² against its goal of 1,560,000 um², and the routed utilisation is 52.32%.

Top
---

The top's first run failed its structure check::

  FAIL  structure    6 of 7 items passed, 32 s
          fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The scan stitch had hung the top's own flops after slice 3 on the net that the partition drove to ``scan_out[i]``.
The net kept the port's name after the port moved to the last flop, and the written netlist therefore drove
``scan_out[i]`` from slice 3 and from the chain's last flop. Equivalence and the scan shift simulation had passed on
the same layout, because both follow the instance pins rather than net names. The run was stopped, the stitch now
gives the partition's output a net of its own (commit d53618c), and the top was laid out again in the same build
folder. Only the top's stages from placement were redone, so the partition's database, views and passing report
stand. The top's sign-off and the project's own checks then ran as ``make signoff`` runs them, at commit a0a6567,
which adds only the throughput rows of ``signoff/pending`` and records to d53618c.

The top's run (top-closure) ended ``SIGNOFF OPEN olot_tm: 28 passed; open: goals``, and its last check (DRC) ended
2,262 s after the start. DRC passes on the kit's main rules, LVS, equivalence and the RTL check pass, and the levels
check passes on the partition's PASS. The goals left open are the workload's throughput (2.141 in and 2.122 out, at
most 2.0) and one carrier's egress (3.015, at most 2.0). Their causes and attempts stand in ``signoff/pending`` and
in the record "Throughput of the sustained workload". The die-area goal is met.

Own checks
----------

Every own check of ``make signoff`` passed: flat timing and the rebudget proposal, the scan shift of both levels
(4 chains of 851 flops in the partition; 6,226, 6,226, 6,226, 6,227 and 110 at the top), the four-state simulation,
the cross-level report and the latency measurement (8 cycles, bound 9).

=======================================  =====================  =====================
figure                                   before (route-e,       closure run
                                         top-route-b)
=======================================  =====================  =====================
strip, aspect                            7,618 x 1,399 um,      6,764 x 1,542 um,
                                         5.45:1                 4.39:1
setup, qm_slice, slow                    +0.299 ns              +0.201 ns
hold, qm_slice, fast                     +0.119 ns              +0.094 ns
setup, olot_tm, slow                     +0.101 ns              +0.358 ns
hold, olot_tm                            +0.111 ns              +0.073 ns
flat setup, func, slow                   +0.482 ns (nominal)    +0.178 ns (1.12)
flat hold, func, fast                    +0.115 ns (nominal)    +0.094 ns (0.88)
static IR drop, VDD, sum of levels       0.67%                  0.61%
partition mutants                        25 of 30               26 of 30
qm_slice verdict                         OPEN (mutants)         PASS
olot_tm verdict                          OPEN                   OPEN (goals)
=======================================  =====================  =====================

The flat figures of the closure run take the wire capacitance at sign-off's scale, those before it at the
extraction's nominal value.

Not run
-------

The lock check was not applicable in the clean checkout, which had no copy of the locked limits beside it to
compare with, and its line is left out of the excerpts. The landing checks compare the lock and pass.

``make handoff`` was not run on this build. The partition bench's run ``test=delete_race`` stays out of sign-off
and fails as listed in ``signoff/pending``. No release run (``signoff run --release``) was made.
