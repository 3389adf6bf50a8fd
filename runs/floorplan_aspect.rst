Strip aspect of the floorplan
=============================

The routed strip of top-route-b was 7,618.08 x 1,398.60 um, about 5.4:1 against about 4.5:1. The strip height is
now taken from the top's die-area goal at 4.5:1, and the partition is made taller and narrower at the same area and
52% utilisation, with its SRAMs arranged again. The derivation stands in the OLOT-TM specification (Derived sizes
and margins). All runs used the RTL and constraints of commit 5418e63 (the frozen RTL of 1d1e1b8 with the applied
port budgets), the flow on 6 threads, and sign-off with ``-j 4``.

Outline
-------

==================================  ========================  ========================
figure                              before (top-route-b)      after (top-aspect-a)
==================================  ========================  ========================
strip                               7,618.08 x 1,398.60 um    6,762.24 x 1,542.24 um
aspect                              5.45:1                    4.38:1
strip area (goal 10,720,000 um²)    10,654,647 um²            10,428,997 um²
partition                           1,473.12 x 1,050.84 um    1,295.52 x 1,194.48 um
partition area (goal 1,560,000)     1,548,013 um²             1,547,473 um²
bands, north and south              about 130 and 200 um      162.54 and 170.10 um
centre column                       1,590.24 um (by width)    1,444.80 um
channels                            39.84 um                  39.84 um
==================================  ========================  ========================

The strip height comes from (10,720,000 um² / 4.5)^1/2 = 1,543.4 um, in whole rows 1,542.24 um. The floorplan
script counts 499 nets in the north band and 524 in the south band at the centre column's edge, which need 149.7 and
157.2 um at 70% use. The partition of 1,195 um leaves the bands 332.64 um. The strip fills 97% of its goal area, so
at the goal's height it is 4.38:1. Both area goals hold.

Runs
----

Slice-aspect-a stacked the four SRAMs at the west edge: the data SRAMs, a row gap of 45.36 um, the flow table, a
second row gap and the link SRAM lowest. It placed at +0.647 ns, but the congestion report of global routing put
its worst edges (usage 34 on a capacity of 22) in the rows between the lower data SRAM and the flow table, at the
east end of those two SRAMs. Neither SRAM has pins on that side, so those rows only trapped cells. Slice-aspect-b
moved the flow table up to two halos under the lower data SRAM, which leaves no rows there.

Slice-aspect-b routed with 0 violations, but sign-off's timing missed setup by 0.097 ns on the flow table's read
data and broke the capacitance limit of nine of its read outputs::

  fail setup/func/slow_1p08V_125C: -0.097321 ns (at least 0), u_flow.u_ram.u_macro/B_DOUT[13] to
    u_flow.u_ram.read_data[13]$_DFF_P_/D; 1 of 7065 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_flow.u_ram.u_macro/B_DOUT[8] 171.6 fF (at most 64)

The flow table's read registers are held in a band along its pin edge, but under the flow table that band lay in
the row gap above the link SRAM, which opens only to the east. The registers gathered at the gap's east end, about
330 um from their pins, and repair buffered the read outputs from under the link SRAM. Slice-aspect-c moves the link
SRAM to the east end of the lowest row, among the turn engines, so the rows under the flow table are open. Its
read-output limits are then met and setup passes by 0.201 ns.

Top-aspect-a builds the top on slice-aspect-c's routed views. Its timing ECO found and cleared one setup miss at
sign-off's slow-corner capacitance::

  eco before: setup -0.179 ns, hold 0.124 ns
  eco: 3 cells added, 19 nets to route again
  eco after: setup 0.169 ns, hold 0.124 ns

``make band-use`` counts the routed Metal3 and Metal5 wires that cross the centre column's edges in each band::

  north band 162.54 um, west edge of the centre column, Metal5: 195 wires on 387 tracks, 50.4% (ok)
  south band 170.10 um, west edge of the centre column, Metal5: 246 wires on 405 tracks, 60.7% (ok)

The placed partition (``make pictures``) shows the north logic over the data SRAMs, a neck of cells in the corridor
beside the data channel, and the south logic spread under the flow table and west of the link SRAM. The east of
the corridor beside the data SRAMs holds few cells.

Figures
-------

Flow figures come from ``make slice-place-report``, ``make slice-stage-reports`` and ``make top-stage-reports``
(mode func, setup at the slow corner, hold at the fast corner). Sign-off figures come from ``signoff run
signoff/NAME.toml --only slack,electrical``. Overflow is the global router's excess over the adjusted capacity, and
every such edge still had free tracks. DRC is the detailed router's count.

=================  ============  ==========  ========  ===================  ===================  ======  ===========
run                stage         setup (ns)  TNS (ns)  hold (ns)            overflow             DRC     utilisation
=================  ============  ==========  ========  ===================  ===================  ======  ===========
slice-aspect-a     placement     +0.647      0         -0.479 (no repair)                                50.9%
slice-aspect-b     placement     +0.780      0         -0.505 (no repair)                                50.9%
slice-aspect-b     global route                                             589 on 244 edges
slice-aspect-b     final         +0.103      0         +0.133                                    0       52.6%
slice-aspect-b     sign-off      -0.097      -0.097    +0.115
slice-aspect-c     placement     +0.298      0         -0.573 (no repair)                                50.8%
slice-aspect-c     clock tree    +0.213      0         +0.100                                            51.8%
slice-aspect-c     global route  +0.194      0         +0.087               509 on 201 edges             52.1%
slice-aspect-c     final         +0.182      0         +0.122                                    0       52.3%
slice-aspect-c     sign-off      +0.201      0         +0.094
top-aspect-a       placement     +0.450      0         -0.095 (no tree)
top-aspect-a       clock tree    +0.287      0         +0.100
top-aspect-a       global route  +0.377      0         +0.095               57 on 57 edges
top-aspect-a       final         +0.520      0         +0.139                                    0
top-aspect-a       sign-off      +0.118      0         +0.119
=================  ============  ==========  ========  ===================  ===================  ======  ===========

Sign-off of slice-aspect-c in both modes (setup at slow, hold at fast, ns): func +0.201 and +0.094, shift +25.890
and +0.094. Of top-aspect-a: func +0.118 and +0.119, shift +21.414 and +0.119. The electrical checks passed 19 of
19 at both levels. Slice-aspect-c has 16,477 cells in its final stage, and top-aspect-a 58,409.

Flat timing (``make flat-timing``) of top-aspect-a on slice-aspect-c's views and parasitics, setup and hold in ns:

=====  ======  =======  ======  ==========================================
mode   corner  setup    hold    worst instance
=====  ======  =======  ======  ==========================================
func   slow    +0.520   +0.374  every slice +0.977 setup
func   fast    +3.206   +0.139  u_slice0 +5.351 setup
shift  slow    +21.730  +0.375  u_slice3
shift  fast    +26.367  +0.139  u_slice3
=====  ======  =======  ======  ==========================================

``make levels-report``, pointed at the two timing-only sign-off reports, gave utilisation 52.32% (target 52%) and
both channels 39.84 um (at most 40 um), and ended with an error because those reports hold no utilisation figure
and no IR check.

The partition's power and IR checks (``signoff run signoff/qm_slice.toml --only power,ir``) on slice-aspect-c
passed with its regenerated feed points::

  PASS  power        3 of 3 items passed, 354 s
  PASS  ir           2 of 2 items passed, 460 s
  drop/VDD 0.035083 % (at most 1.5), 0.421 mV; drop/VSS 0.024 % (at most 1.5), 0.288 mV; power 23.128 mW

Not run
-------

* Full sign-off of either level on the new layouts: DRC, LVS, antenna, grid, gatesim, equivalence and the rest.
  The top's power and IR checks (``--only power,ir``) ended in an error, because they read the partition's full
  sign-off report (``build/signoff_full/qm_slice/report.json``), which no run on the new layout has written. The
  top's drop with its regenerated feed points is therefore unchecked.
* The scan shift simulations, the four-state simulation and the equivalence check on the new layouts.
* The whole CI run (``make test``). Of its checks, slice-place, the partition's landing and floorplan checks, the
  strip's floorplan check on the early top (4.4:1, channels 39.8 um) and both bad-input cases of the floorplan
  check were run.
* The port budgets were not derived again. They came from flat timing of the old floorplan, and flat timing of the
  new one passes with them.
