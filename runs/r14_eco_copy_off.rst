=================================================
R14: Release 1.2.1, COPY_OFF ECO in the Work Tree
=================================================

Run R14 built the ECO of release 1.2.1 in the working tree, from commit
8c02446 for the layout, and ran the checks that decided its form: the
choice of spares, the pairing of the new register in the proof, and the
``[frozen]`` table. The picture shows the final layout, with the ECO's
spares and nets in red and the other spares in yellow. The long red wire
carries COPY_OFF from the register file at the west edge to the tracker's
copy decision at cluster 31.

.. image:: r14_eco_copy_off.png
   :width: 100%

1. Base and ECO
===============

``make gds`` from an empty build folder cloned commit 488e335, built it
with its own Makefile and checked the final DEF:

.. code-block:: text

   base: final DEF MD5 3e5086b6112188b53e5548669cd1d629, run record 3e5086b6112188b53e5548669cd1d629

That took 4 min 21 s with the synthesis of the 1.2.1 RTL. The ECO stage,
the final report and the GDS merge then took 41 s. The router's log of the
stage:

.. code-block:: text

   [INFO FLW-0973] eco: 23 nets rewired: _010587_, _010598_, _031997_, ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

2. Choice of Spares
===================

The first wiring took both NOR2 of clusters 18 and 27 and both NAND2 of
cluster 27, which lie nearest the register file. The spare check then
failed on the unused spares' reach:

.. code-block:: text

   spare_reach    FAIL worst 30.7 um (+0.57 sampling) against 25.0 um, nor2 at 1.1, 50.1 um; ...
                  nand2 28.2, nor2 30.7, ...

The check's nearest-cluster filter also had to be widened first: it looked
for each kind only in the clusters near a site, and read 10^9 um for a
kind that the ECO had used up there. One read-back NOR2 was then taken from
cluster 19 and one NAND2 from cluster 18, which keeps one of each kind in
every cluster round the west edge:

.. code-block:: text

   spare_count    pass 50 clusters, 741 cells (sdff 99, rdff 50, nand2 97, nor2 96, ...), 0.83% of 89453 placed cells
   spare_used     pass 9 used as listed (sdff 1, buf 1, nand2 3, nor2 4), every pin wired
   spare_reach    pass worst 22.0 um (+0.57 sampling) against 25.0 um, buf at 126.6, 100.3 um; ...

A list that names an unused spare (``spare_c18_inv_0``) fails
``spare_used``: ``spare_c18_inv_0/A is still on spare_c18_lo``.

3. Equivalence
==============

The first proof of the ECO netlist against the 1.2.1 RTL found no register
relation within its budget. A second, with the synthesis stages of both
releases as hints, had no answer after 420 s and was stopped. With the
spare flop given the RTL register's name in the proof's copy of the
netlist, the proof passed:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   equiv: build/flow/results/asap7/ishigaki_cab/base/6_final.v against rtl, ENTRIES=48, 34 s, exit 0

A copy of the ECO netlist whose read-back NOR2 reads address bit 2 in
place of its complement ended ``INCONCLUSIVE (exit 2)`` after 614 s, and
the proof failed (``EQUIV FAIL``). The sign-off command's equiv and rtl
checks passed on the ECO (6 of 6 items each), with no entry for the spare.

4. Frozen Layout
================

The first ``[frozen]`` table named the layers that the ECO may change (M1
to M7 and V1 to V6), and the check failed on each of them, since it holds
unchanged the layers that it names:

.. code-block:: text

   fail layer/M1: 22 changes: _010587_ (VIA12 new at 13.149 51.795), ...
   fail layer/V6: 2 changes: _010587_ (VIA67 new at 13.264 51.92), eco_copy_off_far (VIA67 new at 13.2 59.92)

The table now names the layers above M7, and the check passes:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 204 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23

``make gds_layers`` found every one of the 182,431 cell references and all
265 cells other than vias equal, and only 19/0, 20/0, 21/0, 25/0, 30/0,
35/0, 40/0, 45/0, 50/0, 55/0, 60/0, 65/0 and 70/0 (M1 to M7, V1 to V6)
different. On a copy with one NAND2 moved by one site it failed:

.. code-block:: text

   FAULT reference to NAND2x1_ASAP7_75t_R at r0 *1 778032,261360 is gone
   FAULT reference to NAND2x1_ASAP7_75t_R at r0 *1 778248,261360 is new
   GDS LAYERS FAIL: 2 faults

5. Timing
=========

The route check on the base and on the ECO gave the figures below (ps).

==========================  ============  ============
Item                        Base          ECO
==========================  ============  ============
setup, func, SS             +5.4          +5.4
hold, func, FF              +6.4          +6.4
setup, shift, SS            +370.8        +371.4
hold, shift, FF             +4.5          +6.4
routing rules and opens     pass          pass
==========================  ============  ============

The sign-off command's slack and electrical checks on the ECO passed (63
of 63 and 19 of 19 items); its clocks check had not ended when the run's
own time limit of 3,600 s stopped it, so it was not judged here.
``make eco_timing`` on that run and on run R13 gave the ECO's paths and
the register file's leaf (ps):

====================================  ===========  ===========
Item                                  R13          R14
====================================  ===========  ===========
worst setup, func, SS                 +9.9         +10.2
worst hold, func, FF                  +5.1         +5.2
worst setup, shift, SS                +383.1       +383.5
worst hold, shift, FF                 +5.9         +5.9
COPY_OFF to the copy decision, SS     -            +45.6
copy decision term at SS              +164.5       +45.6
read-back at SS                       -            +240.4
new register's hold at FF             -            +37.8
leaf sinks                            25           26
leaf skew at SS                       1.2          1.1
leaf's largest clock-pin slew at TT   23.4         24.6
====================================  ===========  ===========

6. Views
========

The views of the ECO were compared with those of the base, written in its
own tree (``make base_views``), by ``scripts/compare_views.sh``. The LEF
and the pin order are identical. The netlist differs in the eight new nets
and the rewired pins. The SPEF files differ in the rerouted nets, and the
Liberty models in their values by small amounts, from the extraction. The
GDS differs in the routing layers above and in its time stamps, which the
base keeps. The three SDC files differ only in the register that the port
budgets take as their reference, about 5,050 lines each:

.. code-block:: text

   < ... -reference_pin [get_pins {u_tracker.gen_entry[3].u_entry.line[42]$_DFF_P_/CLK}] [get_ports {axi_araddr[0]}]
   > ... -reference_pin [get_pins {u_read_order.u_beats.place_data[0][151]$_DFFE_PP_/CLK}] [get_ports {axi_araddr[0]}]

The constraints take the register nearest the mean clock arrival of the
built tree. The ECO adds a sink to the tree and a wire beside it, which
moved the mean by 0.07 ps on the sign-off command's timer (314.600 to
314.668 ps at SS), and two registers lie about 0.5 ps either side of it,
so the pick changed. Every budget's value is the same. The release's
bar of equal SDC files is not met for this reason.

7. Left Open
============

* The sign-off command's clocks check was not judged on this build; the
  release run judges it.
* The SDC views differ in the reference register (section 6).
