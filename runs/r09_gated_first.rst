============================================
R09: Register-File Clock Gates, First Layout
============================================

Run R09 is the first layout of release 1.1, in which each register-file
port's clock is gated by its strobe. It was built from the working tree on
top of commit ecdf33c (the RTL of that commit) with an earlier form of the
clock tree step: the 58 gates stayed in their wrapper regions, and a leaf
net with gates that spanned more than 60 um got one BUFx16f at the centre
of its gates. The flow ran to GDS; the route check and a run of the sign-off
command's power, IR, slack, clock and electrical checks followed. That run
was stopped during its timing audit, after power, IR, slack and electrical
had passed, so it wrote no report of figures; the power below is the sum of
its instance table plus the 1.5 mW that the specification adds for each
register file.

1. Figures
==========

==========================  =========================================
Figure                      Value
==========================  =========================================
Synthesized cells           74,443 (58 clock gates more than run R08)
Placed cells                82,141; utilization 64.2%, SLVT 8.0%
Final cells                 89,268 (without fill, taps and macros)
Route check, setup SS       +3.9 ps (func and bist), +365.7 ps (shift)
Route check, hold FF        +3.3 ps in every mode
Gate enables                setup at SS +114.8 ps, hold at FF +66.4 ps
                            at the worst of the 58 gates
Clock-pin slew              61.1 ps at TT, 67.8 ps at SS, at the clock
                            pin of ``gen_lane[6]``'s ROB bank 0 gates
Static drop                 VDD 0.52%, VSS 0.82%
Power                       about 127.2 mW (83.7 mW in the instance
                            table, 43.5 mW added for the macros)
==========================  =========================================

Excerpt of the sign-off command's output (partial run)::

   PASS  power        4 of 4 items passed, 566 s
   PASS  electrical   19 of 19 items passed, 602 s
   PASS  slack        63 of 63 items passed, 604 s
   PASS  ir           2 of 2 items passed, 726 s

2. Findings
===========

- The power falls from 271.9 mW (run R08) to about 127 mW and the drop to
  0.52% and 0.82%: the gating meets both targets of release 1.1 on the
  first layout.
- All 58 gates were legalized into the short rows beside their macros'
  pin edges. They belonged to their macro's wrapper group, whose region
  covers only those rows, so the placer moved them there from the full row
  above the macro where they had been set down.
- One driver for all the gates of a leaf net was too weak where the net
  joined both macro rows: ``macro_clock_group_2`` took 13 pins from
  x = 210 to 250 um in both rows, and left 61.1 ps at TT at its far gates,
  over the 60 ps that clock pins are held to.

3. Changes for the Next Run
===========================

- The gates are taken out of the wrapper group and held (FIRM) on a free
  site of the first full row above the macro, clear of the taps.
- A long leaf net's gates are split by macro row and into runs of at most
  40 um, each with a BUFx16f of its own two rows above the gates.

Both went into commit 3d9f70b, and run R10 is its layout.
