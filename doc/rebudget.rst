Partition port budgets from flat timing
=======================================

The partition's ports are budgeted at 60% of the period outside the partition (5.22 ns), the reset at 60% and
the scan ports at a quarter (2.17 ns). Flat timing of the routed top with the routed partition (run top-route-a,
``make flat-timing flat-rebudget``) gives the time that the top uses outside each port group of the worst
instance, u_slice0. The proposed budget of each group is that time plus half of the flat slack, rounded to
0.05 ns, so that the top and the partition keep equal slack at their worst ports.

The proposal has not been applied. The partition's constraints still carry the budgets before, and the partition
has not been laid out again against the new ones. The largest input budget, 7.15 ns on the range-delete inputs,
reflects a chain of the smallest inverters that repair left on ``del_count`` at the top, and is a fault of the
top's layout rather than a share to grant.

========================================  ==================  =================  ==============================
Port group (share)                        Budget before (ns)  Budget after (ns)  Worst instance flat slack (ns)
========================================  ==================  =================  ==============================
staging inputs (boundary)                 5.22                6.80               0.966 (enq_flow[4])
staging outputs (boundary)                5.22                4.30               5.903 (enq_credit)
range delete inputs (boundary)            5.22                7.15               0.625 (del_count[2])
range delete outputs (boundary)           5.22                5.10               4.243 (del_ready)
register bus inputs (boundary)            5.22                6.00               2.703 (csr_wdata[8])
register bus outputs (boundary)           5.22                4.90               3.854 (csr_rdata[8])
turn grants and merge inputs (boundary)   5.22                6.65               1.072 (deq_allow[11])
turn grants and merge outputs (boundary)  5.22                6.65               1.199 (seg_valid)
activations outputs (boundary)            5.22                5.30               2.961 (evt_valid)
reset inputs (reset)                      5.22                4.25               6.351 (rst_n)
scan and test inputs (test)               2.17                5.10               4.272 (scan_in[2])
scan and test outputs (test)              2.17                4.60               5.200 (scan_out[2])
========================================  ==================  =================  ==============================
