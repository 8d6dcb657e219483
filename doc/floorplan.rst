======================================
Ishigaki-CAB: Floorplan and Power Grid
======================================

1. Outline
==========

The block is a rectangle of 2:1 for its slot in the tile. The core holds the
cells of the scan netlist and the 29 macros at 62% utilization, so its area
is

    A = (cells + scan increase + macros) / 0.62

where the scan increase is the difference between each plain flop and the
scan flop that replaces it after the floorplan (0.073 um2 for each DFFHQNx1
that becomes an SDFHx1). The die keeps a margin m of four rows (1.08 um) round
the core for the pins. With a die of width 2H and height H, the core height h
solves 2h^2 + 2mh - A = 0; H is rounded up to whole rows and the width to
whole sites. The outline is computed from the synthesized netlist at every
floorplan until the RTL is frozen, and then fixed.

The table gives the outline for the plan's estimate of the cells and for the
netlist of run R07, at 48 tracker entries, at which the RTL was frozen and
the outline fixed. The floorplan step prints the same figures for the
netlist that it reads.

=============================  =============  ===================  =====================
Item                           Plan estimate  Frozen, run R07      Source
=============================  =============  ===================  =====================
Cells                          \-             11,003.1 um2         synthesized netlist
Scan increase                  \-             1,465.7 um2          20,105 flops
Cells with scan flops          11,500 um2     12,468.8 um2         sum
Macros (29 of 8.36 x 33.6 um)  8,146 um2      8,146.0 um2          macro LEF
Core area at 62%               31,687 um2     33,249.7 um2         computed
Core, rounded                  \-             259.200 x 128.520    um, 33,312.4 um2
Die                            255.4 x 127.7  261.360 x 130.680    um, 34,154.5 um2
=============================  =============  ===================  =====================

With the RTL frozen, ``CAB_DIE_WIDTH`` and ``CAB_DIE_HEIGHT`` in the flow's
settings hold the die, and the floorplan step no longer derives it.

2. Macros
=========

The macros stand in two rows. The ROB row lies 12 um below the north edge,
with banks 0 and 1 of lanes 0 to 3 west of the spine, the two order queues in
the spine, and lanes 4 to 7 east of it. The south row lies 14 um above the
south edge: the merge buffers of lanes 0 to 3 and the mask macro west of the
tracker, the two descriptor copies and the merge buffers of lanes 4 to 7 east
of it. Every macro pin lies on the left edge in R0 and on the right edge in
MY, so each pair of macros is placed pin edge to pin edge round a channel,
and backs meet backs with one halo each. The channel width is what the north
row leaves over its 18 macros.

The table below gives the sizes that follow from the frozen outline (run
R07). Macros step on whole sites (8.370 um), and two backs meet with a gap
of 2.16 um.

============================  ==========  =====================================
Item                          Size        Derivation
============================  ==========  =====================================
North row width               259.2 um    core width, 18 macros, 8 backs,
                                          9 channels
Channel                       10.098 um   (259.2 - 18 x 8.370 - 8 x 2.16) / 9,
                                          down to whole sites
Wrapper strip of a macro      3.97 um     half a channel less the halo
North band                    12.0 um     AXI port registers above the ROB row
Band between the rows         35.2 um     south row top (48.7 um) to ROB row
                                          foot (84.0 um)
South band                    14.0 um     CXL port registers below the south
                                          row
Tracker area, south centre    96 x 73 um  between the west and east groups,
                                          up to a channel below the ROB row
============================  ==========  =====================================

At 112 entries (run R06) the channel was 13.554 um. The wrappers are the
same at 48 entries, so their strips are a quarter narrower.

The table below gives the orientation of each macro.

==========================  ===========  ===========================
Macro                       Orientation  Pins face
==========================  ===========  ===========================
ROB bank 0, lane i          MY           lane i's channel, east
ROB bank 1, lane i          R0           lane i's channel, west
Read order queue            MY           spine channel
Write order queue           R0           spine channel
Merge buffer, lanes 0, 2    MY           channel to lanes 1, 3
Merge buffer, lanes 1, 3    R0           channel to lanes 0, 2
Mask                        MY           tracker
Descriptor, H2D Data copy   MY           channel to the H2D Rsp copy
Descriptor, H2D Rsp copy    R0           channel to the Data copy
Merge buffer, lanes 4, 6    MY           channel to lanes 5, 7
Merge buffer, lanes 5, 7    R0           channel to lanes 4, 6
==========================  ===========  ===========================

Every macro pin is an M4 square of 0.024 um at the macro's edge, and the
macro's own M4 supply stripes stop 0.024 um further in. A via centred on such
a pin overhangs towards the stripes and breaks their spacing, so each macro is
moved by less than one track pitch from its slot, to where its pins lie on M4
tracks and an M5 track runs 0.012 um outside its pin edge. The write masks
put two nets on alternate pins, and the router then also used the M5 track
just inside the edge, so a strip of M5 from 0.03 to 0.3 um inside each pin
edge is closed to signal wire. Every via to a macro pin then lands outside
the macro.

Each macro has a halo of 1.08 um, inside which rows are cut. The channels on
the pin edges hold the BIST collars, the read data registers and the hold
buffers at the macro inputs. Each macro's wrapper is held by a region to the
half of the channel in front of its pins, or to the whole channel where no
other macro faces it, as the mask macro's. Without the regions the placer
took these registers towards their far loads, and their buses crossed other
macros, over which only M6 runs across, which overflowed global routing.

The tracker's cells are not fenced. A region that held them to the south
centre doubled the wire length of a trial netlist, while the timing-driven
placer keeps them between the macro rows unaided, and the floorplan check
reports where they lie.

3. Pins
=======

The AXI pins lie on the north edge and the CXL.cache pins on the south edge,
on M5. The 64-bit data slices of lane i (with its eight strobes on the north
edge) lie over lane i's column, from its bank 0 to its bank 1 macro, and the
control, request, response and credit pins lie over the spine. ``clk`` enters
at mid-height on the west edge, on M4, with the APB pins, ``pclk`` and
``presetn`` below it and ``rst_n`` and the test pins above it. Signals route
on M2 to M7; M8 and M9 carry nothing of the block.

4. Power Grid
=============

The grid has M1 and M2 rails on the rows, straps of each net every 5.4 um on
M5, M6 and M7, and M7 straps that are the block's supply pins; the tile
feeds the block on them from M8 and M9, which carry nothing of the block.
Two M5 straps of each net cross every macro and join its 44 M4 supply
stripes to the M6 straps. The block is allowed 1.5% of the supply on each
rail (10.5 mV at 0.70 V).

The grid was first drawn for 1.5 mW in each macro, with straps every 10.8 um
on M5, M6 and M7 and an estimated drop of 1.2% by the segment formula
j r L^2 / 8. The sign-off command's power estimate of run R05 gives the
block 281 mW on the power workload, of which each register file takes about
8 mW (11.4 mA), and its static analysis, fed on every M7 strap, read 4.6% on
VDD and 2.4% on VSS. The path from a macro to the M7 pins was the cause:

==============================  ===========================================
Stage (run R05)                 Finding
==============================  ===========================================
M4 stripes to M5 straps         88 single cuts a net, about 1.5 mV
M5 straps to M6 straps          three crossings a net, five cuts each
M6 straps to the M7 straps      up to 7 um along a 0.288 um strap
Macros at the row ends          no M7 strap of VDD over them: 4.6%
Other macros                    2.4%
==============================  ===========================================

At half the pitch on M6 and M7 each macro meets six M6 straps of each net,
the nearest M7 strap lies at most 2.7 um away, and one lies over each end
macro; every macro then dropped under 1% (a run of the sign-off command's
power, IR and electrical checks on that layout). The worst left, 2.9%, were
cells on the row stubs that the halo of a macro row leaves in the channels
between macros: an 11 um stub met one M5 strap of each net and fed its far
cells through the M1 and M2 rails alone. M5 now repeats at 5.4 um too, so
every stub meets two straps of each net. The straps take 12% of the tracks
on M5 and M6 and 20% on M7; global routing still ends with no edge short of
tracks. The figures of the 112-entry layout are given in run R06.

At 48 entries the macros and their current are the same on a die a fifth
smaller, and the grid keeps its 5.4 um pitch. The block takes 272 mW on the
power workload, of which the macros take 235 mW, and the static drop is
1.40% on VDD and 1.49% on VSS against 1.5% (run R08). The worst points are
no longer at the macros but at their clock buffers (``macro_clock_buffer_8``
on VDD and ``macro_clock_buffer_9`` on VSS). Each is a BUFx12f that
switches its 50 fF every cycle, and it stands in the short row beside a
macro's pin edge. The margin is therefore small.

Release 1.1 gates each register-file port's clock by its strobe, and the
macros' clock gates stand in the full rows above the macros (section 6).
On the same grid the block then takes 127.4 mW, of which the register
files take 90.9 mW, and the static drop is 0.42% on VDD and 0.83% on VSS
(run R10). The worst points are clock-tree buffers in the short rows just
under and over the south macro row.

5. Placement
============

The tracker's search and select logic needs more wire per cell than the
rest, and at a target density of 0.70 global routing overflowed in the
middle of the die. Cells are therefore spread to a target density of 0.62,
just above the 0.61 that they need, and the placer swells cells where the
routes would use more than 80% of the tracks. This leaves room for the clock
tree, the hold buffers and the repair that follow placement, which add about
two points of utilization.

The placer takes the W port register (1,152 flip-flops) to the band between
the rows rather than the north band, because it drives the merge-buffer
macros of the south row directly. Its wires from the ``axi_wdata`` pins are
then up to 140 um long, and the AXI inputs still keep about 109 ps at SS
(run R07).

6. Clock Tree
=============

A trunk of four LVT buffers (BUFx12f), at equal steps of at most 50 um along
the middle band, carries ``clk`` from the west pin to the die centre, where
the last of them drives the tap net. The trunk is kept as built, and the tree
builder balances everything below the tap, clock gates included, in LVT
buffers, with its skew held to 30 ps. A tree built on the tap net and the
gate outputs alone left the gated branches about 190 ps late, so the builder
is given the whole clock and keeps the trunk.

Each register file's two clock pins (rclk and wclk, 25 fF each) are driven
by a clock gate of their own, enabled by the port's strobe (the Design
Plan, section 8.1). The 58 gates are taken off the net before the tree is
built. Each then becomes an ICGx4 in LVT and is fed from the net that
clocks its macro's read data register's gate, so that the macro runs
within a gate delay of that register, as it did with the macro clock
buffers of release 1.0.

The gates of a macro stand side by side in the first full row above its
top halo, over the corner of its pin edge, and are held there while the
cells around them are legalized. Their nets to the clock pins, which sit
0.14 um apart at the top of the pin edge, are about 3 um long. Release
1.0 put one BUFx12f for both pins in the short row beside the pin edge,
where the static drop was worst (section 4); the gates are taken out of
the wrapper's region, which covers only those short rows, and a full row
meets the grid's straps and rails along its whole length.

A leaf net that feeds gates of macros far apart spans up to 150 um. On
the first layout of release 1.1 (run R09) one BUFx16f at the centre of
each such net's gates left 61.1 ps at TT at the far gates' clock pins, on
a net that joined both macro rows. Where a leaf net with gates spans more
than 60 um, its gates were split by macro row and into runs of at most
40 um along the row, and each run got a BUFx16f of its own in the full
row two rows above them: 15 drivers for 58 gates (run R10). With the
spare cells the tree builder gave other leaves, and one of 58.5 um with
eight gates and four other loads on one driver left 59.4 ps at TT on its
far gate (run R12). Leaves with gates are therefore split from 40 um, which
gives 13 drivers for the 58 gates. The route check reports every clock
pin in every mode and corner, with the setup and hold of every gate's
enable. In run R21 its worst clock pin at TT is a read-data register of
ROB lane 1 bank 0 at 50.2 ps, whose gate drives its 64 registers from one
BUFx16f under the ROB row, 34 um below the farthest of them, and at SS the
rclk of lane 3's merge buffer at 65.7 ps.

Once the tree stands, each scan chain keeps its flops, its first and its
last, but takes them leaf by leaf of the tree, in the order in which the
stitch reached each leaf. Links between leaves missed hold by up to the
skew between them, and the reordering cut the hold buffers at the tree step
by about half. The constraints are then read again against the built tree,
and setup and hold are repaired at both corners with a hold margin of 10 ps.

7. Routing
==========

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps a
quarter of every layer's tracks in reserve for detailed routing, and the run
is judged there first. It leaves at most a few dozen gcell edges one track
into that reserve (one in run R07) and none beyond its tracks, and the global router's estimate of the
fullest area stays under what detailed routing can fill. Before the M5
strips at the pin edges, detailed routing left 75 violations at macro pins;
with them it ends with none.

8. Spare Cells
==============

The block carries spare cells in its base layers, so that a logic fix after
the base layers are fixed can be made in metal alone. They stand in 50
clusters of 15 cells, each with the kinds below in the kit's regular Vt,
so that they leave the SLVT share and the leakage almost as they were.

The table below gives a cluster's contents.

=========  =======================  =====  ===========================================
Kind       Cell                     Count  Use in an ECO
=========  =======================  =====  ===========================================
sdff       SDFHx1_ASAP7_75t_R       2      a register of the design's own type
rdff       DFFASRHQNx1_ASAP7_75t_R  1      a register with asynchronous reset or set,
                                           as the reset synchronizers have
nand2      NAND2x1_ASAP7_75t_R      2      any function, two levels deep
nor2       NOR2x1_ASAP7_75t_R       2      any function, two levels deep
aoi22      AOI22x1_ASAP7_75t_R      1      a two-input select or an and-or term
oai22      OAI22x1_ASAP7_75t_R      1      an or-and term
xor2       XOR2x1_ASAP7_75t_R       1      a compare or parity bit (the kit has no MUX2)
inv        INVx2_ASAP7_75t_R        2      polarity
buf        BUFx4f_ASAP7_75t_R       1      a long wire or a hold delay
tielo      TIELOx1_ASAP7_75t_R      1      ties the cluster's inputs low
tiehi      TIEHIx1_ASAP7_75t_R      1      ties the set pin of the rdff high
=========  =======================  =====  ===========================================

Every input of a spare is tied through its cluster's tie cells, and every
output is left open, so a spare draws no switching power and an ECO only
disconnects the tie. The clock pins of the spare flip-flops are tied low,
off the clock tree, because a flop on the tree would load a leaf, take
clock power every cycle and change the skew that the tree was balanced to.
The rdff's reset pin is tied low and its set pin high, so it is held in
reset. An ECO that takes a spare flip-flop must hang its clock pin on the
leaf of the registers that it talks to, and then check that leaf's slew
and skew and the new flop's hold at FF, since it adds a sink that the tree
was not balanced for. The spare flip-flops are on no scan chain, and the
12 chains keep their flops and lengths. A spare flop taken by an ECO stays
off the chains, so it adds a register that scan does not test.

The clusters stand on a grid over the standard-cell area. Columns at the
centres of the nine pin-edge channels of the ROB row (14.5 um to 246.5 um,
29 um apart) are repeated in the north band (y = 121 um), above and below
the band between the macro rows (y = 79 and 52 um) and in the south band
(y = 10 um). A middle row at y = 66 um falls halfway between the columns,
over the front end, and its first cluster, at x = 10.5 um, lies over the
register block, the APB interface and the BIST control along the west
edge. Five clusters 21 um apart at y = 31 um cover the tracker in the gap
of the south macro row. Every cell stays clear of the macro halos by one
row more, of the clock-gate and clock-driver rows over each macro row
(section 6) and of 6 um round every signal pin.

The reach of a spare is the distance from a standard-cell site to the
nearest spare of a kind, centre to centre. The farthest sites lie at
mid-height in the channels of the macro rows, about 21 um from the clusters
above and below a channel and up to 4 um across it. With the cells of a
cluster spread over about 2 um round its site, the reach of every kind
stays under 23 um against a bar of 25 um.

The clusters are set down after detailed placement and before the clock
tree (``flow/spares.tcl``), so that the tree, the hold buffers and repair
take their places round them. Each cell goes on the free site nearest its
cluster's site, found from the rows and the cells already placed, and is
held FIRM. Every spare is named ``spare_cNN_KIND_I`` and its tie nets
``spare_cNN_lo`` and ``spare_cNN_hi``. The gates, the ties and the tie nets
are dont_touch from the start, and the flip-flops once the tree is built,
because the tree builder stops on a dont_touch flop. Repair, the ECO stage
and filler then neither move, resize nor remove them.

The floorplan targets (``make targets``) count the spares of the final
layout by kind and by cluster against this plan, check their ties, status,
Vt and keep-out, and measure the reach of every kind. In run R21 they
found the 750 spares of the plan, 0.85% of the 88,586 placed cells, and a
worst reach of 22.1 um at the sampled sites (an OAI22), or 22.7 um with the
sampling's bound, against 25 um.

9. Derivative ``ishigaki_cab_e112``
===================================

The derivative holds the same RTL with 112 tracker entries, and its
floorplan is drawn by the same scripts, which derive the macro slots, the
lane columns, the pin spans, the grid and the clock trunk from its core
box. Settings that only the derivative needs stand in ``flow/e112``. This
section gives what differs at its size.

9.1 Outline
-----------

The outline follows the rule of section 1 from the derivative's netlist,
and is fixed at its RTL freeze (``make e112_outline``, ``CAB_DIE_WIDTH``
and ``CAB_DIE_HEIGHT`` in ``flow/e112/config.mk``). The table gives the
figures that the floorplan step printed for the trial netlist of run R16.

=============================  =====================  =====================
Item                           Value                  Source
=============================  =====================  =====================
Cells                          15,674.5 um2           synthesized netlist
Scan increase                  1,983.8 um2            27,213 flops
Macros                         8,146.0 um2            macro LEF
Core area at 62%               41,619.8 um2           computed
Core, rounded                  290.034 x 143.910 um   41,738.8 um2
Die                            292.194 x 146.070 um   42,680.8 um2
=============================  =====================  =====================

9.2 Bands and Channels
----------------------

The macro rows keep their bands and their order. The wider core gives
wider channels and a taller band between the rows, as the table shows.

============================  ==========  =====================================
Item                          Size        Derivation
============================  ==========  =====================================
Channel                       13.554 um   (290.034 - 18 x 8.370 - 8 x 2.16) / 9,
                                          down to whole sites
Wrapper strip of a macro      5.70 um     half a channel less the halo
North and south bands         12.0 um,    as in section 2
                              14.0 um
Band between the rows         50.6 um     south row top (48.7 um) to ROB row
                                          foot (99.4 um)
South centre                  106 x 85    between the macro groups, up to a
                              um          channel below the ROB row
Lane jog, worst               65 um       lane 4: ROB pair from 163.3 um,
                                          merge buffer at 228.3 um
============================  ==========  =====================================

The pins keep their edges and their order by interface and lane. Each
lane's slices spread over its column of 30.3 um, at four M5 tracks on both
edges. The power grid and the clock trunk are those of sections 4 and 6,
and the trunk has four buffers over 144.0 um (run R16).

9.3 Tracker
-----------

The tracker holds about 10,500 um2 of cells at 112 entries, against about
4,500 um2 at 48. At the placed density of 65% it needs about 16,000 um2,
while the south centre holds about 5,800 um2 of cells. It is therefore
not fenced. The placer keeps its named cells centred at 142, 53 um, with
46% of them inside the south centre, and spreads the rest over the band
between the rows on both sides, where the lanes' registers share the band
with it (run R16). The request path still enters the tracker from the
north through its transport stage, and the snoop path from the south.

The snoop search copies stand beside their groups of 14 entries, so the
copies of the far groups lie in the band between the rows. The floorplan
check measures the reach of every copy: the Manhattan distance from pin
``h2d_req_addr[b]`` to bit b of each of the eight copies. The worst over
all copies must not exceed the budget ``SNOOP_REACH`` of the Makefile,
204.7 um. That is the worst copy of the 112-entry layout of run R06,
rebuilt from its commit (21c3cd5), rounded down: 204.8 um in its final
database and 205.1 um placed, both at copy 3, whose register stood at
19.8, 74.7 um, 130 um west of the pins. The table gives the worst reach
of each copy in run R16.

========  ===========  ========  ===========
Copy      Reach (um)   Copy      Reach (um)
========  ===========  ========  ===========
0         179.7        4         138.2
1         190.1        5         188.2
2         163.0        6         197.1
3         118.2        7         191.9
========  ===========  ========  ===========

The global placer puts each copy beside its loads and holds nothing on
the input wire, so in run R22 bit 29 of copy 4 was placed 205.8 um from its
pin, 1.1 um over the budget. The derivative's placement therefore pulls the
copies toward their pins before repair and legalization
(``flow/e112/snoop_reach.tcl``): every copy register farther than 201 um
(``CAB_SNOOP_PULL``) from its pin is moved toward it, first along the
die's width, to 201 um. The 3.7 um under the budget is twice the largest
move of a copy register from global placement to the placed design in
run R22, 1.8 um.
In run R23 one register of 368 moved, that bit of copy 4, and it was
placed 202.3 um from its pin. The worst reach of each copy in run R23 was
155.8, 133.0, 175.9, 179.5, 202.3, 198.5, 179.6 and 131.6 um, copies 0 to
7 in order. At 48 entries the worst
copy is copy 6, at 137.4 um from its pin (run R21), and the check reports
it without a budget.

9.4 Placement and Clock Tree
----------------------------

The timing-driven placer leaves single-drive cells on the longest paths of
the tracker, the snoop decision and the BIST compare, which missed by up
to 110 ps at SS on the placed design. Setup is therefore repaired once
more before the cells are legalized, with a margin of 10 ps, two passes
and no buffer removal (``flow/e112/place_repair.tcl``). Run R16 gives the
path classes before and after.

Where a leaf buffer of the tree drives more than 32 clock pins, or pins
spread over more than 40 um, it is split into copies at the same depth,
each at the centre of its pins (``CAB_CLOCK_LEAF_SINKS`` and
``CAB_CLOCK_LEAF_SPAN``). On the derivative's first tree the 22 leaves of
64 registers behind the wide registers' gates reached 67.3 ps at TT. Run
R17 gives the figures of the split tree.

9.5 Spare Cells
---------------

The clusters of section 8 are set on sites derived from the macro rows
(``flow/e112/spare_sites.tcl``): columns at the centres of the ROB row's
channels and back gaps, and rows in the bands, as the table shows.

=============================  ========  =========================================
Row                            Clusters  Columns
=============================  ========  =========================================
North band (137.5 um)          9         channel centres
Under the ROB row (94.4 um)    9         channel centres
Middle band (80.2, 66.1 um)    2 x 10    back gaps, and halfway to each core edge
Over the south row (52.0 um)   9         channel centres
South row gap (40.3, 31.9,     3 x 5     five columns across the south centre
23.5 um)
South band (10.0 um)           17        channel centres and back gaps
=============================  ========  =========================================

The 79 clusters hold 1,185 cells, about 1% of the placed cells. The
north band takes the channel columns alone, since the AXI port registers
fill it over the back gaps. Each site is kept free of cells from global
placement on by a blockage of 3.24 by 1.35 um, which is released when the
clusters are set down. Without it the repaired placement left no gap
wide enough for a scan flop within 6 um of some sites in the middle band.
The floorplan targets check the plan as in section 8, with 79 clusters.
