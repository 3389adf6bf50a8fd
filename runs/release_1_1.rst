Release 1.1
===========

Release 1.1 is commit 4d3f153. It was built from a clean checkout of that commit into an empty build folder, on
15 cores, in three steps on the same build:

* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, from 07:43 to 08:44 UTC on 2026-12-25: both levels to
  GDS, the sign-off command on the partition (run slice-release-1.1) and on the top (run top-release-1.1), then
  every own check;
* ``signoff run signoff/qm_slice.toml --release -j 6``, started as soon as the partition's run had ended, beside
  the top's run, 08:11 to 08:17;
* ``signoff run signoff/olot_tm.toml --release -j 8``, started as soon as ``make signoff`` had ended, 08:44 to 09:23;

and ``make handoff`` on the same build (24 s), beside the top's release run. ``make pictures`` then wrote the layout
pictures of ``doc/images`` from the same build. The release runs read the same build as the runs of ``make signoff``
and write to folders of their own, so running them side by side changed no input of either.

The commit holds, beyond release 1.0 (record "Release 1.0"): the capped credit reservation and its bench phases
(record "Packet rate"), the packet-rate and 16-byte quantum figures of the top bench, the per-slice rate timed over
four maximum packets, the partition bench as the bench of ``designs/qm_slice.json`` with its own power workload at
line rate (record "Partition bench of qm_slice"), the cycle-cause probe, ``test_mode`` held at 0 in the flow's own
mode at both levels, and the top's IR-drop feed points written from this layout.

Verdicts
--------

================================================  ==============================================================
run                                               verdict
================================================  ==============================================================
``qm_slice``, make signoff (slice-release-1.1)    SIGNOFF PASS, 29 passed
``olot_tm``, make signoff (top-release-1.1)       SIGNOFF OPEN, 29 passed, open on goals
own checks of make signoff                        every one passed (exit 0)
``qm_slice``, ``--release``                       SIGNOFF PASS, 30 passed
``olot_tm``, ``--release``                        SIGNOFF FAIL, 30 passed, failed on goals
================================================  ==============================================================

The partition is signed off at this release. The top is not, and its misses are its throughput goals:

* the packet rate, 2.636 cycles a segment in and 3.157 out with 64-byte packets, against at most 2.0. The cause is
  the two outstanding turns of a carrier over the grant round trip (record "Packet rate").
* the workload's 2.219 cycles a segment in and 2.187 out, and one carrier's 2.863 out, each against at most 2.0
  (records "Throughput of the sustained workload" and "Packet rate").

Excerpts::

  SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN  goals        1 of 6 items passed, 0 s
          fail bench_ingress_cycles_per_segment: 2.219 (at most 2)
          fail bench_egress_cycles_per_segment: 2.187 (at most 2)
          fail bench_egress_one_carrier_cycles_per_segment: 2.863 (at most 2)
          fail bench_packet_rate_ingress_cycles_per_segment: 2.636 (at most 2)
          fail bench_packet_rate_egress_cycles_per_segment: 3.157 (at most 2)
  SIGNOFF OPEN olot_tm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
  PASS  coverage     3 of 3 items passed, 66 s
  PASS  mutants      2 of 2 items passed, 352 s
  SIGNOFF PASS qm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FAIL  goals        1 of 6 items passed, 0 s
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF FAIL olot_tm (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The full excerpts are in ``qm_slice_signoff.txt`` and ``olot_tm_signoff.txt``. The partition's release run left out
the kit's extra DRC rules, as the command does at a release of over 10,000 cells; the run of ``make signoff`` ran
them and passed.

Figures
-------

==========================================  ==================  ==================
figure                                      release 1.0         release 1.1
==========================================  ==================  ==================
setup, qm_slice, slow                       +0.148 ns           +0.425 ns
hold, qm_slice, fast                        +0.092 ns           +0.105 ns
setup, olot_tm, slow                        +0.196 ns           +0.090 ns
hold, olot_tm, fast                         +0.091 ns           +0.107 ns
flat setup, func, slow (1.12)               +0.124 ns           +0.102 ns
flat hold, func, fast (0.88)                +0.098 ns           +0.084 ns
die, qm_slice                               1,547,473 um²       1,547,473 um²
die, olot_tm                                10,435,659 um²      10,427,516 um²
strip                                       6,767 x 1,542 um    6,761 x 1,542 um
synthesized cells, qm_slice                 11,053              11,053
synthesized cells, olot_tm                  40,383              39,964
power, olot_tm, typical corner              143.6 mW            192.4 mW
power, qm_slice, its own workload           23.35 mW            35.57 mW
static IR drop, VDD, top and sum            0.603%, 0.642%      0.675%, 0.734%
static IR drop, VSS, top and sum            0.598%, 0.626%      0.682%, 0.731%
partition coverage, lines and branches      99.2%, 98.1% (1)    99.0%, 97.5% (2)
partition mutants at a release              25 of 30 (3)        26 of 30, 20 of 20
top mutants                                 27 of 30, 18 of 20  27 of 30, 18 of 20
scan chains, partition                      4 x 852             4 x 852
scan chains, top                            3 x 6,230, 6,231    3 x 6,230, 6,231
grant to first egress beat                  8 cycles            8 cycles
==========================================  ==================  ==================

(1) both benches of the partition, (2) the partition's own bench alone, (3) the top's bench alone. The partition's
setup slack rose by 0.277 ns at the same RTL and die once ``test_mode`` was held at 0 in the flow's mode, and its
worst path is now a port-budget path into ``enq_data_q`` (it was one from ``del_count`` in release 1.0); which
repair of the earlier flow cost the difference was not traced. The top's setup slack fell by 0.106 ns: its ECO stage's
repair started from -0.271 ns on a clock gate of the merge and closed to +0.090 ns at sign-off. The top's power
rose because each partition now counts at the power of its own line-rate workload, one enqueue and one dequeue
every 4 cycles, rather than the top's workload.

Not run or not checked
----------------------

Density was not checked at either level, and the top's DRC took the kit's main rules only. Power and IR drop are at
the typical corner only. The protocol and pipeline models (``make model``) were run on the message protocol of
this release and passed (model README), but are not part of the release run. The cycle-cause probe and the seed
means of the record "Packet rate" ran on private builds, outside the release run.
