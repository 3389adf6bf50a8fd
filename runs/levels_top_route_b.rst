Cross-level report of top-route-b and route-e
=============================================

Written by ``make levels-report`` (tests/levels/levels_report.py) on 2026-12-24, from the rebuilt layouts, with
LEVELS_BUILD=build/levels_main and LEVELS_SIGNOFF set to build/levels_main_src, a folder that links the partition's
full run (build/signoff_full/qm_slice) and the top's run with the kit's main DRC rules
(build/signoff_full/olot_tm_main) under the names qm_slice and olot_tm.

Made by tests/levels/levels_report.py from the files named in each table; sections run: utilization, channels, ir, clock; not run: none.

Partition cells by LEF class
----------------------------

============================== ==================== ========= =========================
group                          cells                area um2  source
============================== ==================== ========= =========================
antenna diodes                 461                  2509.3    build/qm_slice/routed.def
fill and decap cells, left out 180635               647325.3  build/qm_slice/routed.def
macros                         4                    453992.0  build/qm_slice/routed.def
other standard cells           16288                334423.0  build/qm_slice/routed.def
tap cells                      0                    0.0       build/qm_slice/routed.def
core, the rows' bounding box   1457.76 x 1035.72 um 1509831.2 build/qm_slice/routed.def
============================== ==================== ========= =========================

Utilization of the routed partition
-----------------------------------

================================================================= ======= =========================== ========== ========== ==========================================
figure                                                            value   target                      difference verdict    source
================================================================= ======= =========================== ========== ========== ==========================================
(standard cells + macros) / core                                  52.38 % 52 %, at most 1 point above +0.38      met        build/qm_slice/routed.def
sign-off utilisation_pct, cross-check (report of this routed.def) 52.38 % -                           +0.38      not judged build/levels_main_src/qm_slice/report.json
================================================================= ======= =========================== ========== ========== ==========================================

Partition boxes (qm_slice, size from build/qm_slice/views/qm_slice.lef)
-----------------------------------------------------------------------

======== ======= ====== ======= ======= =========== ========================
instance x0 um   y0 um  x1 um   y1 um   orientation source
======== ======= ====== ======= ======= =========== ========================
u_slice0 27.84   177.66 1500.96 1228.50 N           build/olot_tm/routed.def
u_slice1 1540.80 177.66 3013.92 1228.50 N           build/olot_tm/routed.def
u_slice2 4604.16 177.66 6077.28 1228.50 N           build/olot_tm/routed.def
u_slice3 6117.12 177.66 7590.24 1228.50 N           build/olot_tm/routed.def
======== ======= ====== ======= ======= =========== ========================

Channels between neighbouring partitions
----------------------------------------

=================== ==== ======= ========== ======================================================================================================================= ========================
pair                side gap um  target um  verdict                                                                                                                 source
=================== ==== ======= ========== ======================================================================================================================= ========================
u_slice0 | u_slice1 east 39.84   at most 40 met                                                                                                                     build/olot_tm/routed.def
u_slice1 | u_slice2 east 1590.24 -          not a channel: u_scheduler.g_memory\[0\].u_flow_memory.u_macro, u_scheduler.g_memory\[1\].u_flow_memory.u_macro between build/olot_tm/routed.def
u_slice2 | u_slice3 east 39.84   at most 40 met                                                                                                                     build/olot_tm/routed.def
=================== ==== ======= ========== ======================================================================================================================= ========================

Static IR drop per rail
-----------------------

==== ========= ====== ======= ======== ======= =================================== ======================================================================================
rail level     drop % drop mV target % verdict worst at                            source
==== ========= ====== ======= ======== ======= =================================== ======================================================================================
VDD  partition 0.0291 0.349   1.5      met     clkbuf_2_0_0_clk (925.988, 494.739) build/levels_main_src/qm_slice/report.json (report of this routed.def)
VDD  top       0.6452 7.740   1.5      met     rebuffer13689 (3527.5, 1259.19)     build/levels_main_src/olot_tm/report.json (report of this routed.def)
VDD  sum       0.6743 -       3        met     -                                   build/levels_main_src/qm_slice/report.json + build/levels_main_src/olot_tm/report.json
VSS  partition 0.0289 0.347   1.5      met     _08105_ (1174.45, 302.152)          build/levels_main_src/qm_slice/report.json (report of this routed.def)
VSS  top       0.6053 7.260   1.5      met     rebuffer13055 (3460.69, 1270.33)    build/levels_main_src/olot_tm/report.json (report of this routed.def)
VSS  sum       0.6342 -       3        met     -                                   build/levels_main_src/qm_slice/report.json + build/levels_main_src/olot_tm/report.json
==== ========= ====== ======= ======== ======= =================================== ======================================================================================

Clock clk at the partition boundary, mode func, corner slow_1p08V_125C (ns)
---------------------------------------------------------------------------

======== ========= ======== ===== ========= ========== ========= =================== ================================================================================
instance pin early pin late pin   total min total mean total max mean minus top mean source
======== ========= ======== ===== ========= ========== ========= =================== ================================================================================
u_slice0 1.221     1.350    1.286 2.275     2.402      2.471     -0.003              build/levels_main/olot_tm_arrivals.txt + build/levels_main/qm_slice_arrivals.txt
u_slice1 1.217     1.345    1.281 2.270     2.397      2.466     -0.008              build/levels_main/olot_tm_arrivals.txt + build/levels_main/qm_slice_arrivals.txt
u_slice2 1.243     1.374    1.309 2.297     2.425      2.494     +0.019              build/levels_main/olot_tm_arrivals.txt + build/levels_main/qm_slice_arrivals.txt
u_slice3 1.256     1.389    1.322 2.311     2.439      2.508     +0.033              build/levels_main/olot_tm_arrivals.txt + build/levels_main/qm_slice_arrivals.txt
======== ========= ======== ===== ========= ========== ========= =================== ================================================================================

Clock arrivals (ns)
-------------------

======================================================================== ============ ===== ===== ====== ==========================================
figure                                                                   min or value mean  max   target source
======================================================================== ============ ===== ===== ====== ==========================================
skew between the partition pins                                          0.042        -     -     -      build/levels_main/olot_tm_arrivals.txt
top registers (11257)                                                    2.330        2.405 2.512 -      build/levels_main/olot_tm_arrivals.txt
partition registers from its clock port (3410)                           0.989        1.116 1.186 -      build/levels_main/qm_slice_arrivals.txt
sign-off top mean arrival, cross-check (report of this routed.def)       -            2.648 -     -      build/levels_main_src/olot_tm/report.json
sign-off partition mean arrival, cross-check (report of this routed.def) -            1.203 -     -      build/levels_main_src/qm_slice/report.json
======================================================================== ============ ===== ===== ====== ==========================================

Notes
-----

- Utilization counts standard cells and macros over the core, the rows' bounding box. Cells of LEF class CORE SPACER (fill and decap cells) are physical only and left out; antenna diodes, tie cells and any tap cells count as standard cells.
- A clock arrival is the midpoint between early and late arrival of the rising edge, derates included. The partition's registers are timed from its clock port as its own constraints drive that port, not with the slew that the top delivers at the pin, and macros and clock gates are left out of the registers at both levels. These figures have no target.
