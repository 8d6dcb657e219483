=====================================
R01: Trial Synthesis of the Tracker
=====================================

The full RTL of commit f57f5b1 was synthesized at the slow corner at three
tracker sizes, to choose the number of entries E. The synthesis timing
estimate includes the wires that placement is expected to add.

The table gives the figures of each size.

=====  ========  ======  ===========  ==============
E      Cells     Flops   Area (um2)   Estimated WNS
=====  ========  ======  ===========  ==============
128    110,852   27,886  24,220       -125 ps
96     94,103    24,366  21,843       -106 ps
64     78,149    20,843  19,520       -124 ps
=====  ========  ======  ===========  ==============

Each entry costs about 505 cells, and placement added 11.9% at E = 128
(run R02). The plan's 80,000 placed cells would mean E of about 52. At that
size the entries cover about half of a 108-cycle entry life, so the block
could return only about one line every two cycles, and the specification's
goal of 980 lines per 1,000 cycles would be missed. E was therefore set to
112, the smallest size with margin over the 108-cycle life, which gives
about 102,000 synthesized cells, inside the 110,000 cells that the sign-off
run of this kit can hold. The cell count stays above the plan's estimate.

The tracker holds 65,275 of the 110,852 cells at E = 128. A tenth of them
are inverters at the outputs of the library's flip-flops, which have only
an inverted output, because registers are kept in their own polarity for
the equivalence check.

The estimate's worst paths were the reset synchronizer into the AXI and
D2H port gates (-45 ps), which led to a separate reset copy for the gates
of each edge.
