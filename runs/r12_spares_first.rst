==============================================
R12: Spare Cells, First Layouts
==============================================

Run R12 is the first layout with the spare cells of release 1.2 (the
Floorplan and Power Grid document, section 8), built three times by ``make
gds`` at eight threads in a build folder of its own. Each build started
from the synthesized netlist of run R11, which the RTL of commit 5f0be81
reproduces byte for byte (its checks are hidden from synthesis). Build a
has the spares alone (the flow of commit fd9d847), build b adds drivers
for macro clock leaves from 40 um, and build c, the ECO hold margin of
6 ps (commit 488e335). The route check and the floorplan targets were run
on each, and the scan shift, equivalence and pin order checks on build a.
The picture is build c.

.. image:: r12_routed_spares.png
   :width: 100%

1. Spare Cells
==============

The clusters are set down after detailed placement in well under a
second. Every build placed all 50 clusters, and the floorplan targets on
the final layout of build c print::

   spare_count    pass 50 clusters, 750 cells (sdff 100, rdff 50, nand2 100, nor2 100, aoi22 50, oai22 50, xor2 50, inv 100, buf 50, tielo 50, tiehi 50), 112.3 um2, 0.84% of 89453 placed cells
   spare_ties     pass inputs tied in each cluster, clocks and outputs free, all FIRM and dont_touch
   spare_vt       pass 0 spares outside regular Vt
   spare_clear    pass no spare in a macro halo, the clock-gate rows or within 6 um of a pin
   spare_reach    pass worst 22.0 um (+0.57 sampling) against 25.0 um, buf at 126.6, 100.3 um; 45968 sites sampled; sdff 21.7, rdff 21.7, nand2 21.9, nor2 21.5, aoi22 21.7, oai22 21.6, xor2 21.9, inv 21.5, buf 22.0

The worst site lies at mid-height of the channel between the two order
queues, as section 8 of the document expects. At placement the spares are
0.90% of the 82,891 placed cells, and the placed utilization is 64.5%.

The check was run on two bad layouts, each the final layout of build c
with one cluster removed by ``tests/spares/drop_cluster.tcl``, through
``make targets SPARE_DB=...``. Without cluster 38, in the tracker's row,
it failed on the count alone, since the clusters round it still reach
every site::

   spare_count    FAIL 11 wrong, first cluster 38 has 0 sdff of 2
   spare_reach    pass worst 22.0 um (+0.57 sampling) against 25.0 um, ...
   spare cells: 1 failed

Without cluster 04, over the spine channel in the north band, it failed
on the count and on the reach::

   spare_count    FAIL 11 wrong, first cluster 04 has 0 sdff of 2
   spare_reach    FAIL worst 31.5 um (+0.57 sampling) against 25.0 um, oai22 at 130.1, 109.8 um; ...
   spare cells: 2 failed

Before the spare flip-flops were made dont_touch after the clock tree,
the check on a database with spares fresh from placement failed
``spare_ties`` on the 150 flops, as it should. Removing a spare by script
stopped with ODB-0362 until its dont_touch was cleared.

2. Timing and Clock Tree
========================

The spares moved the placement of the cells round them, and the clock
tree came out with other leaves. The route check read:

=========================  ===============  ===============  ===============
Figure                     Build a          Build b          Build c
=========================  ===============  ===============  ===============
Setup at SS, func          +15.0 ps         +2.5 ps          +5.4 ps
Hold at FF, func / shift   +3.3 / +3.2 ps   +3.3 / +1.4 ps   +6.4 / +4.5 ps
Clock pins at TT, worst    59.4 ps, a       52.0 ps, a       52.0 ps, a
                           macro gate       register         register
Macro input hold at FF     +15.8 ps         +16.8 ps         +16.8 ps
=========================  ===============  ===============  ===============

In build a, one leaf of 58.5 um took eight macro clock gates and four
read-data gates, under the 60 um from which the gates get drivers of
their own, and the far gate's clock pin read 59.4 ps at TT. From 40 um,
in build b, that leaf got two drivers, and 13 drivers serve the 58 gates
in all. The macros behind them then take one stage more, and setup at SS
fell to +2.5 ps on register-file read paths.

The ECO stage read hold at FF in shift as 3.03 ps in builds a and b, just
above its margin of 3 ps, so it repaired nothing, while the route check,
one corner at a time, read 3.2 and 1.4 ps. With a margin of 6 ps, in build
c, the stage buffered 16 ends in shift and read 6.14 ps after, and the
route check reads +4.5 ps.

In builds b and c the worst clock pin at TT is the read-data register of
ROB lane 5 bank 0: the tree drives that gate's 64 registers from one
BUFx16f in the north band, 30 um above the lowest of them, where run R11
had four leaf buffers. It stays under the 60 ps of the specification. It
was not mended in this release.

3. Other Checks
===============

Build a passed the scan shift (12 chains of 1,675 to 1,676 flops, the
spares on none), the equivalence proof of the final netlist against the
RTL (EQUIV PASS, 34 s) and the pin order check. Global routing of build c
ends with one track over the reserve on one gcell edge and no edge short
of tracks, and detailed routing with no violation. Build c's final DEF is
the layout of the release run R13.
