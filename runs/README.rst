Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.25 ns of setup uncertainty. Placement timing uses placement parasitics and ideal clocks. The extracted figures
of the routed runs come from the sign-off command's timing checks on that layout. The top is placed from an
abstract of the placed partition, so its figures are estimates, except top-route-a, which is built on the routed
partition's views.

====================  ========  ==================  =====================  ==================  ==============  ======================  ================  ================  ========================================
run                   level     RTL                 stage reached          setup WNS (ns)      setup TNS (ns)  hold (ns)               overflow          DRC               area
====================  ========  ==================  =====================  ==================  ==============  ======================  ================  ================  ========================================
slice-w8-place        qm_slice  b0140fe             placement              +0.217              0               -0.561 (no repair yet)  not routed        not run           1628 x 1036 um core, 17,514 cells, 50.6%
slice-w8-trial-route  qm_slice  b0140fe             detailed route         +0.430 (extracted)  0               +0.080 (fast)           0.0%              0 router markers  52.2% routed
slice-w4-place        qm_slice  cd9b970             placement              -0.148              -0.561          -0.563 (no repair yet)  not routed        not run           1458 x 1036 um core, 14,897 cells, 51.1%
slice-w12-place       qm_slice  b0140fe + 12 words  placement              +0.305              0               -0.576 (no repair yet)  not routed        not run           1800 x 1036 um core, 20,149 cells, 50.2%
route-a               qm_slice  d15f3f4             sign-off               -0.070              -0.118          +0.050 (fast)           824 on 267 edges  0                 16,834 cells, 52.7%
route-b               qm_slice  d15f3f4             sign-off, timing only  +1.255              0               -0.004 (fast)           972 on 341 edges  0 router markers  16,170 cells, 52.2%
route-c               qm_slice  d15f3f4             sign-off               +1.255              0               +0.105 (fast)           972 on 341 edges  0                 16,640 cells, 52.5%
top-w8-place          olot_tm   5cc3d64             placement              +0.047 (func)       0               -0.247 (no tree)        not routed        not run           8202 x 1399 um die, 47,302 cells
top-w4-place          olot_tm   c733660             placement              +0.649 (func)       0               -0.285 (no tree)        not routed        not run           7502 x 1383 um core, 46,901 cells
route-d               qm_slice  9ac4047             sign-off               +0.755              0               +0.119 (fast)           not recorded      0                 10,664 synthesized cells
top-route-a           olot_tm   1d1e1b8             sign-off               -0.140 (func)       -0.140          +0.113 (func)           196 edges, free   0 router markers  7619 x 1399 um die, 58,563 cells
top-eco-a             olot_tm   1d1e1b8             sign-off, timing only  +0.127 (func)       0               +0.092 (func)           196 edges, free   0 router markers  7619 x 1399 um die, 58,565 cells
route-e               qm_slice  1d1e1b8             sign-off               +0.299              0               +0.119 (fast)           not recorded      0                 11,044 synthesized cells, 52.4%
top-route-b           olot_tm   1d1e1b8             sign-off               +0.101 (func)       0               +0.111 (func)           22 edges, free    0 (main rules)    7619 x 1399 um die
slice-aspect-a        qm_slice  5418e63             placement              +0.647              0               -0.479 (no repair yet)  not recorded      not run           1280 x 1179 um core, 50.9%
slice-aspect-b        qm_slice  5418e63             sign-off, timing only  -0.097              -0.097          +0.115 (fast)           589 on 244 edges  0 router markers  52.6% routed
slice-aspect-c        qm_slice  5418e63             sign-off, timing only  +0.201              0               +0.094 (fast)           509 on 201 edges  0 router markers  16,477 cells, 52.3%
top-aspect-a          olot_tm   5418e63             sign-off, timing only  +0.118 (func)       0               +0.119 (func)           57 edges, free    0 router markers  6762 x 1542 um die, 58,409 cells
slice-closure         qm_slice  8beaeff             sign-off, PASS         +0.201              0               +0.094 (fast)           not recorded      0                 1295.5 x 1194.5 um die, 52.3%
top-closure           olot_tm   a0a6567             sign-off, OPEN         +0.358 (func)       0               +0.073 (func)           not recorded      0 (main rules)    6764 x 1542 um die, 57,886 cells
slice-f1-ref          qm_slice  9ae6c24             sign-off, timing only  +0.201              0               +0.094 (fast)           not recorded      not run           16,477 cells, 1295.5 x 1194.5 um die
slice-f1-a            qm_slice  1949dd5             sign-off, timing only  +0.169              0               +0.117 (fast)           not recorded      not run           16,875 cells, 1298.4 x 1194.5 um die
slice-f1-b            qm_slice  932df54             sign-off, timing only  +0.148              0               +0.092 (fast)           not recorded      not run           16,453 cells, 1295.5 x 1194.5 um die
slice-release         qm_slice  8ba7476             sign-off, PASS         +0.148              0               +0.092 (fast)           not recorded      0                 1295.5 x 1194.5 um die, 52.3%
top-release           olot_tm   8ba7476             sign-off, OPEN         +0.196 (func)       0               +0.091 (func)           not recorded      0 (main rules)    6767 x 1542 um die, 57,390 cells
top-release-ir        olot_tm   ddd29f2             power and IR only      -                   -               -                       not recorded      not run           IR 0.603% VDD, 0.599% VSS
slice-credit-a        qm_slice  28b7764             sign-off, timing only  +0.425              0               +0.105 (fast)           not recorded      not run           test_mode held at 0 in the flow's mode
top-credit-a          olot_tm   92596f3             sign-off, timing only  +0.090 (func)       0               +0.107 (func)           not recorded      not run           on slice-credit-a's views
slice-release-1.1     qm_slice  4d3f153             sign-off, PASS         +0.425              0               +0.105 (fast)           not recorded      0                 1295.5 x 1194.5 um die, 52.5%
top-release-1.1       olot_tm   4d3f153             sign-off, OPEN         +0.090 (func)       0               +0.107 (func)           not recorded      0 (main rules)    6761 x 1542 um die, 57,483 cells
top-regs-a            olot_tm   5c2a729             sign-off, timing only  +0.180 (func)       0               +0.096 (func)           not recorded      not run           6780 x 1542 um die, on its own build's partition
slice-release-1.2     qm_slice  08aab11             sign-off, PASS         +0.425              0               +0.105 (fast)           not recorded      0                 1295.5 x 1194.5 um die, 52.5%
top-release-1.2       olot_tm   08aab11             sign-off, OPEN         +0.180 (func)       0               +0.096 (func)           not recorded      0 (main rules)    6780 x 1542 um die, 58,925 cells
top-release-1.2-ir    olot_tm   3f028b9             IR check only          not run             not run         not run                 not recorded      not run           top-release-1.2's build, its own feed points
====================  ========  ==================  =====================  ==================  ==============  ======================  ================  ================  ========================================

Records
-------

* "Staging FIFO sizing of qm_slice" covers slice-w4-place, slice-w8-place and slice-w12-place.
* "Routing and sign-off of qm_slice" covers route-a, route-b and route-c.
* "Top-level placement" covers top-w8-place and top-w4-place.
* "Clock tree, routing and sign-off of olot_tm" covers route-d, top-route-a, top-eco-a, route-e and top-route-b,
  with the top's full sign-off run (the record quotes its excerpt).
* "Strip aspect of the floorplan" covers slice-aspect-a, slice-aspect-b, slice-aspect-c and top-aspect-a.
* "Closure run" covers slice-closure and top-closure, the sign-off of both levels from a clean checkout (excerpts
  in ``qm_slice_signoff.txt`` and ``olot_tm_signoff.txt`` at commit 9ae6c24).
* "Throughput of the sustained workload" covers the bench's workload before and after the credit-loop changes,
  "Handover buffer at the merge (not adopted)" the later attempts on the slot rule and the turn handover, and
  "Workload over 100,000 seeds" the run workload-seeds, a bench run with no row in the table.
* "Flow and class shares of the registers run across seeds" covers the registers run's misses at seeds 5, 6, 10,
  20 and 24, which are bench runs and have no row in the table.
* "Partition bench of qm_slice" covers the partition's own bench, its mutant and coverage runs and the delete
  fault that it found, which are bench runs and have no row in the table.
* "Delete and turn fix of qm_slice" covers slice-f1-ref, slice-f1-a and slice-f1-b, with the bench runs of the fix
  of that fault.
* "Release 1.0" covers slice-release and top-release, the runs of ``make signoff`` from a clean checkout of the
  release, with the sign-off command's release runs on the same build (excerpts in ``qm_slice_signoff.txt`` and
  ``olot_tm_signoff.txt``), and top-release-ir, its IR drop with feed points written from its own layout.
* "Packet rate" covers the bench and probe runs of the credit reservation change and of its attempts, which have
  no row in the table, and slice-credit-a and top-credit-a, the layouts of that change with ``test_mode`` held at 0
  in the flow's own mode, checked for timing only.
* "Release 1.1" covers slice-release-1.1 and top-release-1.1, the runs of ``make signoff`` from a clean checkout of
  release 1.1, with the sign-off command's release runs on the same build (excerpts in ``qm_slice_signoff.txt`` and
  ``olot_tm_signoff.txt``).
* "Register accesses under resets" covers top-regs-a, the top laid out with the mended bridge, register file and
  scheduler, checked for structure, crossings, electrical and slack, with the bench runs of the mends, which have no
  row in the table.
* "Release 1.2" covers slice-release-1.2 and top-release-1.2, the runs of ``make signoff`` from a clean checkout of
  release 1.2, with the sign-off command's release runs on the same build (excerpts in ``qm_slice_signoff.txt`` and
  ``olot_tm_signoff.txt``), and top-release-1.2-ir, its IR drop with feed points written from its own layout.
