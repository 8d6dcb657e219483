==================================================
R15: Release 1.2.1, COPY_OFF ECO
==================================================

Run R15 is the release run of Ishigaki-CAB 1.2.1. A clean clone of commit
5fc8ea3, beside the locked limits, was taken through ``RECORD=1
SIGNOFF_JOBS=8 make signoff`` with an empty HOME: release 1.2 was rebuilt
from commit 488e335 and checked against run R13's DEF checksum, the
COPY_OFF ECO was run on it, and the views, the sign-off command and every
own check followed. ``signoff run signoff/ishigaki_cab.toml --release -j 5``
ran on the same layout beside it. The final DEF and the final GDS are
byte for byte those of run R14 (working tree) and of the CI clone of the
same commit; the picture of run R14 therefore shows this layout.

1. Sign-off Run
===============

The sign-off command passed every check that applies, and judged the lock
and the frozen layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 1352 s
   PASS  slack        63 of 63 items passed, 821 s
   PASS  clocks       21 of 21 items passed, 3845 s
   PASS  goals        16 of 16 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ishigaki_cab: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run on the same layout took 1 h 52 min at five jobs, beside
the other, and judged the record against release 1.2's figures in
``runs/signoff.csv`` of the commit:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 272 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ishigaki_cab: 30 passed; not applicable: antenna, rebuilt, levels, faults

The table gives the main figures against release 1.2 (run R13).

==============================  ======================  ======================
Figure                          R13 (1.2)               R15 (1.2.1)
==============================  ======================  ======================
setup at SS, func and bist      +9.9 ps                 +10.2 ps
setup at SS, shift              +383.1 ps               +383.5 ps
hold at FF, func and bist       +5.1 ps                 +5.2 ps
hold at FF, shift               +5.9 ps                 +5.9 ps
power on the 1.0 window         126.5 mW                126.5 mW
static drop VDD / VSS           0.45% / 0.78%           0.45% / 0.78%
clock-pin slew at TT            51.3 ps                 51.3 ps
clock skew                      49.8 ps                 49.8 ps
cells added, removed, moved,    \-                      0, 0, 0, 0
resized
nets rerouted                   \-                      23
router markers, DRC deck, LVS   0, pass, pass           0, pass, pass
synthesized cells               74,414 (1.2 RTL)        74,305 (1.2.1 RTL)
coverage, lines and branches    100%, 100%              100%, 100%
mutants, all and control        26 of 30, 19 of 20      26 of 30, 19 of 20
throughput, BIST                437, 3,597              437, 3,597
==============================  ======================  ======================

The synthesized netlist of the 1.2.1 RTL is files.synth, which the
equivalence checks compare with the ECO's netlist. It has 109 cells fewer
than that of release 1.2, since synthesis of the changed RTL maps
differently; the layout keeps release 1.2's cells.

2. Own Checks
=============

``make signoff`` passed all 14 of its steps in 1 h 24 min at eight jobs:
layout (base and ECO, 291 s), views, the command (3,872 s), the floorplan
targets with the spares, the route check, the pin order, the scan shift,
the reset check, the clock-gate check, the COPY_OFF fault test,
equivalence, the GDS compare against the base, the patch check and the
ECO's timing:

.. code-block:: text

   spare_used     pass 9 used as listed (sdff 1, buf 1, nand2 3, nor2 4), every pin wired
   spare_reach    pass worst 22.0 um (+0.57 sampling) against 25.0 um, buf at 126.6, 100.3 um; ...
   scan_chains    pass 20101 of 20101 scan flops in 12 chains of 1675 to 1676
   EQUIV PASS
   GDS LAYERS PASS
   signoff: 14 passed, 0 failed

``make eco_timing`` read the ECO's paths from this run. Every figure
equals run R14's: COPY_OFF to the copy decision +45.6 ps at SS, the
read-back +240.4 ps, the new register's hold +37.8 ps at FF, and its
leaf (26 sinks) 1.1 ps of skew at SS and 24.6 ps of clock-pin slew at TT.

``make integration_timing`` on this run gave the hold by kind of path that
the integration notes give (section 6), the recovery of ``rst_n``
(+383.5 ps at SS) and ``presetn`` (+830.9 ps), and the registers' clock
arrival at SS from 298.1 to 347.9 ps about a mean of 314.7 ps.

3. Repeatability
================

The final DEF (MD5 ``07a514ae611e3d35d8d55d8a2b1ce6af``) and the final GDS
(MD5 ``32838fde6c7a131bc0606de576300667``) of this run are equal to those
of run R14 and of the CI clone, byte for byte. The rebuilt base's GDS of
the clone and of the working tree differ only in their time stamps:

.. code-block:: text

   gds_diff: 13746968 records, 282 differ (BGNLIB 1, BGNSTR 281); time stamps only

Every later build of release 1.2.1 is held to these two checksums
(``make release_check``, in CI):

   final DEF MD5 ``07a514ae611e3d35d8d55d8a2b1ce6af``

   final GDS MD5 ``32838fde6c7a131bc0606de576300667``

The views of this run equal those of run R14 file by file
(``scripts/compare_views.sh``), and against release 1.2's views they
differ as run R14 gives (section 6): LEF and pin order identical, the SDC
files in the reference register only. The ECO note is a view of 1.2.1
alone.

4. Left Open
============

* The SDC views differ from release 1.2's in the reference register of the
  port budgets (run R14, section 6).
* The clock-pin slew of 51.3 ps stays, for the next base-layer release.
