Top-level placement
===================

The top was placed twice from an abstract of the placed partition (LEF, and Liberty written for each corner in a
session of its own from constraints without the driving cell), first with the 8-word partition of commit b0140fe
(top-w8-place) and then with the 4-word partition of commit cd9b970 (top-w4-place, flow of commit c733660). Both
runs used 4 threads and ``make top-place``.

Outline
-------

The strip is 1,398.6 um high, from the neighbours. The bands were sized from their net counts with each west
slice's pins counted as nets of their own, because repair buffers each slice's branch of a shared bus separately.
That gives 499 nets in the north band and 524 in the south band, which need 149.7 um and 157.2 um at 70% of the
Metal3 and Metal5 tracks. The height left over was shared in that ratio, so the north band is 162.5 um and the south
band 170.1 um. With the earlier estimate of 315 and 489 nets (a shared bus counted once) the bands came out at 132 um
and 200 um, but a trial global route then used 75% of Metal5 at the north edge of the centre column.

The centre column holds 35,900 cells of the top's own logic (10,706 registers), against the 14,000 first estimated.
Most of it is the merge's 32 input words and the scheduler's per-queue state. Sized for 60% utilisation with 15%
growth, the column is 1,492 um wide, against the 750 um first estimated. With the 4-word partition of 1,458 um the
core is 7,502 x 1,383 um and the die about 7.54 mm wide, so the strip is about 5.4 to 1 against the goal of about
4.5 to 1. This is an open item.

Results
-------

=============  =============  ==========  ==============  ===========  ======================
run            func WNS (ns)  TNS (ns)    hold (ns)       cells        outline
=============  =============  ==========  ==============  ===========  ======================
top-w8-place   +0.047         0           -0.247          47,302       die 8,202 x 1,399 um
top-w4-place   +0.649         0           -0.285          46,901       core 7,502 x 1,383 um
=============  =============  ==========  ==============  ===========  ======================

Hold is before the clock tree and before hold repair. Shift mode has +22 ns of setup slack. The flow's own
constraints (``scan_en`` and ``test_mode`` left free) missed by 1.36 ns in top-w8-place, only on the static test
inputs and ``rst_n`` into the partitions across about 7 mm. Detailed placement reported no violation, no supply pin
was left open, and the grid check passed for VDD and VSS, each partition taking 993 VDD and 1,016 VSS vias from
TopMetal2.

The worst functional path of top-w8-place ran from the merge's read pointer to ``eg_tdata``. The merge selects on the
slices' incoming ``seg_valid`` in the same cycle, so a partition port reaches about 30 gates before the egress
register. It meets timing here but depends on timing-driven placement, and is listed as a risk for the rebudget.

Not run: clock tree, routing, hold repair and IR drop at the top. The partition's views come from its placed
database with ideal clocks.
