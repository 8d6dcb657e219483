==============================================
R19: Derivative, Closure of the Input Classes
==============================================

Run R19 rebuilds the derivative from its RTL to the GDS with the ID
register of its own (0x1CAB_0140) and the hold repair changed as below
(``make e112_gds NUM_CORES=8``, commits 97560ca and 3a92c3f), and judges
it with the route check, the project's own checks and two partial runs of
the sign-off command. Its final DEF is
``d4e6362fe4e1c03c4dfef282542be264`` and its GDS
``68dd19011bc9461a88cccf9dfde9432d``. A clean clone of commit 3a92c3f
built the same two files, byte for byte, and the same views (section 5).
The picture is the final layout, with the tracker's cells in magenta and
the spare clusters in yellow.

.. image:: r19_e112_closure.png
   :width: 100%

1. Cause
========

In run R18 six H2D Data port registers missed setup at SS by up to 3.2 ps,
and the snoop input class kept 0.3 ps. The worst path,
``h2d_data_data[304]`` to ``u_bridge.u_host_rx.d0_data[304]``, read::

   0.3850  reference register's clock, late         0.5400  input delay
   0.0473  pin     0.0671  input buffer (BUFx2, R)
   0.0396  hold26605 (BUFx2, R)   0.0329  hold31452 (BUFx4, R)
   0.3302  port register's clock, early              0.0295  setup
   -0.0032 slack (VIOLATED)

The input delay counts from the mean clock arrival, on its late side, and
the port register is clocked on the early side with no reconvergence
credit, so the 5% derates on about 350 ps of latency cost about 35 ps on
every input path. At FF the same derates, the 8 ps hold uncertainty and
the 0 ps minimum input delay ask the data path for about 55 ps, and the
hold repair had padded the path with two RVT buffers, 32 ps at FF that cost
73 ps at SS. That path then kept 23.7 ps of hold at FF against the 10 ps
that the repair aims at. The repair took the RVT BUFx2 and BUFx4 for every
hold cell in the layout (7,778 of 7,882).

The table gives the delay of the buffers and delay cells at 10 ps of input
slew and 1 to 6 fF of load, read from the kit's Liberty.

================  =========  =========  =====
Cell              SS (ps)    FF (ps)    Ratio
================  =========  =========  =====
BUFx2, RVT        31.6       16.7       1.90
BUFx4, RVT        41.2       22.2       1.86
BUFx2, LVT        24.8       14.1       1.76
HB1xp67, LVT      22.1       12.5       1.77
HB4xp67, LVT      56.1       31.6       1.78
BUFx2, SLVT       20.8       12.5       1.67
BUFx4, SLVT       27.4       17.1       1.60
================  =========  =========  =====

2. Fix
======

Three changes go into this one run, all in the flow's settings and
scripts, and none in the constraints:

* Hold repair pads with the LVT delay cells HB1xp67 to HB4xp67 (freed from
  the platform's bar on xp cells) and with the LVT buffers, while the RVT
  and SLVT buffers are barred (``flow/hold_cells.tcl``), after the clock
  tree, at global route and in the ECO stage. A trial on the clock tree
  database of run R17, with its 3,192 hold cells taken out and the repair
  run again, padded the same ends with 2,971 RVT buffers as before, 3,466
  LVT buffers with those alone, and 2,228 cells with the delay cells freed.
* The repairs on estimated wires aim at 6 ps of hold, the ECO stage's
  margin on extracted wires, in place of 10 ps, and keep 5 ps of setup on
  the estimate (``SETUP_SLACK_MARGIN``), so that hold padding stops short
  of the setup margin that routing takes away.
* On the routed database, every input whose worst path has under 8 ps of
  setup at SS gets its buffers and delay cells in SLVT, one at a time from
  the port inward, where every path through the cell keeps the ECO's 6 ps
  of hold at FF (``flow/port_swap.tcl``). The flavors share their layout,
  so no wire moves. The 8 ps is twice the 3.8 ps by which the command read
  the H2D Data inputs below the route check in run R17.

Without the third change the first build read +6.5 ps of setup at SS in
the route check. With it, the ECO stage set one cell to SLVT::

   [INFO FLW-0964] eco: 1 inputs under 8 ps of setup, 1 cells set to SLVT, 0 left for hold
   [INFO FLW-0965] eco: worst input path 13.09 ps at slow, to u_bridge.u_host_rx.d0_data[414]$_DFF_P_/D

On the layout of run R17 the same step set 189 cells on 188 inputs to
SLVT and took the route check's worst setup from +0.6 to +3.7 ps.

3. Results
==========

The stages placed 2,410 hold cells after the tree (3,187 in run R17) and
3,271 at global route (4,669), and the ECO stage 63 in shift. Global
routing ended with 83 gcell edges one track into the reserve and none
short, and detailed routing joined every net in 1,231,822 um of wire.

The route check passed in every mode:

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    +13.2 / +86.0 /     +16.7 / +11.8 /
        +124.9 ps           +6.1 ps
bist    as func             as func
shift   +513.3 / +616.8 /   +16.7 / +11.8 /
        +672.8 ps           +6.1 ps
======  ==================  ==================

Two partial runs of the sign-off command judged the layout:
``--only slack,electrical,corners,parasitics,clocks`` at eight jobs in the
working tree, stopped in the timing audit after its slack, electrical,
corner and parasitic checks had passed, and ``--only slack,power
--record`` in the clean clone of commit 3a92c3f, which wrote the record::

   PASS  slack        63 of 63 items passed, 714 s
   figures: power_mw=161.76 period_ns=0.833 setup_slack_ns=0.014014 hold_slack_ns=0.004205

``make e112_input_classes`` reads each input class from those timing
sessions with the timer that the command runs. The table gives run R18
(the layout of run R17) against this run, before and after the slash, in
the functional mode. The clock arrival is the mean late arrival at the
registers that the class reaches.

========  ================  ================  ===========  =============  =============
Class     Setup at SS       Hold at FF        Hold cells   Clock at SS    Clock at FF
========  ================  ================  ===========  =============  =============
H2D Data  -3.2 / +14.0 ps   +10.1 / +4.4 ps   1,572 / 760  382.7 / 392.9  231.0 / 236.3
H2D Req   +0.3 / +20.1 ps   +12.3 / +5.7 ps   108 / 84     380.7 / 394.1  229.2 / 237.1
H2D Rsp   +1.1 / +28.0 ps   +17.7 / +11.4 ps  78 / 47      385.1 / 397.5  232.9 / 237.7
D2H       +5.5 / +48.3 ps   +23.2 / +12.8 ps  6 / 4        381.7 / 389.1  227.1 / 232.6
AXI       +48.5 / +80.8 ps  +9.5 / +4.9 ps    1,522 / 627  383.0 / 393.3  231.0 / 236.8
========  ================  ================  ===========  =============  =============

The hold cells are counted on the worst setup path of each port; the hold
column's worst paths count 1,572 / 760, 108 / 51, 78 / 47, 6 / 4 and
1,475 / 555. The clock arrivals are in ps. The tree of this run clocks
the port registers 6 to 13 ps later than run R17's did. Setup gained 17
to 43 ps on every CXL.cache class, and hold at FF gave up 6 to 10 ps of
its excess, as the hold repair's aim of 6 ps in place of 10 and the lower
ratio of the LVT cells both intend.

The command reads setup 0.8 ps above the route check now (+14.0 against
+13.2), where it read 3.8 ps below it on run R17's layout, and hold 1.9 ps
below it (+4.2 against +6.1 ps), where it read 1.0 ps above. The worst
hold paths at FF, at +4.2 to +4.5 ps, are scan links such as
``u_bridge.u_host_rx.d1_data[183]`` to ``d2_data[192]`` through one
HB1xp67 and H2D Data inputs.

4. Hold Cells
=============

``make e112_hold_cells`` counts the cells that hold repair put in, by the
class of the path that they pad. The table gives run R17's final layout
against this one.

==============  ==============  ==============  ==========================
Class           R17             R19             Why the class needs them
==============  ==============  ==============  ==========================
H2D inputs      1,781           864             0 ps minimum input delay
                                                from the mean clock
                                                arrival, derates on the
                                                whole latency
Other inputs    1,362           462             as the H2D inputs (AXI,
                                                APB, test)
Scan shift      1,658           1,618           scan links carry no logic,
                                                and 3,247 of them join
                                                different clock leaves
Macro inputs    65              131             the register file's hold
                                                at its pins
Internal        3,016           2,670           short paths between
                                                registers on different
                                                leaves or clock gates
Total           7,882           5,745           \-
Area            660.2 um2       364.6 um2       \-
==============  ==============  ==============  ==========================

The port classes lost most, because their hold need comes from the
derates and the margin rather than from skew. The scan and internal
classes need their cells for the tree's skew between leaves, which this
run does not change. The table gives the sign-off command's power on the
derivative's window (4,504 to 6,170 ns of ``workload``) before and after.

===================  ===========  ===========
Component            R18 (mW)     R19 (mW)
===================  ===========  ===========
Total                162.0        161.8
Logic                13.2         12.0
Flip-flops           24.7         24.8
Clock network        12.7         13.6
Macros               111.5        111.5
Leakage, within      3.9          3.9
the rows above
===================  ===========  ===========

The logic, where the hold cells count, fell by 1.2 mW, and the clock
network rose by 0.9 mW with the new tree.

5. Checks and Views
===================

The floorplan targets passed, with the snoop input reach at 201.1 um
against the budget of 204.7 um (197.1 um in run R17), as did the spare
cells (1,185 cells, 0.92% of 129,506 placed, reach 22.9 um), the pin order
document against the final DEF, the scan shift through all 12 chains, the
reset check and the equivalence proof of the final netlist against the
RTL (31 s). The structure, placement, macro, size and routing checks of
the sign-off command passed on the working tree's build, with 106,170
synthesized cells (106,722 before the ID register's change).

``make e112_views`` wrote the views in the working tree, and the clean
clone of commit 3a92c3f wrote its own in its whole-sign-off step.
``make e112_compare_views OTHER_VIEWS=...`` found all 14 files the same,
byte for byte.

6. Not Run or Open
==================

* The timing audit, the decks, the function checks on the new layout, the
  goals and the record were not run here; the whole run R20 runs them.
* Hold at FF fell from +8.0 to +4.2 ps. It passes, but the route check no
  longer reads hold below the command.
* The skew between clock leaves, the cause of most scan and internal hold
  cells, is unchanged.
