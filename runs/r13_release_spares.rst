==============================================
R13: Release 1.2, Spare Cells
==============================================

Run R13 is the release run of Ishigaki-CAB 1.2. A clean clone of commit
488e335, beside the locked limits, was taken through ``RECORD=1
SIGNOFF_JOBS=6 make signoff`` with an empty HOME, and ``signoff run
signoff/ishigaki_cab.toml --release -j 5`` was run on the same layout beside
it. The layout rebuilt in the clone has the same final DEF, byte for byte,
as build c of run R12, whose picture is below (the spare clusters in
yellow).

Release 1.2.1 rebuilds this layout from commit 488e335 in a clean clone
and checks the rebuilt final DEF against the checksum below before its ECO
starts (``make base``).

   final DEF MD5 ``3e5086b6112188b53e5548669cd1d629``

.. image:: r12_routed_spares.png
   :width: 100%

1. Flow and Own Checks
======================

``make signoff`` passed 10 of 10 steps in 2 h 44 min: layout 257 s, views
74 s, the sign-off command 9,278 s, floorplan targets 7 s, route check
165 s, pin order, scan shift, reset check, clock-gate check (2 s) and
equivalence (25 s).

==========================  =========================================
Figure                      Value
==========================  =========================================
Cells                       74,414 synthesized (74,298 logic), 82,891
                            placed with the spares, 89,453 final
                            (without fill, taps and macros)
Cell area                   13,883.7 um2 final
Outline                     die 261.360 x 130.680 um, unchanged
Utilization                 64.5% placed, spares counted
SLVT share                  7.9% of the placed cells
Spare cells                 50 clusters, 750 cells, 112.3 um2; 0.90%
                            of the placed and 0.84% of the final cells
Spare reach                 22.0 um worst (buf), every kind 21.5 to
                            22.0 um, +0.57 um sampling bound, bar 25 um
Scan chains                 12 of 1,675 to 1,676 flip-flops; the 100
                            spare scan flops on none
Route check, setup          +5.4 ps SS (func and bist), +370.8 ps SS
                            (shift)
Route check, hold           +6.4 ps FF (func and bist), +4.5 ps FF
                            (shift)
Clock gates                 58 and 13 drivers; worst enable setup
                            +117.5 ps at SS, hold +62.1 ps at FF
Macro input hold            +16.8 ps FF, +42.8 ps TT, +86.5 ps SS
Clock pins, route check     52.0 ps at TT, 65.9 ps at SS
Equivalence                 final netlist equal to the RTL, 29 boxes
                            compared at their pins
==========================  =========================================

The floorplan targets print for the spares::

   spare_count    pass 50 clusters, 750 cells (sdff 100, rdff 50, nand2 100, nor2 100, aoi22 50, oai22 50, xor2 50, inv 100, buf 50, tielo 50, tiehi 50), 112.3 um2, 0.84% of 89453 placed cells
   spare_ties     pass inputs tied in each cluster, clocks and outputs free, all FIRM and dont_touch
   spare_vt       pass 0 spares outside regular Vt
   spare_clear    pass no spare in a macro halo, the clock-gate rows or within 6 um of a pin
   spare_reach    pass worst 22.0 um (+0.57 sampling) against 25.0 um, buf at 126.6, 100.3 um; ...

The 750 spares have the same names, cells, places and orientations in the
placed DEF and in the final DEF: the clock tree, repair, the ECO stage and
fill neither moved, resized nor removed any of them. The sign-off
configuration needed no ``[[allow]]`` or ``[[inserted]]`` entry for them.
The failing runs of the spare check, on layouts with one cluster removed,
are in run R12's record.

2. Sign-off Run
===============

Its figures (TNS is zero wherever the worst slack is positive):

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    +9.9 / +84.2 /      +15.9 / +12.9 /
        +126.3 ps           +5.1 ps
bist    +9.9 / +84.2 /      +15.9 / +12.9 /
        +126.3 ps           +5.1 ps
shift   +383.1 / +529.8 /   +15.9 / +14.1 /
        +611.6 ps           +5.9 ps
======  ==================  ==================

==========================  =================  ==================
Figure                      Release 1.1 (R11)  Release 1.2 (R13)
==========================  =================  ==================
Power on the 1.0 window     127.4 mW           126.5 mW
Register files              90.9 mW            90.9 mW
Clock network               9.3 mW             8.6 mW
Leakage                     3.8 mW             3.8 mW
Static drop VDD             0.42% (2.96 mV)    0.45% (3.15 mV)
Static drop VSS             0.83% (5.81 mV)    0.78% (5.47 mV)
Clock-pin slew at TT        28.7 ps            51.3 ps
Clock skew                  40.7 ps            49.8 ps
Mean clock arrival, SS      322.3 ps           314.6 ps
==========================  =================  ==================

The worst clock pin at TT is a read-data register of ROB lane 5 bank 0.
Its gate drives all 64 of them from one BUFx16f in the north band, where
release 1.1 had four leaf buffers (run R12). It is under the 60 ps of the
specification.

Excerpt of the ``make signoff`` run's report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  rtl          6 of 6 items passed, 848 s
   PASS  slack        63 of 63 items passed, 856 s
   PASS  power        4 of 4 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  gatesim      24 of 24 items passed, 1702 s
   PASS  drc          3 of 3 items passed, 1719 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  constrained  26 of 26 items passed, 9254 s
   PASS  clocks       21 of 21 items passed, 9254 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS ishigaki_cab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same layout ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ishigaki_cab: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs judged the lock check, which passed (3 of 3). ``runs/signoff.csv``
holds the figures of the ``make signoff`` run.

3. Integration Figures
======================

``make integration_timing INTEG_RUN=...`` on the ``make signoff`` run's
folder gave the figures of the integration notes, sections 4.1, 5 and 6:

==============================  ==========  ==========  ==========
Figure                          SS          TT          FF
==============================  ==========  ==========  ==========
Hold, input to register, func   +21.9 ps    +12.9 ps    +5.1 ps
Hold, input to register, shift  +22.8 ps    +14.1 ps    +5.9 ps
Hold, register to register      +15.9 ps    +14.9 ps    +10.3 ps
Hold, register to output        +87.6 ps    +60.3 ps    +42.3 ps
Hold, register-file input       +83.7 ps    +40.3 ps    +14.9 ps
Recovery, rst_n (5 flops)       +383.1 ps   +529.8 ps   +611.6 ps
Recovery, presetn (2 flops)     +830.9 ps   +830.2 ps   +830.2 ps
Arrival at registers            298.0 to    219.1 to    174.1 to
                                347.8 ps    257.3 ps    208.3 ps
Mean arrival (20,045 regs)      314.6 ps    233.5 ps    187.8 ps
Arrival at register files       302.0 to    223.6 to    179.5 to
                                334.6 ps    251.0 ps    204.1 ps
==============================  ==========  ==========  ==========

Its worst hold of each mode and corner equals the sign-off command's, and
its mean arrivals equal the command's to 0.1 ps.

4. Views Built Twice
====================

The views were written twice from commit 488e335: by ``make signoff`` in
the clone, and by ``make gds views`` from an empty build folder in the
working tree at the same commit. ``scripts/compare_views.sh`` printed::

   same     bist.rst
   differs  ishigaki_cab.gds: 1128 bytes, first at byte 20; gds_diff: 13746968 records, 282 differ (BGNLIB 1, BGNSTR 281); time stamps only
   same     ishigaki_cab.lef
   same     ishigaki_cab.v
   same     ishigaki_cab_FF.lib
   same     ishigaki_cab_FF.spef
   same     ishigaki_cab_SS.lib
   same     ishigaki_cab_SS.spef
   same     ishigaki_cab_TT.lib
   same     ishigaki_cab_TT.spef
   same     ishigaki_cab_pins.csv
   same     sdc/ishigaki_cab_bist.sdc
   same     sdc/ishigaki_cab_func.sdc
   same     sdc/ishigaki_cab_shift.sdc

The GDS merge writes the time of writing into the library header and each
structure header, so the GDS of two builds differs there alone. The final
DEFs of the two builds are identical. The record comparison was seen to
fail on a bad input: against release 1.1's GDS, whose shapes differ, it
stops with ``streams part at record 54685``.

5. Bench and Mutants
====================

Every bench run passed with the RTL's assertions on, the four new port
clock checks at every register file included. The throughput at the
host's 96-cycle bound is 437 lines per 1,000 cycles, the spread phase
gives 681 and BIST 3,597 cycles, as in release 1.1. The draw gave 26 of 30
and 19 of 20 caught, with the same five survivors as runs R08 and R11 (13,
18, 20, 30, 93), for the reasons given in run R08's record.

6. Left Open
============

Nothing is open in the sign-off command, and every own check passed. The
throughput (437 against 435) and the mutants check (at its bar of 26 of
30) keep the small margins of release 1.0. The clock-pin slew at TT rose
from 28.7 to 51.3 ps on one gated leaf, which was not mended. The spares
are 0.90% of the placed cells, at the lower side of the 1% asked.
