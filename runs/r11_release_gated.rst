==================================================
R11: Release 1.1, Register-File Clocks Gated
==================================================

Run R11 is the release run of Ishigaki-CAB 1.1. A clean clone of commit
53d2d71 was taken through ``RECORD=1 SIGNOFF_JOBS=6 make signoff``, and
``signoff run signoff/ishigaki_cab.toml --release -j 5`` was run on the
same layout beside it. The layout rebuilt in the clone has the same final
DEF, byte for byte, as the layout of run R10, whose picture is below.

.. image:: r10_routed_gated.png
   :width: 100%

The clone lay where no locked limits sit beside it, so both runs report
the lock check as not applicable. The lock check was run on its own from a
clone of the same commit beside the locked limits, and passed (3 of 3
items); ``signoff lock`` in the working tree gives LOCK PASS too.

1. Flow and Own Checks
======================

``make signoff`` passed 9 of 9 steps in 2 h 33 min: layout 260 s, views
78 s, the sign-off command 8,594 s, floorplan targets, route check
(182 s), pin order, scan shift, reset check and equivalence (35 s).

==========================  =========================================
Figure                      Value
==========================  =========================================
Cells                       74,443 synthesized, 82,141 placed, 89,196
                            final (without fill, taps and macros)
Outline                     die 261.360 x 130.680 um, core 259.200 x
                            128.520 um, unchanged
Utilization                 64.2% placed
SLVT share                  8.0% of the placed cells
Scan chains                 12 of 1,675 to 1,676 flip-flops
Route check, setup          +9.8 ps SS (func and bist), +324.8 ps SS
                            (shift)
Route check, hold           +6.5 ps FF (func and bist), +4.9 ps FF
                            (shift)
Clock gates                 58; worst enable setup +111.8 ps at SS,
                            hold +74.5 ps at FF
Macro input hold            +14.6 ps FF, +39.1 ps TT, +81.0 ps SS
Clock pins, route check     44.3 ps at TT, 65.9 ps at SS (register-file
                            clock pins included)
Equivalence                 final netlist equal to the RTL, 29 boxes
                            compared at their pins
==========================  =========================================

2. Sign-off Run
===============

Its figures (TNS is zero wherever the worst slack is positive):

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    +10.0 / +93.5 /     +22.0 / +13.8 /
        +132.1 ps           +6.0 ps
bist    +10.0 / +93.5 /     +22.0 / +13.8 /
        +132.1 ps           +6.0 ps
shift   +339.9 / +505.9 /   +23.3 / +9.4 /
        +596.5 ps           +4.3 ps
======  ==================  ==================

==========================  =================  ==================
Figure                      Release 1.0 (R08)  Release 1.1 (R11)
==========================  =================  ==================
Power on the 1.0 window     271.9 mW           127.4 mW
Register files              235.0 mW           90.9 mW
Clock network               10.1 mW            9.3 mW
Leakage                     3.8 mW             3.8 mW
Static drop VDD             1.40% (9.80 mV)    0.42% (2.96 mV)
Static drop VSS             1.49% (10.43 mV)   0.83% (5.81 mV)
Clock-pin slew at TT        33.3 ps            28.7 ps
==========================  =================  ==================

The register files' power is 47.4 mW from their timing view and 43.5 mW
added at 1.5 mW each; it and the drop rest on the view, which is typical
only, and are estimates. The power goal (at most 170 mW) and the drop goal
(at most 1.20%) are judged by the goals check.

Excerpt of the ``make signoff`` run's report::

   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 571 s
   PASS  rtl          6 of 6 items passed, 579 s
   PASS  slack        63 of 63 items passed, 826 s
   PASS  coverage     3 of 3 items passed, 912 s
   PASS  power        4 of 4 items passed, 1175 s
   PASS  bench        16 of 16 items passed, 1218 s
   PASS  gatesim      24 of 24 items passed, 1504 s
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 1982 s
   PASS  clocks       21 of 21 items passed, 8566 s
   PASS  constrained  26 of 26 items passed, 8566 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS ishigaki_cab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release run on the same layout ended::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS ishigaki_cab: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

3. Bench
========

Every bench run passed with the RTL's assertions on, the new ones at each
register file included. The throughput against the host at its 96-cycle
bound is 437 lines per 1,000 cycles, as in release 1.0: the gating costs
no cycle. The spread phase gives 681 and BIST 3,597 cycles. Every snoop
that meets no contention is answered within six cycles, pin to pin, and
in the snoop run's cases with no event on the line at exactly four; the
bench fails on any other latency.

4. Surviving Mutants
====================

The draw gave 26 of 30 and 19 of 20 caught, the same five survivors as run
R08 (13, 18, 20, 30, 93), for the reasons its record gives. Mutant 20 is
now named by another alias of the same clock net, at the same gate of R
queue entry 1. No mutant fell on the new clock gates or their enables.

5. Left Open
============

Nothing is open in the sign-off command: both runs end in SIGNOFF PASS,
and every own check of ``make signoff`` passed. The throughput (437
against 435) and the mutants check (at its bar of 26 of 30) keep the
small margins of release 1.0. The drop's worst points are now clock-tree
buffers in the short rows beside the south macro row.
