==================================================
Ishigaki-CAB Release 1.2.1: COPY_OFF ECO Note
==================================================

1. Change
=========

Release 1.2.1 is release 1.2 with one function added in metal alone. The
new field CONTROL[1] COPY_OFF (Ishigaki-CAB Interface Specification,
sections 5.5 and 6) turns off the service of reads from the merge buffer.
At 0, its reset value, the block behaves as release 1.2, cycle for cycle.
At 1, a read line that matches a write line held in the block waits and
sends RdCurr once the write's entry has retired.

The base layers are those of release 1.2 (commit 488e335, run R13). The
layout flow rebuilds that layout from its commit in a clean clone, checks
the final DEF against the checksum in run R13's record, and then wires nine
of its spare cells by a scripted ECO stage (``eco/copy_off.tcl``). No cell
is added, removed, moved or resized, fill included.

In the RTL the field is one flip-flop of the register file, written with
DRAIN and read back in bit 1, and one more term of the allocate stage's
copy decision (``r5_copy`` in the tracker). The RTL, bench and model
changes against release 1.2 are kept as one patch, ``eco/copy_off.patch``,
which ``make eco_patch_check`` applies to the base's files and compares
with the present ones.

2. Where the Field Acts
=======================

In release 1.2's netlist the allocate stage's decision against a copy is
one AO31 (``remap11643``). Its B input carries the terms that bar a copy
whatever the search finds: the copy queue is full, or R5 holds no valid
read. The second term comes from an inverter (``remap11057``) on an AND3 of
``r5_valid`` and the two kind bits of R5. The ECO takes that inverter out
of the path and drives its net from a spare NAND2 of the AND3's output and
COPY_OFF inverted, so the term also bars a copy while COPY_OFF is 1.

The term is formed from R5's registers and the copy count, and arrives
long before the result of the search, which is the critical path of the
decision. Its slack at SS before the ECO was +164.5 ps (run R13), so the
spare NAND, 8 um from the inverter, and the wire from the register file
fit in it. Gating the search result itself would have put the ECO's delay
on that critical path. The proof of equivalence (section 6) shows that
this one net carries every use of the decision.

3. Spare Cells Used
===================

The table gives each spare that the ECO wires, with its place (lower left
corner of the cell) and its function. Their clusters are marked in red in
the layout picture of run R14.

===================  =======================  ================  ==========================================
Spare                Cell                     Place (um)        Function
===================  =======================  ================  ==========================================
spare_c18_sdff_0     SDFHx1_ASAP7_75t_R       8.262, 64.800     COPY_OFF register; SE takes the CONTROL
                                                                write, SI the written bit, D the held
                                                                value, so its scan multiplexer is the
                                                                write multiplexer
spare_c18_nor2_1     NOR2x1_ASAP7_75t_R       9.234, 65.340     written bit, cleared in core reset
spare_c18_nor2_0     NOR2x1_ASAP7_75t_R       11.448, 66.150    held value, cleared in core reset
spare_c27_nor2_0     NOR2x1_ASAP7_75t_R       13.122, 51.570    read-back: address bit 2 and COPY_OFF
spare_c19_nor2_0     NOR2x1_ASAP7_75t_R       30.294, 65.880    read-back: address bits 3 and 4 low
spare_c27_nand2_0    NAND2x1_ASAP7_75t_R      14.418, 52.380    read-back: CONTROL word and COPY_OFF
spare_c18_nand2_0    NAND2x1_ASAP7_75t_R      9.558, 65.340     read-back: ORed into read data bit 1
spare_c18_buf_0      BUFx4f_ASAP7_75t_R       9.612, 66.420     COPY_OFF inverted, driving the 120 um
                                                                wire to the tracker
spare_c31_nand2_0    NAND2x1_ASAP7_75t_R      129.708, 51.030   copy decision: no valid read or COPY_OFF
===================  =======================  ================  ==========================================

The register takes the clock of the register file's leaf
(``clknet_leaf_58_clk_tap``, driven by ``clkbuf_leaf_58_clk_tap``), the
leaf of DRAIN. Its reset and data come from the same nets as DRAIN's: the
core reset's buffered copy and the written data register. The base cells
that lose a load are the inverter ``remap11057``, whose output now drives
nothing, and the inverter ``_119316_``, whose read value of bit 1 is
replaced by the spare NAND's.

The spares were chosen so that the unused ones still reach every site. A
first choice took both NOR2 of clusters 18 and 27 and both NAND2 of cluster
27, and left 30.7 um to the nearest NOR2 and 28.2 um to the nearest NAND2
at the west edge, against the plan's 25 um (Floorplan and Power Grid
document, section 8). One NOR2 and one NAND2 were taken from clusters 19
and 18 instead. The unused spares reach every site within 22.0 um (plus
0.57 um of sampling), as before the ECO (run R14).

4. Nets and Layers Changed
==========================

The ECO rewires 23 nets and routes them again, and the router left no
marker and no antenna violation (run R14):

* eight new nets (``eco_copy_off_n``, ``eco_copy_off_far``,
  ``eco_copy_off_hold``, ``eco_copy_off_load``,
  ``eco_control_select_address``, ``eco_control_select_word``,
  ``eco_control_select_n``, ``eco_control_read_value_1``);
* eleven nets of the base that gain or lose a pin (``_010587_``,
  ``_010598_``, ``_031997_``, ``_038452_``, ``_039379_``, ``_059538_``,
  ``_065138_``, ``_065139_``, ``net10974``, ``net7404`` and the clock leaf
  ``clknet_leaf_58_clk_tap``);
* the tie nets of the four clusters (``spare_c18_lo``, ``spare_c19_lo``,
  ``spare_c27_lo``, ``spare_c31_lo``).

The layers that change are M1 to M7 and the vias V1 to V6 between them.
The GDS of release 1.2.1 was compared with the rebuilt GDS of release 1.2
layer by layer (``make gds_layers``): every one of the 182,431 cell
references is the same, every cell other than the via cells is the same,
and only the layers 19/0 (M1), 20/0 (M2), 30/0 (M3), 40/0 (M4), 50/0 (M5),
60/0 (M6), 70/0 (M7) and 21/0, 25/0, 35/0, 45/0, 55/0, 65/0 (V1 to V6)
differ. The same compare fails on a copy of the GDS with one NAND2 moved
by one site (``tests/gds/move_cell.py``, run R14). The sign-off command's
``[frozen]`` check found no change to the ports, the base layers, the pins,
the pin order, the outline or the layers above M7, with 0 cells added,
removed, moved or resized and 23 nets rerouted.

5. Timing of the New Paths
==========================

The ECO's paths are judged on the sign-off command's timer
(``make eco_timing`` on a sign-off run). The worst slack through each of
the ECO's nets is given below for func at SS (setup) and FF (hold); the
bist mode times the same paths as func, and in shift they have over 9 ns
of setup and the same hold.

========================================  ==============  =============
Path through                              Setup at SS     Hold at FF
========================================  ==============  =============
COPY_OFF to the copy decision             +45.6 ps        +153.9 ps
(``eco_copy_off_far``)
copy decision term (``_031997_``)         +45.6 ps        +128.0 ps
read-back (``eco_control_read_value_1``)  +240.4 ps       +64.2 ps
register's D (held value)                 +377.9 ps       +53.8 ps
register's SI (written bit)               +390.2 ps       +37.8 ps
register's SE (CONTROL write)             +339.2 ps       +59.5 ps
========================================  ==============  =============

The whole design keeps setup of +10.2 ps at SS in func (+9.9 ps before the
ECO, run R13) and hold of +5.2 ps at FF (+5.1 ps before), run R14.

The table gives the new register's clock and its leaf before and after the
ECO.

==========================================  ==============  ==============
Figure                                      Before (R13)    After (R14)
==========================================  ==============  ==============
sinks on ``clknet_leaf_58_clk_tap``         25              26
skew over the leaf's sinks at SS            1.2 ps          1.1 ps
largest clock-pin slew on the leaf at TT    23.4 ps         24.6 ps
new register's clock-pin slew at TT         not clocked     24.6 ps
new register's clock arrival at SS          not clocked     335.5 ps
new register's hold at FF                   not clocked     +37.8 ps
==========================================  ==============  ==============

6. Function and Test
====================

Equivalence of the ECO's final netlist with the synthesized RTL of release
1.2.1 passes in the sign-off command's equiv and rtl checks and in the
project's own proof (``make equiv``, 34 s). The proof's copy of the netlist
gives the spare register the name of the RTL's COPY_OFF register, so that
the search pairs the two; the proof decides their function. A copy of the
ECO netlist with the read-back's address input on the wrong bit failed it.

The new register is on no scan chain, as the spare plan requires
(Floorplan and Power Grid document, section 8). The scan test can neither
set nor observe it, so it is an unknown source for pattern generation. The
stuck-at faults of its five pins and of the six pins of the two NOR2 that
feed it (22 fault sites) are untested by scan, and so are the eight sites
of the buffer and of the two gate inputs that it drives, since each needs
COPY_OFF at a known value. That is about 30 of the block's stuck-at fault
sites, on 9 of its 89,453 cells. The function of these cells is covered by
the testbench runs of COPY_OFF instead. The integration notes state it for
the tile's test plan.

7. Rebuilding Release 1.2.1
===========================

From a clean clone of the repository, with the full history so that commit
488e335 is present:

.. code-block:: sh

   make gds          # release 1.2 rebuilt in build/base, then the ECO
   make views        # hand-off views in build/views
   make signoff      # the above, the sign-off command and every own check

``make base`` alone rebuilds release 1.2 and checks its final DEF's MD5
checksum (``3e5086b6112188b53e5548669cd1d629``). The final GDS is written
with its time stamps set to 1 January 1970, so two builds are equal byte
for byte.

8. Views
========

The hand-off views of release 1.2.1 were compared with those of release
1.2, written from the rebuilt base in its own tree (``make base_views``),
by ``scripts/compare_views.sh`` (run R14). The table gives each view and
how it differs.

==============================  ==========================================
View                            Against release 1.2
==============================  ==========================================
LEF abstract                    identical
pin order                       identical
netlist                         the eight new nets, and the pins of the
                                nine spares, the AO32 ``_119317_`` and the
                                inverter ``remap11057`` rewired
SPEF, SS, TT and FF             the 23 rewired nets, and the numbering of
                                the nets that follows them
Liberty, SS, TT and FF          the same arcs; values move by about 0.1 ps
                                (clock to ``apb_prdata[31]`` at SS 237.44
                                against 237.51 ps), and a few tables gain a
                                load point, since the smallest load of
                                their template moved from 0.4627 to
                                0.4628 fF
GDS                             the routing layers of section 4; the time
                                stamps are fixed in 1.2.1 and not in 1.2
SDC, func, bist and shift       the reference register of the port
                                budgets only (below)
BIST note                       the COPY_OFF field and sequence
ECO note                        this note, new in 1.2.1
==============================  ==========================================

The SDC files do not meet the release's bar of being equal to release
1.2's. Every command and value is the same, but each port budget names
another register as its reference
(``u_read_order.u_beats.place_data[0][151]$_DFFE_PP_/CLK`` in place of
``u_tracker.gen_entry[3].u_entry.line[42]$_DFF_P_/CLK``). The constraints
take the register nearest the mean clock arrival of the built tree. The
ECO adds one sink to the tree and a wire beside it, and the mean moved by
0.07 ps on the sign-off command's timer (314.600 to 314.668 ps at SS).
Two registers lie about 0.5 ps either side of the mean, so the nearest one
changed. A tile that timed against release 1.2's SDC sees budgets that
move by about 1.1 ps, the gap between the two registers' arrivals.
