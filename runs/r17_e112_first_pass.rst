==============================================
R17: Derivative, First Full Pass
==============================================

Run R17 takes the placement of run R16 through the clock tree, routing,
the ECO stage and the GDS merge (``make e112_gds NUM_CORES=8``, from the
working tree, whose flow files are those of commit d046fee), and then
through ``make e112_targets``,
``make e112_check_route``, ``make e112_scan_sim``, ``make e112_picture``,
``make e112_equiv`` and the sign-off command's early run on the placed
DEF. The picture is the final layout, with the tracker's named cells in
magenta, the snoop search copies in cyan among them and the spare
clusters in yellow.

.. image:: r17_e112_routed.png
   :width: 100%

The stages took 64 s (placement), 118 s (clock tree and its repair), 76 s
(global routing and its repair), 23 s (detailed routing), 75 s (ECO) and
44 s (final report and GDS) on eight threads.

1. Clock Tree
=============

The trunk of four BUFx12f carries ``clk`` over 144.0 um to the tap. On
the first tree, built from the same placement, the tree builder drove each
of 22 gated 64-bit registers (the read-data registers of the ROB and merge
macros, among others) from one BUFx16f, and the worst clock pin at TT, on
the placement's wire estimate, was a read-data register of ROB lane 4
bank 0 at 67.3 ps, over the 60 ps of the specification. Leaves of 32 to 47
pins stayed under 36 ps. Leaves are therefore split at 32 pins or 40 um of
spread, into copies at the same depth (the Floorplan and Power Grid
document, section 9.4)::

   [INFO FLW-0957] clock tree: 318 of 1562 leaf buffers split at 32 pins or 40 um, 515 copies

======================================  ===============  ===============
Figure                                  First tree       Split leaves
======================================  ===============  ===============
Leaf buffers                            1,562            2,077
Largest leaf                            64 pins          32 pins
Worst clock pin at TT, estimate         67.3 ps          48.6 ps
Worst flip-flop clock pin at TT,        \-               34.2 ps
route check
Worst clock pin at TT, route check      \-               44.5 ps, rclk of
                                                         the H2D Rsp
                                                         descriptor macro
======================================  ===============  ===============

The first tree was not routed, so its routed figure is not known. The
route check now judges the worst clock pin at TT against 60 ps, and
reports the worst flip-flop's apart.

After the tree the repair of setup and hold ran in five rounds, the
last ending at +2.5 ps of setup against its estimate, and placed 3,194
hold buffers. The scan chains were reordered by leaf (links between leaves
from 16,700 to 2,960).

2. Routing
==========

Global routing ends with 19 gcell edges one track into the reserve and
none short of tracks. Its repair resized 13,611 cells and placed 4,669
hold buffers, and the flow then read setup at -0.14 ps (WNS and TNS), so
detailed routing was started. It cleared its violations in seven passes
(12,492, 2,589, 866, 406, 329, 2, 0) and joined all 133,546 signal nets
in 1,221,050 um of wire.

The ECO stage found 21 ends under zero hold at FF in shift (-7.20 ps
worst), buffered ``test_mbist_en``, ``test_mode`` and ``test_scan_en`` at
their first gates, and added 41 cells. Hold at FF then read +6.95 ps in
shift and in func, and the func session changed nothing.

3. Checks
=========

The route check (``make e112_check_route``) passed in every mode::

   routing  rules                              pass    no marker of the router's checker
   routing  opens                              pass    all 133546 signal nets routed and joined
   slack    setup/func/slow                    pass    worst 0.6 ps
   slack    hold/func/fast                     pass    worst 7.0 ps
   macro_hold func/fast                          pass    worst 16.2 ps over 4176 macro input pins
   clock_slew func/typical                       pass    worst 44.5 ps at u_bridge.u_host_rx.u_desc_rsp_mem.u_macro/rclk of 27574 clock pins; flip-flops 34.2 ps at u_bridge.u_tracker.gen_entry[18].u_entry.line[30]$_DFF_P_/CLK, limit 60 ps

The table gives its slack by mode and corner.

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    +0.6 / +71.9 /      +18.5 / +12.7 /
        +108.3 ps           +7.0 ps
bist    +0.6 / +71.9 /      +18.5 / +12.7 /
        +108.3 ps           +7.0 ps
shift   +442.9 / +569.8 /   +18.5 / +12.7 /
        +640.1 ps           +7.0 ps
======  ==================  ==================

The floorplan targets passed (the placed design's lines are in run R16),
and the spares of the final layout::

   spare_count    pass 79 clusters, 1185 cells (sdff 158, rdff 79, nand2 158, nor2 158, aoi22 79, oai22 79, xor2 79, inv 158, buf 79, tielo 79, tiehi 79), 177.4 um2, 0.90% of 130959 placed cells
   spare_ties     pass inputs tied in each cluster, clocks and outputs free, all FIRM and dont_touch
   spare_vt       pass 0 spares outside regular Vt
   spare_clear    pass no spare in a macro halo, the clock-gate rows or within 6 um of a pin
   spare_reach    pass worst 22.9 um (+0.57 sampling) against 25.0 um, aoi22 at 140.4, 116.0 um; 61385 sites sampled; ...

The equivalence proof of the final netlist against the RTL passed in 53 s
(``EQUIV PASS``), with the 29 macros compared at their pins.

``make e112_scan_sim`` first failed before simulating: the scan bench
instantiated ``ishigaki_cab``, and the derivative's netlist has the top
``ishigaki_cab_e112``::

   tests/scan/scan_shift_tb.sv:72: error: no module, interface, program or primitive is named ishigaki_cab

The bench now instantiates the block that ``BLOCK`` names, and all 12
chains shift clean (2,267 to 2,268 flops, a spread of 0.04%)::

   SCAN: chain  0:  2268 flops, non-inverting, first known output after 2268 cycles, 129 of 129 bits matched
   SCAN: chain 11:  2267 flops, inverting, first known output after 2267 cycles, 130 of 130 bits matched
   SCAN PASS

The early run of the sign-off command on the placed DEF
(``signoff run signoff/ishigaki_cab_e112.toml --early .../3_place.def -j 4``)
took 11 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 22 s
   PASS  exceptions   3 of 3 items passed, 661 s
   PASS  constrained  26 of 26 items passed, 662 s
   PASS  sdc          30 of 30 items passed, 664 s
   SIGNOFF PARTIAL ishigaki_cab_e112 (not signed off): 5 passed; not run: ...

4. Path Classes
===============

The table gives the worst path of each class on the final layout at SS,
from a timing session of its own on extracted wires with the slow
libraries alone (func and bist read the same). That session reads the
worst path 1.0 ps lower than the route check, which loads all three
corners.

==============================================  ===========
Class                                           Slack
==============================================  ===========
Snoop input, h2d_req_addr to the search copies  +0.4 ps
CXL.cache inputs, H2D Data port register        -0.4 ps
Snoop search, copies to the S2 match            +29.3 ps
Request search, copies to the R5 match          +42.2 ps
Snoop decision, to S3                           +45.4 ps
Tracker entries                                 +22.9 ps
Read order                                      +45.0 ps
CXL.cache outputs                               +39.4 ps
AXI inputs                                      +45.0 ps
AXI outputs                                     +93.3 ps
Register-file inputs                            +62.4 ps
Register-file outputs                           +496.8 ps
BIST collar compare                             +83.1 ps
BIST controller                                 +91.5 ps
APB and its crossings                           +200.6 ps
==============================================  ===========

The snoop input and the H2D Data port register are the classes without
margin. On the worst snoop input path (``h2d_req_addr[16]`` to bit 10 of
copy 3) the data takes 197.3 ps from the pin, and the copy's clock
arrives 330.9 ps after the edge on the early side of the 5% derate, 55.0 ps
before the late mean arrival (385.9 ps) from which the input delay counts.
The placement, with ideal clocks, timed this class at +25.6 ps. No path
calls for an RTL change.

5. Sign-off Command, Partial Runs
=================================

Three partial runs of the sign-off command judged this layout at four
jobs: ``--only slack,electrical,corners,parasitics`` (24 minutes),
``--only power,ir,grid,placement,macros,size,routing`` (19 minutes) and
``--only gatesim,equiv,rtl,structure,crossings,drc,lvs,antenna`` (26
minutes). The timing run ended::

   FAIL  slack        61 of 63 items passed, 1440 s
           fail setup/func/SS: -0.003227 ns (at least 0), h2d_data_data[304] to u_bridge.u_host_rx.d0_data[304]$_DFF_P_/D; 6 of 59042 endpoints miss, by 0.008389 ns in all
           fail setup/bist/SS: -0.003227 ns (at least 0), h2d_data_data[304] to u_bridge.u_host_rx.d0_data[304]$_DFF_P_/D; 6 of 59042 endpoints miss, by 0.008389 ns in all
   PASS  corners      14 of 14 items passed, 1440 s
   figures: period_ns=0.833 setup_slack_ns=-0.003227 hold_slack_ns=0.008016

and electrical and parasitics passed. The table gives its slack by mode
and corner.

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    -3.2 / +72.4 /      +19.4 / +13.9 /
        +108.1 ps           +8.0 ps
bist    -3.2 / +72.4 /      +19.4 / +13.9 /
        +108.1 ps           +8.0 ps
shift   +452.3 / +575.3 /   +19.4 / +13.9 /
        +643.7 ps           +8.0 ps
======  ==================  ==================

The six misses are H2D Data port registers of ``u_host_rx``, the class
that the route check read at +0.6 ps and the own session at -0.4 ps. They
stand in ``signoff/pending`` for the derivative's closure. The second run
passed all seven checks::

   PASS  power        4 of 4 items passed, 968 s
           note: activity is counted from 4504 to 6170 ns of the run's 6618.72
   PASS  ir           2 of 2 items passed, 1153 s
   figures: synth_cells=1.0672e+05 die_area_um2=42681 core_area_um2=41739 cell_area_um2=19896 wire_length_um=1.2211e+06 power_mw=162

The third run passed every check it judged::

   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 64 s
   PASS  crossings    11 of 11 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 541 s
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1544 s
           note: the deck ran on 90 of the die's 450 windows; --seed draws others

A fourth run, ``--only clocks,sdc,constrained,exceptions,goals`` at eight
jobs, was started to time the audit and stopped after 59 minutes, with no
verdict. Its nine timing sessions took 11 minutes. The audit then traces
each of the 2,622 ports alone, in two passes a mode, all three modes at
once. After 48 minutes of it, func and bist had traced 1,257 ports of
their first pass (26 a minute, falling to 17 over the last ten minutes)
and shift 1,931 (40 a minute). At those rates the audit alone needs three
to four hours, so the whole run of about five hours that the plan expects
stands.

The power is 162.0 mW on the derivative's own workload window (the spread
phase at 997 lines per 1,000 cycles), of which 111.5 mW are the register
files' view and 12.7 mW the clock network. The static drop is 0.96% on VDD
(6.71 mV) and 0.88% on VSS (6.15 mV), against the block's 1.5%. Both rest
on the register file's typical-only view and are estimates.

6. Figures
==========

==========================  =========================================
Figure                      Value
==========================  =========================================
Cells                       106,751 synthesized, 122,682 placed with
                            the spares, 130,959 final (without fill,
                            taps and macros)
Cell area                   18,844.5 um2 placed, 19,896.2 um2 final
Utilization                 65.1% placed, 67.6% final
SLVT share                  8.3% of the placed cells, 6.9% of the
                            final cells
Hold buffers                3,194 after the tree, 4,669 at global
                            routing, 41 cells in the ECO stage
Global route                19 edges one track into the reserve, none
                            short of tracks
Router violations           0, all 133,546 signal nets joined
Setup, route check          +0.6 ps SS (func and bist)
Hold, route check           +7.0 ps FF in every mode
Setup, sign-off timing      -3.2 ps SS (func and bist), 6 endpoints
Hold, sign-off timing       +8.0 ps FF in every mode
Power, drop (estimates)     162.0 mW; 0.96% VDD, 0.88% VSS
Cells, sign-off count       106,722 synthesized
Clock pins at TT            44.5 ps (a macro's rclk), 34.2 ps at a
                            flip-flop
Scan chains                 12 of 2,267 to 2,268 flip-flops (0.04%)
Spares                      79 clusters, 1,185 cells, reach 22.9 um
Snoop input reach           197.1 um worst, budget 204.7 um
==========================  =========================================

The same flow with the outline fixed at the RTL freeze (below), from a
clean clone of commit 62db17e in CI and again in the working tree, gave the
same placed DEF, final DEF and final netlist byte for byte, and, with the
time stamps of the GDS fixed, the same GDS:

   final DEF MD5 ``0b9f91c4474c05df3e255558ae1ff7a1``

   final GDS MD5 ``5eebaaffee425f58e150100995747ffc``

7. Failures and Open Items
==========================

The failures of this pass, by class:

=====================  ==================================================
Class                  Failure
=====================  ==================================================
Scan check             ``make e112_scan_sim`` failed, because its bench
                       named the top ``ishigaki_cab``; mended, it passes
Timing margin          setup +0.6 ps at SS on the route check, with the
                       snoop input and H2D Data port paths at zero
                       margin on extracted wires
Setup at SS            -3.2 ps in the sign-off command's timing, func and
                       bist, on 6 H2D Data port registers (pending)
=====================  ==================================================

The snoop reach of the placed design is 197.1 um against the budget of
204.7 um from run R06. No whole sign-off run was made in this run. The
early run and the three partial runs above judged every check of the
sign-off command but the timing audit of the final layout (clocks with
the port skew, sdc, constrained and exceptions; the early run judged the
last three on the placed layout), the goals, the lock, the function
checks (which CI runs) and the record, levels and faults. Placement gives 122,682 cells against the plan's
estimate of about 121,000, and the final layout has 8,277 more, most of
them the 7,863 hold buffers placed after the tree and at global routing
with a hold margin of 10 ps.

8. RTL Freeze
=============

After this pass the derivative's RTL is frozen: it is the RTL of
``ishigaki_cab`` with 112 entries set at the derivative's top, and no RTL
change was needed for the placement or the pass. Its outline is fixed by
the rule of ``ishigaki_cab`` (the scan netlist's cells and the macros at
62% on a 2:1 die, rounded to whole rows and sites) from the trial netlist,
by ``make e112_outline``::

   [INFO FLW-0901] outline: cells 15674.5 um2, scan increase 1983.8 um2 (27213 flops), macros 8146.0 um2
   [INFO FLW-0902] outline: die 292.194 x 146.070 um, core 290.034 x 143.910 um, 61.8% at synthesis
   OUTLINE die 292.194 x 146.070 um (42680.8 um2), core 290.034 x 143.910 um (41738.8 um2)

This is the outline that the pass was built on. The flow settings now hold
it (``CAB_DIE_WIDTH`` and ``CAB_DIE_HEIGHT``), and the sign-off
configuration has the die width and height and the core area as goals.
