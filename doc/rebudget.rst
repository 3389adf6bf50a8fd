Partition port budgets from flat timing
=======================================

The partition's ports were first budgeted at 60% of the period outside the partition (5.22 ns), the reset at 60%
and the scan ports at a quarter (2.17 ns). Flat timing of the routed top after its timing ECO (run top-eco-a,
``make flat-timing flat-rebudget``) gave the time that the top uses outside each port group of the worst instance,
u_slice0, in mode func at the slow corner. The new budget of each group is that time plus half of the worst
port's flat slack, rounded to 0.05 ns, so that the top and the partition keep equal slack at their worst ports.

The new budgets were applied once to the single partition constraint set and to the partition's sign-off
configuration. The partition was laid out again against them (route-e), its views were written again, and the top
was built on those views (top-route-b). The last column gives the flat slack of the same port groups on that
layout. Run again on it, the proposal moves the budgets by up to 0.45 ns and is not applied, since the budgets are
set once.

==============================  ===========  ==========  ===============================  ===============================  =================================  =================================
Port group                      Before (ns)  After (ns)  Flat slack, top-eco-a (ns)       Flat slack, top-route-b (ns)     Top-route-b, sign-off capacitance  Closure run, u_slice3
==============================  ===========  ==========  ===============================  ===============================  =================================  =================================
staging inputs                  5.22         6.80        0.966 (enq_flow[4])              1.119 (enq_bytes[3])             0.459 (enq_bytes[3])               0.485 (enq_bytes[4])
staging outputs                 5.22         4.30        5.903 (enq_credit)               5.163 (enq_credit)               4.913 (enq_credit)                 4.317 (enq_credit)
range delete inputs             5.22         7.00        0.866 (del_flow[4])              1.914 (del_flow[0])              1.378 (del_flow[0])                1.167 (del_flow[4])
range delete outputs            5.22         5.10        4.243 (del_ready)                5.315 (del_ready)                5.085 (del_ready)                  3.631 (del_ready)
register bus inputs             5.22         6.00        2.703 (csr_wdata[8])             2.095 (csr_wdata[3])             1.578 (csr_wdata[3])               0.976 (csr_wdata[1])
register bus outputs            5.22         4.90        3.854 (csr_rdata[8])             4.213 (csr_rdata[11])            3.838 (csr_rdata[11])              3.810 (csr_rdata[0])
turn grants and merge inputs    5.22         6.65        1.071 (deq_allow[11])            1.940 (deq_allow[7])             1.432 (deq_allow[7])               1.422 (deq_flow[3])
turn grants and merge outputs   5.22         6.65        1.200 (seg_valid)                1.445 (seg_valid)                1.162 (seg_valid)                  1.142 (seg_carrier[1])
activations outputs             5.22         5.30        2.961 (evt_valid)                3.104 (evt_flow[3])              2.656 (evt_flow[3])                2.410 (evt_valid)
reset inputs                    5.22         4.25        6.350 (rst_n)                    5.884 (rst_n)                    5.785 (rst_n)                      5.954 (rst_n)
scan and test inputs            2.17         5.10        4.272 (scan_in[2])               4.332 (scan_in[3])               4.260 (scan_in[3])                 5.262 (scan_in[0])
scan and test outputs           2.17         4.60        5.200 (scan_out[2])              4.795 (scan_out[3])              4.588 (scan_out[3])                3.622 (scan_out[2])
==============================  ===========  ==========  ===============================  ===============================  =================================  =================================

Before the rebudget the worst flat slack of any instance lay on a port (u_slice0, 0.866 ns on ``del_flow[4]``).
After it every port has at least 1.119 ns, and the worst flat slack of each instance, 0.482 ns, lies inside the
partition, as the partition's own run gives it. The partition's own worst slack fell from 1.07 ns to 0.48 ns in
the flow's final report, since the tighter input budgets now hold the half of the flat slack that the top does
not use.

The reset keeps 4.25 ns outside in mode func only. The flow times the test-mode reset bypass at the functional
clock and keeps 20% of the period outside for it, and the scan ports keep a quarter there. In mode shift every port
has 10 of the 40 ns outside.

The first flat runs took the flow's extracted parasitics at their nominal values, which is kinder than sign-off's
corners. Flat timing now reads every SPEF with its wire capacitance scaled as sign-off scales it, by 1.12 at the
slow corner and 0.88 at the fast one, and the last column gives the same port groups on top-route-b that way
(``make flat-timing flat-rebudget``). The budgets were not set again. The worst flat slack of top-route-b at those
values is 0.114 ns for setup in mode func at the slow corner and 0.114 ns for hold at the fast corner, against
0.482 and 0.115 ns at nominal capacitance.

The last column comes from the closure run on the reshaped floorplan (strip of 4.38:1), timed the same way. There
u_slice3, the slice farthest east, has the worst port slack, 0.485 ns on ``enq_bytes[4]``. The worst flat slack is
0.178 ns for setup in mode func at the slow corner and 0.094 ns for hold at the fast corner, both inside the top.
The budgets were not set again.

