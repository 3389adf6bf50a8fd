Release 1.0
===========

Release 1.0 is commit 8ba7476. It was built from a clean checkout of that commit into an empty build folder, on
15 cores, in three steps on the same build:

* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, from 00:39 to 02:04 UTC on 2026-12-25: both levels to
  GDS, the sign-off command on the partition (run slice-release) and on the top (run top-release), then every own
  check;
* ``signoff run signoff/qm_slice.toml --release -j 6``, started as soon as the partition's run had ended, beside
  the top's run, 01:26 to 01:53;
* ``signoff run signoff/olot_tm.toml --release -j 6``, started as soon as the top's run had ended, beside the own
  checks, 02:03 to 02:46;

and ``make handoff`` on the same build (41 s on 2 threads), first beside the top's release run and again, with
nothing left to do, after it. The hand-off manifest names the commit "with local changes": ``--record`` had
rewritten ``runs/signoff.csv`` and ``make pictures`` the layout pictures in the checkout, and the manifest finds no
source changed since the build's content stamps. The release runs read the same build as the runs of
``make signoff`` and write to a folder of their own, so running them side by side changed no input of either.

The commit holds, beyond the closure run (record "Closure run"): the fix of design review row F1 (record "Delete
and turn fix of qm_slice"), the scheduler's credit input dropped during initialisation, the top bench's reset,
port and colliding-request checks and its delete phase at the start of a turn, the hand-off views, and a pass over
the comments of scripts and records.

Verdicts
--------

=========================================  ==============================================================
run                                        verdict
=========================================  ==============================================================
``qm_slice``, make signoff (slice-release)  SIGNOFF PASS, 29 passed
``olot_tm``, make signoff (top-release)     SIGNOFF OPEN, 29 passed, open on goals
own checks of make signoff                  every one passed (exit 0)
``qm_slice``, ``--release``                 SIGNOFF FAIL, 29 passed, failed on mutants
``olot_tm``, ``--release``                  SIGNOFF FAIL, 30 passed, failed on goals
=========================================  ==============================================================

Release 1.0 is therefore not signed off. The misses are:

* the throughput goals of the top: the workload's 2.141 cycles a segment in and 2.122 out, and one carrier's 3.015
  out, each against at most 2.0. The causes and the attempts are in the record "Throughput of the sustained
  workload" and in ``signoff/pending``.
* the partition's mutant bar at a release: 25 of 30 (83.3%, at least 85%) by the top's bench alone. The
  partition's own bench brings it to 26 of 30 in ``make signoff``, where it counts, but the command does not count
  an extra bench at a release. The five mutants that the top's bench misses cannot change what the top's ports see,
  for the reasons in the record "Partition bench of qm_slice" (section "Deletes at the start of a turn"): a grant
  cannot reach a slice in reset, a turn's head read cannot be in flight when a delete of its flow commits, a
  carrier's two turns are on different flows, and no reader uses the dequeue tag of the link table.

Excerpts::

  SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN  goals        1 of 4 items passed, 0 s
          fail bench_ingress_cycles_per_segment: 2.141 (at most 2)
          fail bench_egress_cycles_per_segment: 2.122 (at most 2)
          fail bench_egress_one_carrier_cycles_per_segment: 3.015 (at most 2)
  SIGNOFF OPEN olot_tm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
  FAIL  mutants      1 of 2 items passed, 1626 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
  SIGNOFF FAIL qm_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  FAIL  goals        1 of 4 items passed, 0 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF FAIL olot_tm (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The full excerpts of the two runs of ``make signoff`` are in ``qm_slice_signoff.txt`` and ``olot_tm_signoff.txt``.
The top's release run compared its figures with ``runs/signoff.csv`` as written by ``make signoff`` and passed that
check. The release run of the partition left out the kit's extra DRC rules, as the command does at a release of over 10,000
cells. The run of ``make signoff`` ran them and passed.

Figures
-------

=======================================  ==================  ==================
figure                                   closure run         release run
=======================================  ==================  ==================
setup, qm_slice, slow                    +0.201 ns           +0.148 ns
hold, qm_slice, fast                     +0.094 ns           +0.092 ns
setup, olot_tm, slow                     +0.358 ns           +0.196 ns
hold, olot_tm, fast                      +0.073 ns           +0.091 ns
flat setup, func, slow (1.12)            +0.178 ns           +0.124 ns
flat hold, func, fast (0.88)             +0.094 ns           +0.098 ns
die, qm_slice                            1,547,473 um²       1,547,473 um²
die, olot_tm                             10,431,958 um²      10,435,659 um²
strip                                    6,764 x 1,542 um    6,767 x 1,542 um
synthesized cells, qm_slice              11,044              11,053
synthesized cells, olot_tm               40,350              40,383
static IR drop, VDD, sum of levels       0.609%              0.642%
static IR drop, VSS, sum of levels       0.622%              0.626%
partition mutants, both benches          26 of 30            26 of 30
top mutants                              passed, not kept    27 of 30, control 18 of 20
partition coverage, top bench alone      98.9%, 97.5%        99.0%, 97.5%
scan chains, partition                   4 x 851             4 x 852
scan chains, top                         3 x 6,226, 6,227    3 x 6,230, 6,231
grant to first egress beat               8 cycles            8 cycles
=======================================  ==================  ==================

Each partition chain holds one more flop, the in-service mark of the F1 fix. The partition's setup slack fell by
0.053 ns with that fix (record "Delete and turn fix of qm_slice"); its worst path is a port-budget path from
``del_count``. The top's routed timing before its ECO stage was -1.343 ns setup on paths from ``test_mode`` to the
partitions' ``rst_n`` pins, which the scripted ECO stage closed to +0.196 ns, as at closure.

Not run or not checked
----------------------

The top's IR-drop feed points in ``signoff/olot_tm.toml`` came from an earlier layout, 2.4 um narrower, so the
release run fed the east ends of the TopMetal2 straps 4.32 um inside them. After the release they were written again
from the release layout, and ``signoff run signoff/olot_tm.toml --only power,ir`` on the release build with the new
points (run top-release-ir) gave::

  PASS  ir           2 of 2 items passed, 790 s
  0.60325 % (at most 1.5), 7.24 mV at rebuffer13255 (4096.78, 1364.13)
  0.59883 % (at most 1.5), 7.19 mV at rebuffer13255 (4096.78, 1361.13)

against 0.603% and 0.598% in top-release, so the release figures stand.

The top's release run left out the kit's extra DRC rules (``[decks] extra_rules = false``), as the partition's
release run did. Density was not checked at either level. Power and IR drop are at the typical corner only. The
protocol and pipeline models (``make model``) were not part of the run; they last passed at 932df54, with the same
message protocol.
