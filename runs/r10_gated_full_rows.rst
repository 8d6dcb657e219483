============================================================
R10: Register-File Clock Gates in Full Rows, Runs of Drivers
============================================================

Run R10 is the layout of commit 18401d9 (the flow of commit 3d9f70b),
built by ``make gds`` at the default eight threads. A build of the same
commit at six threads gave the same final DEF, byte for byte. The route
check and the floorplan targets were run on it, and the sign-off command's
size, routing, power and IR checks with ``--record``, which renewed those
figures in ``runs/signoff.csv`` (commit 53d2d71). That run ended in
SIGNOFF FAIL only because its goals check found no bench and outline
figures, which the checks left out of it measure.

.. image:: r10_routed_gated.png
   :width: 100%

1. Figures
==========

==========================  =========================================
Figure                      Value
==========================  =========================================
Synthesized cells           74,443 (74,414 by the sign-off command)
Placed cells                82,141; utilization 64.2%, SLVT 8.0%
Final cells                 89,196 (without fill, taps and macros),
                            13,898 um2
Global route                3 edges one track into the reserve, none
                            short of tracks
Router violations           0
ECO, shift session          hold at FF from -0.96 ps to +4.97 ps,
                            13 cells
Route check, setup          +9.8 ps SS, +91.2 ps TT (func and bist);
                            +324.8 ps SS (shift)
Route check, hold           +6.5 ps FF (func and bist), +4.9 ps FF (shift)
Gate enables                setup at SS +111.8 ps, hold at FF +74.5 ps,
                            at the worst of the 58 gates
Macro input hold            +14.6 ps FF, +39.1 ps TT, +81.0 ps SS
Clock-pin slew              44.3 ps at TT, 65.9 ps at SS, at the rclk
                            pin of ``gen_lane[3]``'s merge buffer
Gates and drivers           58 gates and 15 BUFx16f drivers, all in full
                            rows
Scan chains                 12 of 1,675 to 1,676 flip-flops
==========================  =========================================

The sign-off command's figures (``--only power,size,routing,ir,goals``):

==========================  =========================================
Figure                      Value
==========================  =========================================
Power                       127.4 mW: register files 90.9 mW (47.4 mW
                            from their view, 43.5 mW added), clock
                            network 9.3 mW, sequential 19.3 mW
Static drop                 VDD 0.42% (2.96 mV), VSS 0.83% (5.81 mV)
Worst points                VDD at ``clkbuf_leaf_1__022050_`` (185.9,
                            14.9 um), VSS at ``clkbuf_7_36__f_clk_tap``
                            (243.5, 49.1 um): clock buffers in the short
                            rows under and over the south macro row
Wire length                 765,682 um
==========================  =========================================

Excerpt::

   PASS  size         2 of 2 items passed, 34 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  ir           2 of 2 items passed, 611 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=74414 wire_length_um=7.6568e+05 power_mw=127.39

2. Checks of the Route Check's New Items
========================================

The route check's gate, macro-hold and gate-count items were run once on
bad inputs, from a copy of the scripts and constraints outside the
project, with ``set_clock_uncertainty -hold 200`` added to the functional
SDC:

- on the routed layout of run R08, which has no register-file clock gate::

     gating   count     FAIL    0 register-file clock gates found, 58 expected
     macro_hold func/slow  FAIL    worst -106.2 ps over 4176 macro input pins

- on this layout, every gate failed on hold, and so did the macro inputs::

     gating   u_host_rx.u_desc_data_mem.u_rclk_gate FAIL    setup/slow +239.1, hold/slow +81.7, setup/fast +541.0, hold/fast -67.6, ...
     macro_hold func/fast  FAIL    worst -177.4 ps over 4176 macro input pins
     route check (func): 64 failed

3. Findings
===========

- Gates and drivers stand in full rows, and the worst clock pin is 44.3 ps
  at TT, within the 60 ps bound.
- The drop's worst points are now clock-tree buffers in the short rows
  next to the south macro row; the macros' own current has fallen with
  their clock edges.
- Every gate's enable has more than 110 ps of setup at SS, so no enable
  needs a register earlier.
