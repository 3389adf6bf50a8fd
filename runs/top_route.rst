Clock tree, routing and sign-off of olot_tm
===========================================

Run top-route-a took the top from the scheduler and bridge RTL of commit 1d1e1b8 to GDS on the routed partition's
views (``make top-gds top-def``), with the partition routed on its current RTL. The clock tree balanced the
partitions' clock pins, whose insertion delay the views give (1.08 to 1.23 ns at the slow corner), against the top's
own registers. The tree has 2,228 buffers for 11,261 sinks. The tree builder reports the registers of ``clk`` to
lie 466 ps apart by the timer. Global routing left 196 gcell edges over their adjusted capacity, all with free
tracks, and detailed routing ended with 0 violations.

==========================  ===========  ===========  ======================================
figure                      setup (ns)   hold (ns)    source
==========================  ===========  ===========  ======================================
global route, func          +0.731       +0.100       ``make top-stage-reports``, 5_1_grt
routed, func, extracted     +0.609       +0.113       ``make top-stage-reports``, 6_final
flat, func, slow            +0.609       +0.310       ``make flat-timing``
flat, func, fast            +3.190       +0.057       ``make flat-timing``
flat, shift, slow           +20.038      +0.310       ``make flat-timing``
sign-off, func, slow        -0.140       passes       ``signoff run signoff/olot_tm.toml``
==========================  ===========  ===========  ======================================

Flat timing per instance (setup/hold, ns) at func and the slow corner: u_slice0 0.625/0.406, u_slice1 1.065/0.406,
u_slice2 1.065/0.406, u_slice3 0.995/0.406. Both corners of flat timing used the same extracted RC, so it is less
pessimistic than sign-off's slow corner.

The sign-off run ends FAIL. The one setup miss is on the range-delete count to u_slice0::

  u_discard.del_count[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)   3.484
  rebuffer11694/Y (sg13g2_inv_2)                            4.004
  rebuffer11692/Y (sg13g2_inv_1)                            5.137
  rebuffer11690/Y (sg13g2_inv_1)                            6.713
  rebuffer11696/Y (sg13g2_inv_1)                            8.164
  rebuffer11693/X (sg13g2_buf_1)                            9.342
  load_slew25009/X (sg13g2_buf_2)                          10.489
  u_slice0/del_count[2] (qm_slice)                         10.658
  slack (VIOLATED)                                         -0.140

Repair left the smallest inverters on a net of about 3 mm with slews over 1 ns. The router's timer, at the
nominal wire capacitance, takes this path to meet by 0.629 ns, while sign-off's slow corner takes the wire
capacitance at 1.12 times. The same cause breaks the capacitance limit of ``u_slice1/seg_data[114]`` (305.9 fF,
at most 300). The fix is to repair with sign-off's wire capacitance or a margin on these long nets, then an ECO on
the routed database, which has not been run.

Sign-off lines of the run (``--out build/signoff_full/olot_tm``, lines cut)::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  slack        47 of 48 items passed
  FAIL  electrical   17 of 19 items passed
  FAIL  equiv        5 of 6 items passed: 16 of 1556 macro inputs differ (u_slice*/scan_in)
  FAIL  structure    unread APB inputs not listed; FAIL crossings: no entries
  ERROR power, ir, drc, lvs, levels: the partition's report was not written yet

The unread inputs and the crossings were listed after this run and pass in a run of ``--only
structure,crossings``. The partition's scan inputs were listed as inserted after it and have not run. Power, IR,
DRC, LVS and the levels check were not judged, because the partition's own full run was still going. None of these
were run again before the changes above landed.

The partition (route-d, slice RTL of 9ac4047) passed 26 checks of its full run: setup +0.755 ns, hold +0.119 ns,
DRC, LVS, IR, antenna and gatesim among them. Coverage (83.0% lines, 78.7% branches) and mutants stood open in that
run, which came before the bench's new phases.

Timing ECO on the routed top
----------------------------

Run top-eco-a adds a stage after the filled routing (``make top-def``, flow/olot_tm/eco.tcl). It extracts the
routed top with the flow's rules, reads the result at 1.12 times the capacitance for the slow corner and 0.88
times for the fast one, as sign-off does, and times mode func with the propagated tree. It then repairs
capacitance with a 3% margin, setup with a 0.1 ns margin and hold with a 0.05 ns margin, legalises only the new and
resized cells, and routes again the nets whose pins changed or moved. The layout before the stage is the same as
top-route-a's, since the earlier stages repeat exactly at their thread count.

The stage's own timing before the repair reproduced sign-off's two misses, so the scaled extraction is a fair
model of sign-off's slow corner::

  eco before: setup -0.110 ns, hold 0.109 ns
  u_slice1/seg_data[114]                  0.30    0.31   -0.01 (VIOLATED)
  u_slice0/del_count[2] (qm_slice)       10.36   10.47   -0.11 (VIOLATED)
  eco: 2 cells added, 4 nets to route again
  eco after: setup 0.180 ns, hold 0.109 ns

Repair upsized one inverter of the chain on ``del_count[2]``, buffered the net of ``u_slice1/seg_data[114]`` and
padded one hold path. Detailed routing of the four nets ended with 0 violations.

============================  ===========  ===========  ==============  ===========================================
figure                        setup (ns)   hold (ns)    capacitance     source
============================  ===========  ===========  ==============  ===========================================
sign-off, top-route-a         -0.140       passes       305.9 fF (300)  full run
ECO stage, before             -0.110       +0.109       310 fF          scaled extraction, func
ECO stage, after              +0.180       +0.109       passes          scaled extraction, func
sign-off, top-eco-a           +0.127       +0.092       passes          ``--only slack,electrical``
============================  ===========  ===========  ==============  ===========================================

The two sign-off lines of top-eco-a fail only on the pending rows of the two misses, which the run reports as
stale, and the rows were removed. The other checks of the top were not run on this layout.

Rebudgeted partition and top
----------------------------

The port budgets from flat timing of top-eco-a were applied to the partition (Partition port budgets from flat
timing), and the partition was laid out again from synthesis on them (route-e, ``make slice-def slice-views``).
The flow's final report of the partition fell from +1.07 ns to +0.48 ns worst slack, since the tighter input
budgets now hold half of the flat slack. The top was then built on route-e's views (top-route-b, ``make top-gds
top-def``). Its timing ECO found one setup miss at sign-off's slow-corner capacitance and cleared it::

  eco before: setup -0.181 ns, hold 0.138 ns
  eco: 1 cells added, 7 nets to route again
  eco after: setup 0.114 ns, hold 0.138 ns

Global routing of the top left 22 gcell edges over their adjusted capacity by 23 tracks, all with free tracks
(196 edges in top-route-a), and detailed routing ended with 0 violations.

==========================  =========  ===========  =========================================
figure                      route-e    top-route-b  source
==========================  =========  ===========  =========================================
sign-off setup, func, slow  +0.299 ns  +0.101 ns    full sign-off run
sign-off hold, func, fast   +0.119 ns  +0.111 ns    full sign-off run
flat setup, func, slow      n/a        +0.482 ns    ``make flat-timing``
flat hold, func, fast       n/a        +0.115 ns    ``make flat-timing``
flat setup, shift, slow     n/a        +22.038 ns   ``make flat-timing``
static IR drop, worst rail  0.029%     0.65%        full sign-off run
utilisation, routed         52.38%     n/a          full sign-off run, ``make levels-report``
==========================  =========  ===========  =========================================

Sign-off lines of the partition's run (``--out build/signoff_full/qm_slice``, lines cut)::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed: 23 of 30 caught (at least 85%)
  SIGNOFF OPEN qm_slice (not signed off): 27 passed; open: mutants

Sign-off lines of the top's run (``--out build/signoff_full/olot_tm``, lines cut)::

  PASS  bench        16 of 16 items passed
  PASS  slack        48 of 48 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  structure    7 of 7 items passed; PASS crossings 7 of 7; PASS mutants 2 of 2
  OPEN  equiv        5 of 6 items passed: 16 of 1556 macro inputs differ (u_slice*/scan_in*)
  OPEN  rtl          4 of 6 items passed: the same 16 inputs, 13 read-data registers undecided
  DRC               stopped after 2 h 50 min in decks extra0 and extra4; 22 markers in the others

Every check but DRC passed or ended open on a listed row by 1,762 s. Two of DRC's decks (extra0 and extra4) had not
ended after 2 hours 50 minutes, and the run was stopped there, so it wrote no report and no record, and the levels,
goals and record checks did not run in it. The 16 macro inputs are the partitions' scan inputs, which the RTL ties to
0 and the layout joins to the top's chains. The configuration's [[inserted]] entry takes only top-level ports, so
they cannot be listed, and an entry that named them stopped equivalence with an error (run ``--only equiv`` of
top-route-b). The scan shift simulation of the routed top shifts every chain through them (``make scan-shift-top``:
6,217, 6,217, 6,217, 6,218 and 110 flops, 96 of 96 bits right in each).

The top's DRC checks the partition as a black box. Its copy of the GDS (drc/checked.gds) keeps only pieces of the
partitions' metal near their pins, and at 12 places it keeps a router patch of the partition without the vias
that it joins. Those give markers of Metal2 width and spacing (M2.a, M2.b, all at y 1,219.8 to 1,220.4 um) and of
Metal3 area at two pins (M3.d). The top's own GDS has the vias there. ``make drc-marker-windows`` cuts a window
of 10 um round each marker from the top's GDS and runs the kit's main and maximal decks on it flat: no marker
stays. Run on sign-off's copy, the same windows keep 12 of 12 (``make drc-marker-windows-rejects-bad``). The
partition's own full run, on the same partition GDS, passed DRC with 0 markers.

A first start of the top's run read a GDS written before the top was built on route-e's views, since ``make
top-def`` does not write the GDS. Its LVS found the database and the GDS apart, the run was stopped, and
``make layout`` now builds the GDS as well.

Complete runs of route-e and top-route-b
----------------------------------------

Both layouts were built again from commit 3ab2e90 (RTL of 1d1e1b8) with ``make layout`` in an empty build folder,
and came out with the figures of the first build: partition setup +0.299 ns and hold +0.119 ns, top setup
+0.101 ns and hold +0.111 ns. The sign-off command was version 1.6d. The partition's run (``--record``, 12 jobs)
ended OPEN on its mutants alone after 47 minutes, 23 of 30 caught as before, and its DRC with the main and extra
rules found no marker.

Two runs of the top followed, side by side: the top's configuration, with the kit's main and extra DRC rules, and
the same configuration with the main rules alone (``signoff/olot_tm_main_decks.toml``), as a release run of over
10,000 cells takes them. After 22 minutes, with both runs' checks and four extra-rule decks at once, the machine ran
out of memory and the first run was killed (exit 137). It was started again alone, with three times the time-outs
(``patience = 3``).

Sign-off lines of the run with the main rules (``--out build/signoff_full/olot_tm_main``, 6 jobs, 2,321 s, lines
cut)::

  PASS  bench        16 of 16 items passed
  PASS  slack        48 of 48 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: nothing fails under the pending row olot_tm:drc:* in signoff 1.6d: remove the row if its fault is mended
  PASS  mutants      2 of 2 items passed
  OPEN  equiv        5 of 6 items passed: 16 of 1556 macro inputs differ (u_slice*/scan_in)
  OPEN  rtl          4 of 6 items passed: the same 16 inputs, 13 read-data registers undecided
  OPEN  levels       build/signoff_full/qm_slice/report.json says OPEN
  OPEN  goals        ingress 2.141, egress 2.122 cycles per segment (at most 2)
  FAIL  record       nothing fails under the pending row olot_tm:record:*: remove the row
  SIGNOFF FAIL olot_tm (not signed off): 26 passed; failed: record; open: equiv, rtl, levels, goals

The record check failed only on the row that had stood for the missing record, since this run wrote the top's 29
figures to ``runs/signoff.csv``. The row was removed after the run. With the main rules, DRC counted none of the
markers that the first top-route-b run had reported on the partitions' patches, although its marker file holds the
same 20 of M2.a and M2.b, all inside the partitions' outlines.

The top's run with the extra rules as well (``--out build/signoff_full/olot_tm``, 6 jobs) ended each of its other
checks with the verdicts of the run with the main rules (bench, slack, electrical, LVS, IR, gatesim and mutants pass,
equivalence and the RTL check open on the rewired scan inputs). Its DRC ran the main rules and the kit's extra rules
in six decks, one process each. The main rules and four of the extra decks ended within about 70 minutes. Their
marker files hold 20 markers of M2.a and M2.b and 2 of M3.d, all inside the partitions' outlines, which sign-off
checks as black boxes. The run with the main rules holds the same 20. Decks extra0 and extra4 ran at full speed on
one core each for over 3 hours 40 minutes and had not ended when the run was stopped, so the run wrote no report and
those rules are unjudged on the top.

The run was started again alone on the machine, on the same layouts and the bench of commit 9f912a2 (``--out
build/signoff_full/olot_tm``, 6 jobs, ``--record``). Its other checks ended with the same verdicts by 2,987 s: bench
16 of 16, slack 48 of 48, LVS 11 of 11, gatesim 24 of 24 and mutants 2 of 2 pass, and equivalence and the RTL check
stay open on the 16 rewired scan inputs. Of the DRC decks, the main rules and extra1, extra2, extra3 and extra5 ended
within 85 minutes of the decks' start. Decks extra0 (5.1 GB) and extra4 (2.8 GB) ran at full speed on one core each
and had not ended after 5 hours, when the run was stopped. It wrote no report, so the levels, goals and record checks
did not run in it, and the rules of those two decks stay unjudged on the top. The partition's run, with its GDS of
about 74 MB against the top's 424 MB, took 33 and 43 minutes in the same two decks.

Bench of d04f2f8 against the partition's surviving mutants
----------------------------------------------------------

The bench gained four phases from the specified behaviour: a packet that takes a slice's last free segments after
an ingress pause is stored whole (``test=oversize``), a lone packet reaches egress within the grant-to-egress bound
(``test=carrier_order``), a partial delete meets an empty turn's end (``test=delete``), and a core reset during
turns of small packets leaves egress silent (``test=reset_core``). The bench cannot see the grant, so the lone
packet's bound is 29 cycles from its last beat in: 28 cycles were seen, of which the latency measurement gives 8
after the grant. A run of ``--only bench,mutants,coverage`` on the partition (out
build/signoff_try/qm_slice_bench2) gave:

==================  ==============  ==============
figure              bench 3ab2e90   bench d04f2f8
==================  ==============  ==============
mutants, all        23 of 30        25 of 30
mutants, control    19 of 20        20 of 20
lines               98.9%           98.9%
branches            97.2%           97.5%
==================  ==============  ==============

Mutants 14 and 15 and control mutant 96 are now caught. The five that survive do not act at the top's ports under
legal use, as argued in the pending row, which rests on reasoning and on probe runs that never saw their conditions,
not on a proof. The full runs above ran on the bench of 3ab2e90. The top's bench and mutants on the new bench ran
outside them (``--only bench,mutants``, out build/signoff_try/olot_tm_bench2): bench 16 of 16, mutants 26 of 30
and 18 of 20, against 27 of 30 and 18 of 20 in the full run. The new phases shift the random traffic, and top
mutant 5 (``credit_q == 1`` stuck at 1 in the merge credit check of u_slice0's turn engine), which the old bench
caught, survived them. The mutant grants a two-beat segment with no merge credit in hand when a lone credit
arrives, and the slice then floods its merge input buffer. Commit 110f84f adds a phase to ``test=carrier_order``
that runs each slice in turn on 80-byte packets, whose single-beat segments return lone credits, while the other
slices fill the egress. The top's mutants on that bench (``--only bench,mutants`` in CI's function run) come to 27
of 30 again, with 18 of 20 control, and the partition's stay at 25 of 30 and 20 of 20. The catch rests on how the
80-byte packets line up with the merge's rotation and the credit loop: packets of 48, 112 and 144 bytes in the
same phase let the mutant survive, so the phase must be checked again after a change to the merge's arbitration or
the slice's pipeline depth.

The partition's full run on the final bench
-------------------------------------------

The partition's full run was made again on the bench of commit 9f912a2 (``--record``, 8 jobs, out
build/signoff_full/qm_slice, about 3,500 s beside the top's DRC), so that the top's DRC, LVS and levels checks read
a report of the bench that CI runs. It ended OPEN on its mutants alone, with 27 checks passing and the figures that
``runs/signoff.csv`` already held (lines cut, figures added from its report)::

  PASS  bench        15 of 15 items passed
  PASS  slack        42 of 42 items passed
  PASS  coverage     3 of 3 items passed       lines 98.943 %, branches 97.507 %
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed       main and extra rules
  OPEN  mutants      1 of 2 items passed: all 83.333 % (at least 85), 25 of 30 caught; control 20 of 20
  SIGNOFF OPEN qm_slice (not signed off): 27 passed; open: mutants

The top's full run with a time-out on the extra DRC decks
---------------------------------------------------------

Two earlier runs of the top with the kit's extra DRC rules wrote no report, because decks extra0 and extra4 ran for
over 5 hours and were stopped. The top's configuration took every tool's time-out three times over
(``patience = 3``), which gives a deck 9 hours. It now takes it 1.25 times (commit 869b170): a deck then stops after
225 minutes and DRC fails on the time-out, while the longest step of any other tool in the earlier runs (18 minutes,
the DRC wells deck) stays well inside its own time-out. The pending row of the top's DRC names the miss with a
'tool:' reason.

The run (commit 650a528, layouts of 3ab2e90, bench of 9f912a2, ``--record``, 8 jobs, out
build/signoff_full/olot_tm) took 11:20 to 15:27 beside one other KLayout process. It wrote its report and ends
SIGNOFF OPEN with 25 checks passing (lines cut)::

  PASS  bench        16 of 16 items passed
  PASS  slack        48 of 48 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  equiv        5 of 6 items passed        16 rewired partition scan inputs
  OPEN  rtl          4 of 6 items passed        the same 16 inputs, 13 read-data registers undecided
  OPEN  drc          2 of 3 items passed, 14789 s
        error run: klayout had not finished after 225 minutes ...; see .../drc/extra4.log
  OPEN  levels       0 of 1 items passed        the partition's report says OPEN
  OPEN  goals        0 of 2 items passed        ingress 2.141, egress 2.122 (at most 2)
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN olot_tm (not signed off): 25 passed; open: equiv, rtl, drc, levels, goals

Every check but DRC ended by 2,128 s with the verdicts of the earlier runs, and the figures written to
``runs/signoff.csv`` are unchanged. Of the DRC decks, the main rules and extra1, extra2, extra3 and extra5 ended
between 11:41 and 12:59, and extra5 marked M3.d twice, at the two Metal3 pieces of the partition that the command's
black-box copy of the GDS cuts off from their Via2 pads (section Rebudgeted partition and top). A probe of the
streamed GDS (klayout, shapes touching each marker) found each piece whole with its Via2 and Via3 pads, about
0.161 um2 against the minimum of 0.144. Decks extra0 and extra4 ran from 11:41 on one core each and stopped at the
time-out, so their rules stay unjudged by the command on the top.

``make drc-extra-top`` ran beside the sign-off run, from 11:26, with the kit's maximal deck in deep mode on four
threads over the top's streamed GDS. It kept about one core busy and 6 to 7 GB, and had not ended when its time-out
of 300 minutes stopped it, so it fails with no marker file. No check has therefore judged the rules of decks extra0
and extra4 on the top. On the small bad GDS of ``make drc-extra-rejects-bad`` the same deck ends in 7 seconds with
its one M3.d marker.
