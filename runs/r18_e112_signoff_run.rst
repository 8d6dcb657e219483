==============================================
R18: Derivative, Whole Sign-off Run
==============================================

Run R18 is the first whole run of the sign-off command on the derivative
``ishigaki_cab_e112``, in every mode and corner, on the layout of run R17.
It was made by ``RECORD=1 make e112_signoff NUM_CORES=8`` from commit
0ca0985, started alone on the machine (15 cores, 47 GB), with the sign-off
command at four jobs (``signoff run signoff/ishigaki_cab_e112.toml -j 4
--out build/signoff/ishigaki_cab_e112 --record``). The layout step found
every stage of the flow up to date, so the final DEF is run R17's
(``0b9f91c4474c05df3e255558ae1ff7a1``) and the picture of run R17 shows
it:

.. image:: r17_e112_routed.png
   :width: 100%

1. Time
=======

The whole make target took 5 h 42 min, of which the sign-off command took
20,100 s (5 h 35 min). The views took 84 s, and the project's own checks
after the command (floorplan targets, spares, route check, scan shift,
reset X check and equivalence) about 5 minutes.

The checks of function, logic, the decks, power and the timing sessions
had all ended 4,103 s (68 min) into the command, with the mutants last.
The rest was the timing audit of the final layout, which traces each of
the 2,544 ports that it audits on its own in two passes a mode:

======  ======================  ======================  ==================
Mode    Audit ran               First pass              Second pass
======  ======================  ======================  ==================
func    15:05 to 17:58 UTC      about 75 min,           about 100 min,
                                34 ports a minute       25 ports a minute
bist    15:07 to 17:59 UTC      as func                 as func
shift   17:58 to 20:07 UTC      about 57 min,           about 69 min,
                                45 ports a minute       37 ports a minute
======  ======================  ======================  ==================

The rates are read from the count of rows in each audit's table, sampled
every 15 to 30 minutes, and are rounded. Two audits ran at a time: the
shift audit started only when func and bist had ended, and from 68
minutes on two of the four jobs stood idle. Had the shift audit run
beside the other two, the run would have ended about two hours sooner, an
estimate from the rates above. The audit-only run of run R17 at eight
jobs traced all three modes at once, so a whole run at eight jobs may end
sooner; that was not tried, and its memory was not measured. The memory in use, sampled
each minute, peaked at 26.1 GB (14:57 UTC, during the bench and the
equivalence checks).

2. Verdict
==========

The command ended ``SIGNOFF OPEN``: every check passed or had nothing to
judge except slack, whose two failing items are the pending rows of run
R17::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  crossings    11 of 11 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 631 s
   PASS  macros       7 of 7 items passed, 791 s
   PASS  rtl          6 of 6 items passed, 791 s
   PASS  bench        16 of 16 items passed, 1492 s
   PASS  parasitics   3 of 3 items passed, 1943 s
   PASS  electrical   19 of 19 items passed, 1944 s
   OPEN  slack        61 of 63 items passed, 1952 s
           fail setup/func/SS: -0.003227 ns (at least 0), h2d_data_data[304] to u_bridge.u_host_rx.d0_data[304]$_DFF_P_/D; 6 of 59042 endpoints miss, by 0.008389 ns in all [open: ...]
           fail setup/bist/SS: -0.003227 ns (at least 0), ... [open: ...]
   PASS  corners      14 of 14 items passed, 1952 s
   PASS  power        4 of 4 items passed, 2036 s
   PASS  routing      6 of 6 items passed, 2056 s
   PASS  ir           2 of 2 items passed, 2714 s
   PASS  gatesim      24 of 24 items passed, 2727 s
   PASS  drc          3 of 3 items passed, 3508 s
   PASS  mutants      2 of 2 items passed, 4103 s
   PASS  exceptions   3 of 3 items passed, 20074 s
   PASS  clocks       21 of 21 items passed, 20074 s
   PASS  constrained  26 of 26 items passed, 20075 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          30 of 30 items passed, 20078 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ishigaki_cab_e112 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines of ``placement`` (4 of 4) and the notes that each check gave
are in the command's log; they are those of the partial runs of run R17.
The record check had no figures of the derivative to compare, so the run
wrote its 18 figures to ``runs/signoff.csv``; a later run is held to
them.

3. Checks Not Judged Before
===========================

The clock check (with the port skew), sdc, constrained and exceptions on
the final layout and the goals had no verdict in run R17; they pass here::

   port_skew/func/SS/clk   0.018374 ns (at most 0.04165), u_bridge.u_read_order.u_beats.used[0]$_SDFFE_PP0P_/CLK at 0.3762, mean 0.3578; 0 of 4173 port registers over
   port_skew/func/FF/clk   0.013865 ns (at most 0.04165), u_bridge.u_host_rx.d0_data[428]$_DFF_P_/CLK at 0.2273, mean 0.2135; 0 of 4173 port registers over
   slew/func/TT            33.111 ps (at most 60), u_bridge.u_host_rx.d4_data[138]$_DFF_P_/CLK; 0 of 27221 pins over
   die_width_um            292.19 (at least 292.18, at most 292.2)
   die_height_um           146.07 (at least 146.06, at most 146.08)
   core_area_um2           41739 (at least 41738, at most 41739)
   bench_lines_per_kcycle  1000 (at least 980)
   bench_bist_cycles       3597 (at most 19999)

The sign-off command's worst register clock pin at TT is 33.1 ps, against
the route check's 34.2 ps at a flip-flop and 44.5 ps at a macro's read
clock (run R17).

4. Figures
==========

The figures line of the run::

   figures: bench_lines_per_kcycle=1000 bench_power_from_ns=4504 bench_power_to_ns=6170 bench_spread_lines_per_kcycle=997 bench_bist_cycles=3597 synth_cells=1.0672e+05 die_area_um2=42681 core_area_um2=41739 cell_area_um2=19896 wire_length_um=1.2211e+06 power_mw=162 period_ns=0.833 setup_slack_ns=-0.003227 hold_slack_ns=0.008016 timed_endpoints=1.8071e+05 exceptions=23 excepted_endpoints=282 max_delays_ns=0.833

======================================  =====================================
Figure                                  Value
======================================  =====================================
Setup at SS                             -3.2 ps in func and bist (6 of
                                        59,042 endpoints, -8.4 ps in all,
                                        pending); shift passes
Hold at FF                              +8.0 ps in every mode
Power on the workload window            162.0 mW (4,504 to 6,170 ns), of
                                        which 111.5 mW the register files'
                                        view and 12.7 mW the clock network
Static drop (estimates)                 0.96% VDD (6.71 mV), 0.88% VSS
                                        (6.15 mV)
Port skew, clk                          18.4 ps at SS, limit 41.65 ps
Clock pin at TT                         33.1 ps, limit 60 ps
Throughput, spread                      1,000 and 997 lines per 1,000 cycles
BIST                                    3,597 cycles, pass
Cells, sign-off count                   106,722 synthesized (106,543 logic
                                        cells, buffers and ties aside)
Timed endpoints                         180,708
======================================  =====================================

SLVT share (6.9% of the final cells), the scan chains (12 of 2,267 to
2,268), the spares and the snoop reach are the flow's and the project's
own checks, and read as in run R17; the floorplan targets, spares, route
check, scan shift, X check and equivalence proof ran again after the
command in this run and passed with the same figures.

5. Failures by Class
====================

=====================  ==================================================
Class                  Failure
=====================  ==================================================
Setup at SS            -3.2 ps in func and bist on 6 H2D Data port
                       registers (``signoff/pending``), as in run R17
Run time               the audit's modes ran two at a time with two jobs
                       idle, so the whole run took 5 h 35 min
=====================  ==================================================

No other check failed. The derivative is not signed off: its verdict is
``SIGNOFF OPEN``, and only ``SIGNOFF PASS`` is.
