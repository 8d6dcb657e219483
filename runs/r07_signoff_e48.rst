==================================================
R07: 48 Tracker Entries, First Whole Sign-off Run
==================================================

The tracker was cut from 112 to 48 entries to bring the block to the
planned 80,000 placed cells, the outline was derived again from the new
netlist and frozen, and the parametric floorplan was laid out again for the
smaller die. A clean clone of commit 26299e2 was taken through
``make signoff`` with six jobs. The whole sign-off run finished, its timing
audit included, and the misses that it found were mended in the commits
that follow, up to the release run R08.

.. image:: r07_routed_e48.png
   :width: 100%

1. Size
=======

Synthesis was run at two sizes to find the entry count nearest the plan.
The table gives the cell counts.

=======  ===========  ===========  ===========
Entries  Synthesized  Registers    Placed
=======  ===========  ===========  ===========
48       74,355       20,112       82,094
56       78,298       21,000       \-
=======  ===========  ===========  ===========

Each entry costs about 490 cells, and placement adds about 11.5%, so 48,
the least that the requirements accept, is also the nearest. The outline
follows from the netlist at 62%: die 261.360 x 130.680 um (34,154.5 um2),
core 259.200 x 128.520 um (33,312.4 um2).

2. Flow
=======

Global routing ended with 4 gcell edges one track into the reserve and none
short of tracks, and detailed routing with no violation. The route check of
the flow read setup +9.5 ps at SS and hold +5.8 ps at FF in every mode.

The register files' clock pins read 59.3 ps at TT and 86.6 ps at SS behind
a BUFx6f, against the 60 ps to which the sign-off command holds clock pins
at TT, so each macro now has a BUFx12f. A review of the re-sized floorplan
then found a leaf net that four macro buffers had stretched to 104 um,
whose clock gates read up to 72.3 ps at TT. The table gives the worst pins
at TT on the routed layout, from a timing session of the flow with the
typical libraries.

========================  ==========  ============  =================
Layout                    Macro pins  Clock gates   Register pins
========================  ==========  ============  =================
BUFx6f per macro          59.3 ps     \-            48.5 ps
BUFx12f (commit 26299e2)  37.7 ps     72.3 ps       48.5 ps
Group driver (3bb63e2)    37.4 ps     46.8 ps       37.4 ps
========================  ==========  ============  =================

3. Sign-off Run
===============

The sign-off command took 7,501 s (2 h 05 min) of the run's 2 h 13 min, the
layout from a clean clone 187 s of it. Its timing audit runs two modes at a
time: func and bist took 59 and 61 minutes side by side, and shift 50
minutes after them, about 90 ports a minute over the 2,622 ports and both
passes of each mode. The machine had 14 to 16 GB in use at the two readings
taken during the audit. The clocks, sdc, constrained and exceptions checks
passed, so the rows of the pending list that named the audit were removed.

Excerpt of its report::

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  crossings    8 of 11 items passed
   FAIL  bench        14 of 16 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF FAIL ishigaki_cab (not signed off): 19 passed; failed: bench,
   coverage, mutants, gatesim, crossings, power, ir, goals, record

Its timing figures, from the command's own extraction (TNS is zero
wherever the worst slack is positive):

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    +8.8 / +88.8 /      +20.7 / +17.3 /
        +126.9 ps           +7.8 ps
bist    +8.8 / +88.8 /      +20.7 / +17.3 /
        +126.9 ps           +7.8 ps
shift   +411.2 / +554.3 /   +23.3 / +13.9 /
        +631.9 ps           +1.6 ps
======  ==================  ==================

4. Misses and Fixes
===================

The table gives each miss of the run, its cause and the fix that followed.

==============================  =============================  ==============================
Miss                            Cause                          Fix
==============================  =============================  ==============================
bench, gatesim: ``workload``    the testbench still held the   throughput measured against a
below 980, ``partial`` below    112-entry bounds               host at the 96-cycle bound,
its bound                                                      bounds from the entry count
                                                               (commit e0970ad)
power, ir, coverage, mutants,   need the ``workload`` run to   as above
goals                           pass
crossings: scan output of       the stitch now ends chain 7 on the entry names any APB flop
chain 7 from                    another APB flop               (commit 3bb63e2)
``u_apb.acknowledge_stable``
record                          runs/signoff.csv held R06's    written by the release run
                                figures
==============================  =============================  ==============================

The static drop was not measured in this run, since the power check did not
run. The release run R08 measures it on the final layout.
