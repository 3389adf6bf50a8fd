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
