Routing and sign-off of qm_slice
================================

The partition ``qm_slice`` was taken from placement to GDS with the 4-word staging FIFO, at 115 MHz (8.695 ns) on
IHP SG13G2, and signed off at that level. The RTL is that of commit d15f3f4 (``git rev-parse HEAD`` gave
d15f3f4d792b2ab8dc5309bf83cc221bfe35f48c at the start). ``git status --short rtl/`` then listed local changes to
``rtl/top/apb_bridge.sv``, ``rtl/top/register_file.sv`` and ``rtl/top/scheduler.sv`` only, so the slice's own
RTL was the committed one. The slice RTL changed in the working tree during the work, so the final runs of the flow
and of sign-off ran in an export of the committed tree of 4ff4415, whose RTL, bench, constraints and design files
equal those of d15f3f4, with the flow of commits dbd18ba and 919d436 laid over it. The sign-off bench therefore ran
the committed top RTL of d15f3f4. The flow ran on 8 threads, sign-off with ``-j 8``.

Flow
----

The stages after placement are make targets of their own (``slice-cts``, ``slice-grt``, ``slice-route``,
``slice-final``, ``slice-gds``, ``slice-def``, ``slice-views``), and each keeps its database. Their settings stand
apart from the floorplan's, so a change to them reruns the flow from the clock tree.

* Clock tree: sink clusters of 8 and a skew bound of 0.15 ns, then the constraints read again with the tree built,
  timing repair with a hold margin of 0.1 ns and detailed placement.
* Global route with the flow's tracks and layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5). Before
  it, an ``sg13g2_antennanp`` is placed beside each of the 233 input pins and beside the driver of each of the 228
  outputs (461 diodes), legalized and kept from repair. After it, antenna repair with a 30% margin below the ratio
  limits.
* Detailed route, with the stock antenna repair after it, then one round of timing repair on extracted parasitics
  (hold margin 0.1 ns), routed again where it changed.
* Fill cells ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, the final report and the stock GDS merge. The DEF for
  sign-off is written from ``6_final.odb`` by the router.

The whole flow from synthesis to GDS, DEF and views takes about one minute.

Fixes
-----

The first complete run (route-a) missed setup at sign-off's slow corner by 0.070 ns on two read-data registers of
the lower data SRAM, and broke a capacitance limit (``_11987_/Y``, 311.2 fF against 300). The read registers of
the data SRAMs had been placed a mean 245 to 282 um and at most 579 um from their pins, pulled south towards the
merge logic, and the 360 fF wire from ``A_DOUT[14]`` left 1.25 ns of slew at the register. The floorplan now holds
the read registers of each SRAM in a band 30 um high along its pin edge (``READ_REGISTER_BAND``). Those of the
data SRAMs then lie a mean 24 um and at most 41 um from their pins. Those of the flow table and link SRAMs stay in
their bands but slide along them, up to 456 um from their pins, with over 1 ns of slack. Repair also keeps 15% of
each capacitance limit in hand, since sign-off takes wire capacitance at 1.12 times the extraction rules at the
slow corner.

That run (route-b) passed setup by 1.25 ns but missed hold at the fast corner by 3.6 ps into ``A_DIN[24]`` of the
upper data SRAM: the 0.1 ns of margin that repair left after global routing shrank to 0.016 ns once extracted. A
round of hold repair on the extracted routes (route-c) added 470 hold buffers and brought hold at sign-off to
+0.105 ns.

Figures
-------

Setup is at the slow corner, hold at the fast corner. Flow figures come from ``make slice-stage-reports`` (placement
estimates with ideal clocks at placement, the tree from CTS on, global-route estimates, extraction with the flow's
nominal rules at the final stage). Sign-off figures come from the sign-off command (maximum RC at the slow corner,
minimum at the fast). Overflow is the global router's excess over the derated layer capacity, in tracks on gcell
edges, and every such edge still had free tracks. DRC counts the detailed router's markers in the flow and the kit's
KLayout deck at sign-off. Cell area leaves out fill and the SRAMs (453,992 um2), and utilisation counts cells and
SRAMs over the core of 1457.76 x 1035.72 um.

========  ============  =========  ========  ========  ================  =====  ==========  ======  ===========
run       stage         WNS (ns)   TNS (ns)  hold      overflow          DRC    cell area   cells   utilisation
========  ============  =========  ========  ========  ================  =====  ==========  ======  ===========
route-a   placement     -0.148     -0.561    n/a                                317,242     14,897  51.1%
route-a   clock tree    +0.396     0         +0.098                             334,076     15,960  52.2%
route-a   global route  -0.185     -0.323    +0.082    824 on 267 edges         341,312     16,829  52.7%
route-a   final         +0.177     0         +0.091                      0      341,339     16,834  52.7%
route-a   sign-off      -0.070     -0.118    +0.050                      0      341,339     16,834  52.7%
route-b   placement     +0.957     0         n/a                                315,951     14,788  51.0%
route-b   clock tree    +1.320     0         +0.100                             330,083     15,575  51.9%
route-b   global route  +1.187     0         +0.100    972 on 341 edges         334,630     16,169  52.2%
route-b   final         +1.288     0         +0.016                      0      334,635     16,170  52.2%
route-b   sign-off      +1.255     0         -0.004                      n/r    334,635     16,170  52.2%
route-c   final         +1.288     0         +0.110                      0      338,357     16,640  52.5%
route-c   sign-off      +1.255     0         +0.105                      0      338,357     16,640  52.5%
========  ============  =========  ========  ========  ================  =====  ==========  ======  ===========

Route-b's sign-off ran only the slack, electrical and clock checks (n/r: not run). Route-c shares route-b's
placement, clock tree and global route. Its other sign-off figures: clock latency 1.413 ns, skew 0.165 ns, port
skew 0.103 ns, clock slew 54.5 ps at the typical corner, power 22.16 mW on the bench's workload, static drop 0.48 mV
(0.040%, limit 1.5%), 1.459 m of signal wire, 131,128 vias, and shift-mode setup slack 25.6 ns.

The read-register bands were first tried on a copy of the working tree, whose slice RTL had by then taken the
credit-loop changes. Those runs gave the same picture (setup +0.755 ns and hold +0.013 ns at sign-off before the
repair on the routes) but are not part of the table.

Sign-off
--------

The final run (``signoff run signoff/qm_slice.toml --out build/signoff_full/qm_slice -j 8``, 37 minutes) ends
SIGNOFF OPEN: 26 checks pass, and coverage, mutants and record are open on the pending list. The failing lines:

* coverage, lines: 84.038% (at least 90), 795 of 946 covered
* coverage, branches: 79.501% (at least 90), 287 of 361 covered
* mutants, all: 46.667% (at least 85), 14 of 30 caught
* mutants, control: 55% (at least 70), 11 of 20 caught
* record: runs/signoff.csv has no row for qm_slice

The first three need directed tests of range deletes, the free list and the turn engine. The record needs a run
with ``--record`` once this layout is committed. Route-a's run also failed structure on the seven unread write data
bits ``csr_wdata[15:9]``, which are now listed as allowed: the slice's only writable register, the flow limit, is
9 bits wide. Short excerpts of the sign-off reports were kept in ``runs/qm_slice_signoff.txt``, which now holds
the release run's.

The top feeds the partition at the crossings of its TopMetal2 straps (45 um pitch) with the partition's TopMetal1
straps, and sign-off takes those 874 VDD and 897 VSS points as the sources of the drop analysis, at slice 0's place
in the top floorplan of the top-w4-place run.

Not checked
-----------

* Density rules and metal fill: the flow adds no metal fill, and sign-off ran without ``[decks] density``.
* The port diodes in the top's GDS under the stricter antenna deck, which only the top's layout can show.
* The SRAMs' insides, which DRC and LVS take as black boxes, and their ``A_DLY`` and ``B_DLY`` pins.
* The scan chains, which sign-off does not trace. Equivalence ran with ``scan_en`` at 0 and without the scan
  outputs.
* The partition's Liberty views against its layout, and timing flat with the top. The views come from the routed
  database with the flow's nominal extraction rules and propagated clocks, one corner a session.
* Current density in the grid. The drop analysis is static, from ideal supplies at the feed points.
* The credit-loop RTL of commit 0c963d7, which reached the slice after these runs. The same flow on it (``make
  slice-gds slice-def slice-stage-reports SLICE_BUILD=$PWD/build/qm_slice_head``) was judged only by the slack,
  electrical, clock, antenna and routing checks, which passed with setup +0.755 ns and hold +0.119 ns.
