Release 1.2
===========

Release 1.2 is commit 08aab11. It was built from a clean checkout of that commit into an empty build folder, on
15 cores, in three steps on the same build:

* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, from 20:55 to 22:24 UTC on 2026-12-25: both levels to
  GDS, the sign-off command on the partition (run slice-release-1.2) and on the top (run top-release-1.2), then
  every own check. A dry run of the landing checks at 4 jobs ran beside it until 21:33;
* ``signoff run signoff/qm_slice.toml --release -j 6``, started as soon as the partition's run had ended, beside
  the top's run, 21:39 to 21:47;
* ``signoff run signoff/olot_tm.toml --release -j 8``, started as soon as ``make signoff`` had ended, 22:24 to 23:03;

and ``make handoff`` on the same build (26 s). ``make pictures`` then wrote the layout pictures of ``doc/images``
from the same build. The release runs read the same build as the runs of ``make signoff`` and write to folders of
their own, so running them side by side changed no input of either.

The commit holds, beyond release 1.1 (record "Release 1.1"): the bridge and register file that hold the request
and the response across either reset, the scheduler's eg_credit pulse judged against the limit of its credit, the
reservation assertion that allows a lowered limit, the flat timing check held to 0 ns, the reset crossing of the
acknowledge synchroniser, and the bench phases of all four (record "Register accesses under resets"). The
partition's RTL, constraints and flow are those of release 1.1, and its figures came out the same.

An earlier start of this run, at commit d5937fe, was stopped after the partition's layout, because a dry run of the
landing checks found the sign-off bench's build failing ``test=reset_core`` (record "Register accesses under
resets"). Nothing of it is used here.

Verdicts
--------

================================================  ==============================================================
run                                               verdict
================================================  ==============================================================
``qm_slice``, make signoff (slice-release-1.2)    SIGNOFF PASS, 29 passed
``olot_tm``, make signoff (top-release-1.2)       SIGNOFF OPEN, 29 passed, open on goals
own checks of make signoff                        every one passed (exit 0), flat timing held to 0 ns
``qm_slice``, ``--release``                       SIGNOFF PASS, 30 passed
``olot_tm``, ``--release``                        SIGNOFF FAIL, 30 passed, failed on goals
================================================  ==============================================================

The partition is signed off at this release. The top is not, and its misses are its throughput goals:

* the packet rate, 2.669 cycles a segment in and 3.186 out with 64-byte packets, against at most 2.0. The cause is
  the two outstanding turns of a carrier over the grant round trip (record "Packet rate").
* the workload's 2.219 cycles a segment in and 2.187 out at seed 1 (at most 2.219 both ways over seeds 1 to 12 of
  the same bench build), and one carrier's 2.863 out, each against at most 2.0 (records "Throughput of the
  sustained workload" and "Packet rate").

Excerpts::

  SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  crossings    8 of 8 items passed, 568 s
  OPEN  goals        1 of 6 items passed, 0 s
          fail bench_ingress_cycles_per_segment: 2.219 (at most 2)
          fail bench_egress_cycles_per_segment: 2.187 (at most 2)
          fail bench_egress_one_carrier_cycles_per_segment: 2.863 (at most 2)
          fail bench_packet_rate_ingress_cycles_per_segment: 2.669 (at most 2)
          fail bench_packet_rate_egress_cycles_per_segment: 3.186 (at most 2)
  SIGNOFF OPEN olot_tm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
  PASS flat timing
  PASS latency: worst grant to first egress beat 8 cycles, bound 9
  SIGNOFF PASS qm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FAIL  goals        1 of 6 items passed, 0 s
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF FAIL olot_tm (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The full excerpts are in ``qm_slice_signoff.txt`` and ``olot_tm_signoff.txt``.

Flat timing (``make flat-timing``), setup and hold WNS in ns::

  mode   corner  setup_ns  hold_ns   instance setup_ns/hold_ns
  func   slow     0.113    0.322   u_slice0 0.426/0.408  u_slice1 0.426/0.408  u_slice2 0.426/0.408  u_slice3 0.410/0.408
  func   fast     3.317    0.080   u_slice0 5.268/0.121  u_slice1 5.268/0.121  u_slice2 5.268/0.121  u_slice3 5.268/0.121
  shift  slow    19.086    0.322   u_slice0 23.593/0.408  u_slice1 21.276/0.408  u_slice2 19.577/0.408  u_slice3 19.086/0.408
  shift  fast    25.741    0.080   u_slice0 27.356/0.121  u_slice1 26.486/0.121  u_slice2 25.918/0.121  u_slice3 25.741/0.121
  PASS flat timing

Figures
-------

==========================================  ==================  ==================
figure                                      release 1.1         release 1.2
==========================================  ==================  ==================
setup, qm_slice, slow                       +0.425 ns           +0.425 ns
hold, qm_slice, fast                        +0.105 ns           +0.105 ns
setup, olot_tm, slow                        +0.090 ns           +0.180 ns
hold, olot_tm, fast                         +0.107 ns           +0.096 ns
flat setup, func, slow (1.12)               +0.102 ns           +0.113 ns
flat hold, func, fast (0.88)                +0.084 ns           +0.080 ns
die, qm_slice                               1,547,473 um²       1,547,473 um²
die, olot_tm                                10,427,516 um²      10,456,387 um²
strip                                       6,761 x 1,542 um    6,780 x 1,542 um
synthesized cells, qm_slice                 11,053              11,053
synthesized cells, olot_tm                  39,964              40,995
power, olot_tm, typical corner              192.4 mW            192.7 mW
power, qm_slice, its own workload           35.57 mW            35.57 mW
static IR drop, VDD, top and sum            0.675%, 0.734%      0.773%, 0.832% (1)
static IR drop, VSS, top and sum            0.682%, 0.731%      0.666%, 0.714% (1)
partition coverage, lines and branches      99.0%, 97.5%        99.0%, 97.5%
partition mutants at a release              26 of 30, 20 of 20  26 of 30, 20 of 20
top mutants                                 27 of 30, 18 of 20  26 of 30, 18 of 20
scan chains, partition                      4 x 852             4 x 852
scan chains, top                            3 x 6,230, 6,231    3 x 6,248, 6,249
scan chain, pclk                            110                 141
grant to first egress beat                  8 cycles            8 cycles
packet rate, in and out (seed 1)            2.636, 3.157        2.669, 3.186
workload, in and out (seed 1)               2.219, 2.187        2.219, 2.187
==========================================  ==================  ==================

The top's synthesized netlist grew by 1,031 cells with the held request and access registers of the bridge (62
``pclk`` flops, which also lengthen scan chain 4), the register file's copy of the request, the scheduler's delayed
limits and the new decode state. The outline script widened the centre column by 18.72 um to 1,462.56 um, so the
strip is 6,780.00 um wide, within its die-area goal. The top's ECO stage started from -0.051 ns of setup slack and
closed to +0.113 ns, and sign-off found +0.180 ns on the partition's views. The top mutant draw caught 26 of 30,
one fewer than release 1.1 and above the bar of 85%. The new survivor is in the bridge (``access_wdata`` loaded on
the inverted ``start``), which shows only when an access meets the acknowledge of the one before still high.
Commit b629f1b answers it with 24 pairs of back-to-back accesses in ``test=registers``, which fail with that
mutant in the simulator of ``tools/``; a dry run of the landing checks at commit 3f028b9 then caught 27 of 30 top
mutants and 18 of 20 control mutants, with that mutant among the caught. The other survivors lie outside this change: three in the
partition's enqueue, staging FIFO and link RAM wrapper, reached through the top, and two control mutants in the
partition's enqueue and in the merge.

(1) run top-release-1.2-ir. The IR check of ``make signoff`` took the feed points of release 1.1, written for a
strip 18.72 um narrower, so its east points lay 18.72 um in from the ends of the straps, and it gave 0.767% on VDD
and 0.661% on VSS (sums 0.826% and 0.710% in ``make levels-report``). ``flow/olot_tm/feed_points.py`` then wrote the
points from this layout (commit 3f028b9), and ``signoff run signoff/olot_tm.toml --only ir`` on the same build gave
the figures of the table, 9.27 mV on VDD at 4,110.48, 1,364.58 um and 7.99 mV on VSS at 2,669.65, 1,368.11 um.

Workload over seeds
-------------------

The top's sign-off bench build of top-release-1.2 ran ``test=workload`` at seeds 1 to 12, in cycles a segment. The
largest figures, 2.219 in (seeds 1 and 7) and 2.219 out (seed 7), were given at this release as holding for this
traffic at every seed, which runs at more seeds showed to be false (run record "Throughput of the sustained
workload", section "Workload over 100,000 seeds"). The means are 2.159 in and 2.166 out.

====  ==========  ==========
seed  in          out
====  ==========  ==========
1     2.219       2.187
2     2.106       2.112
3     2.114       2.120
4     2.178       2.196
5     2.121       2.117
6     2.159       2.153
7     2.219       2.219
8     2.120       2.129
9     2.185       2.195
10    2.182       2.199
11    2.129       2.160
12    2.178       2.203
====  ==========  ==========

Not run or not checked
----------------------

Density was not checked at either level, and the top's DRC took the kit's main rules only. Power and IR drop are at
the typical corner only. The protocol and pipeline models (``make model``) were not run for this release, since no
protocol changed. The bit-by-bit decode hazard of design review row F3 is checked by no run.
