=========================================
R08: Release 1.0, Whole Sign-off at 48
=========================================

Run R08 is the release run of Ishigaki-CAB 1.0. A clean clone of commit
e0524b0 was taken through ``RECORD=1 SIGNOFF_JOBS=6 make signoff``, and
``signoff run signoff/ishigaki_cab.toml --release -j 5`` was run on the same
layout beside it. The commit holds the fixes that run R07 called for: the
testbench measures throughput against a host at its 96-cycle bound, the
crossing entry of the scan output takes whichever APB flop ends the chain,
long macro clock groups have a driver of their own, and the pins step in
whole tracks. The layout rebuilt from the clone has the same DEF, byte for
byte, as the one that the flow built in the working tree.

.. image:: r08_routed_e48.png
   :width: 100%

1. Flow
=======

The flow and the project's own checks gave these figures.

==========================  =========================================
Figure                      Value
==========================  =========================================
Cells                       74,355 synthesized, 81,918 placed,
                            88,465 routed (without fill, taps and
                            macros)
Outline                     die 261.360 x 130.680 um (34,154.5 um2),
                            core 259.200 x 128.520 um (33,312.4 um2)
Utilization                 64.1% placed, 66.4% routed
SLVT share                  7.8% of the placed cells
Global route                1 edge one track into the reserve, none
                            short of tracks
Router violations           0
ECO, shift session          3 port buffers and hold repair: shift hold
                            at FF from -10.4 ps to +5.3 ps
ECO, func session           nothing under the margin, no change
Route check (flow)          setup +10.4 ps SS, hold +6.6 ps FF in every
                            mode; clock pins 37.4 ps TT, 51.2 ps SS
Scan chains                 12 of 1,675 to 1,676 flip-flops
==========================  =========================================

2. Sign-off Run
===============

The sign-off command took 7,781 s (2 h 10 min) of the run's 2 h 18 min. Its figures
(TNS is zero wherever the worst slack is positive):

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    +10.1 / +86.6 /     +27.2 / +13.4 /
        +128.3 ps           +5.9 ps
bist    +10.1 / +86.6 /     +27.2 / +13.4 /
        +128.3 ps           +5.9 ps
shift   +396.3 / +538.3 /   +27.2 / +12.5 /
        +618.2 ps           +5.3 ps
======  ==================  ==================

The static drop is 1.40% on VDD (9.80 mV) and 1.49% on VSS (10.43 mV)
against 1.5%, with 271.9 mW on the power workload, of which the macros take
235.0 mW. These rest on the register file's typical-only view and are
estimates. The worst clock-pin slew that the command reports is 33.3 ps.

Excerpt of its report::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          30 of 30 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS ishigaki_cab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same layout ended::

   SIGNOFF PASS ishigaki_cab: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Surviving Mutants
====================

The draw left five survivors, listed below. No test was added for them,
because none has an effect that a test at the block's ports can show at 48
entries or that the specification fixes. The mutants check passes with 26
of 30 and 19 of 20 caught.

======  ===============================  ======================================
Number  Place and change                 Why no test catches it
======  ===============================  ======================================
13      ``cab_index_pool.sv`` line 41,   acts only when about 102 merge-buffer
        a constant bit of                slots are held at once; at 48 entries
        ``first_index`` inverted         at most 53 were held in any run
18      ``cab_pick.sv`` line 37,         changes only which CQID the next
        ``release_start[3]`` stuck at 1  request gets, which the specification
                                         leaves free; over all runs two cycles
                                         had more than one release pending, and
                                         the grant was the same in both
20      ``cab_clock_gate.sv`` line 14,   the R queue's reservation count never
        clock inverted at the gate of    lets a push land in the entry being
        R queue entry 1                  read
30      ``cab_tracker_entry.sv`` line    the error flag that it sets on a read
        162, ``partial`` stuck at 1 in   is used only by partial-write logic
        ``data_fail`` of entry 31        and cleared at allocation; applied to
                                         every entry, all twelve runs pass
93      ``cab_write_order.sv`` line      after a dropped burst only the RTL's
        136, ``remaining <= '0``         own assertion reads the counter, and
        becomes 1                        the mutants run without assertions
======  ===============================  ======================================

Mutant 18 is the one a stronger bench could reach, by checking the order in
which entries are allocated. The specification leaves that order free, so
such a test would bind the design to more than it promises.

4. Left Open
============

Nothing is open in the sign-off command: both runs end in SIGNOFF PASS,
and every own check of ``make signoff`` passed (9 of 9 steps). The static
drop on VSS (1.49%) and the throughput at the host's bound (437 against
435) meet their targets with little margin, and the mutants check is met
exactly at its bar of 26 of 30.
