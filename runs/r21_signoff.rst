==============================================
R21: ishigaki_cab from the RTL, Drain Change
==============================================

Run R21 lays ``ishigaki_cab`` out from the RTL of commit d9ee705 and signs
it off. The RTL takes under DRAIN or a BIST run's stop only the W beats
that accepted AW bursts still need, and the AW of beats taken ahead of it
(Design Review, row 59). That is new logic in the front end (an 11-bit
count, 9 registers for the AW length and handshake, and the compares),
which the spare cells cannot carry, so the block is no longer release
1.2's layout with a metal-only ECO: ``make gds`` now runs the flow's stages
on the RTL with the settings of release 1.2's own layout (run R13), and the
sign-off configuration no longer holds the frozen base layers. The whole
sign-off, ``make signoff SIGNOFF_JOBS=6``, ran from a clean clone of the
commit beside the locked limits, beside run R22.

.. image:: r21_routed.png
   :width: 480

1. Layout
=========

The flow took 4 min 54 s from the RTL to the GDS in the clone, and gave
the same final DEF (``09822065673a2072324d2502fa72503d``) and GDS
(``856d368908d2e4c2d03eb88b155b82e6``) as the working tree and the CI
clone of commit e894c67, byte for byte. Global routing ended with one
track of overflow, none short of tracks, and detailed routing with no
marker. COPY_OFF is now a synthesized register on a scan chain, and no
spare cell is used.

The table compares the layout with release 1.2.1 (run R15).

======================================  ==================  ==================
Figure                                  Run R15             Run R21
======================================  ==================  ==================
Synthesized cells (sign-off command)    -                   74,185
Placed cells                            82,891 (R13)        88,586
Hold cells (``make hold_cells``)        -                   5,219
SLVT share of placed cells              7.9%                7.8%
Scan chains                             12 of 1,675 to      12 of 1,676 to
                                        1,676               1,677
Spare cells unused                      741                 750
Spare reach                             22.0 um             22.1 um
Setup at SS, route check                -                   +14.4 ps
Hold at FF, route check                 -                   +6.0 ps
======================================  ==================  ==================

The hold cells are 1,812 on H2D inputs, 860 on other inputs, 681 on scan
links, 135 at macro inputs and 1,731 on internal paths, 5,196 of them the
RVT BUFx2 and BUFx4, since this block's flow keeps release 1.2's hold
repair (the derivative's LVT delay cells are its own setting).

2. Sign-off Command
===================

The command took 10,687 s (2 h 58 min) at six jobs. Every check but the
timing audit had ended 2,198 s in. The audit traced func and bist at once
and shift after them, from about 12:30 to 15:00 UTC, while run R22's audit
ran beside it until about 14:05::

   PASS  slack        63 of 63 items passed, 1532 s
   PASS  ir           2 of 2 items passed, 1641 s
   PASS  gatesim      24 of 24 items passed, 1734 s
   PASS  mutants      2 of 2 items passed, 2198 s
   PASS  clocks       21 of 21 items passed, 10660 s
   PASS  sdc          30 of 30 items passed, 10662 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ishigaki_cab: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives its main figures against run R15.

==========================  ==========================  ==========================
Figure                      Run R15                     Run R21
==========================  ==========================  ==========================
Setup at SS                 +10.2 ps, shift +383.5 ps   +15.6 ps, shift +434.3 ps
Hold at FF                  +5.2 ps                     +4.3 ps
Port skew, SS               -                           24.4 ps
Clock-pin slew at TT        51.3 ps                     50.1 ps
Power on 4,582 to 6,248 ns  126.5 mW                    126.3 mW
Static drop, VDD / VSS      0.45% / 0.78%               0.55% / 0.79%
Coverage, lines, branches   100%, 100%                  100%, 100%
Mutants, all and control    26 of 30, 19 of 20          26 of 30, 19 of 20
==========================  ==========================  ==========================

The worst clock pin at TT is a read-data register of ROB lane 1 bank 0,
whose 64 registers share one leaf buffer. The surviving mutants are the
five of runs R11, R13 and R15 (14, 18, 20, 30 and 93), which
``tb/README.rst`` explains. The gate simulation ran every bench run, the
new ``drain`` run among them, on the final netlist.

3. Own Checks
=============

``make signoff`` passed all 11 steps and took 11,007 s in all: floorplan
targets and spares, the route check (setup +14.4 ps at SS and hold +6.0 ps
at FF in every mode, clock-pin slew 50.2 ps at TT), the pin order
document, the scan shift through 12 chains, the reset check (398 ``clk``
edges, no unknown value), the register-file clock-gate assertions, the
COPY_OFF fault test and the equivalence proof (31 s).

4. Memory
=========

The memory in use was sampled each minute, 178 samples, into
``build/signoff/ishigaki_cab.memory.csv``, kept as ``r21_memory.csv``
beside this record::

   signoff: 6 jobs, peak memory in use 40.0 GB at 1141 s of 178 samples

The sign-off command of run R22 was in its timing audit throughout, so
the figure is that of both runs together. The command started its shift
audit only after func and bist had ended, and that audit took about an
hour, which eight jobs and a machine to itself would likely have run
beside the others.

5. Not Run
==========

The views were written and not compared with release 1.2.1's, whose
layout they no longer share. No run with the release bars was made on
this layout.
