Staging FIFO sizing of qm_slice
===============================

The OLOT-TM specification (Size) sets ``SEG_FIFO_WORDS`` within 4 to 12 so that the placed partition comes nearest
14,000 cells. The partition was synthesized and placed at 4, 8 and 12 words from the RTL of commit b0140fe with the
partition flow of commit 12b87b8 (slow corner, scan flops swapped and stitched, 5% OCV, 0.25 ns uncertainty, ideal
clocks). The runs used the project's package with only ``SEG_FIFO_WORDS`` changed (``make slice-place
slice-place-report`` with ``SLICE_BUILD`` and ``SLICE_RTL`` pointed at a copy, 4 threads for 4 and 12 words, 8 for
8).

=====  ===============  =========  ============  ===============  ===========  ==============  ==============
words  synthesis cells  registers  placed cells  core (um)        utilisation  setup WNS (ns)  setup TNS (ns)
=====  ===============  =========  ============  ===============  ===========  ==============  ==============
4      11,076           3,404      14,897        1457.8 x 1035.7  51.1%        -0.148          -0.561
8      13,215           4,500      17,514        1628.2 x 1035.7  50.6%        +0.217          0
12     15,248           5,595      20,149        1800.5 x 1035.7  50.2%        +0.305          0
=====  ===============  =========  ============  ===============  ===========  ==============  ==============

Each staging word adds about 270 registers and 650 placed cells. Four words come nearest 14,000 placed cells, so
``SEG_FIFO_WORDS`` is 4 from the commit that follows b1bd227. A word holds a whole segment and each credit returns
one. Four words then cover eight beats against a credit loop of about five cycles, and the ingress rate is
unchanged. The bench's ``test=line_rate`` run measures it at that setting.

The 4-word run missed setup by 0.148 ns after placement, within the 0.43 ns allowed at this stage. The width falls
by 170 um, which shortens the strip by about 680 um.
