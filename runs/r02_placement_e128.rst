====================================
R02: First Placement at 128 Entries
====================================

The netlist of run R01 at E = 128 was placed on the designed floorplan:
die 295.38 by 147.69 um (2:1), ROB row north, merge-buffer and control
macros in two groups in the south, pins by interface and lane. Placement
took about one minute on 8 threads.

.. image:: r02_placed_e128.png
   :width: 100%

The placement report gave these lines::

   floorplan final report_wns   wns max -30.78
   detailed place report_tns    tns max -24322.58
   detailed place report_wns    wns max -295.11

Utilization was 61.9% at the floorplan and 64.6% after placement, with
11.2% SLVT cells. The 12 scan chains hold 2,323 or 2,324 flip-flops each,
with one lockup latch. The floorplan targets check and the early sign-off
run on the placed DEF passed.

Of the 491 failing endpoints, 285 are in the tracker. The table gives the
worst paths and their causes.

=====================================================  ========  =============================================
Path                                                   Slack     Cause
=====================================================  ========  =============================================
``u_snoop`` queue count to ``u_tracker`` S2 match      -295 ps   queue-head select driving the line to every
                                                                 comparator: 20 stages, 316 ps of buffers
``u_tracker`` R3 head to R5 match                      -145 ps   the same broadcast on the request search
``u_host_rx`` P2 GO to ``u_snoop`` S3 state            -98 ps    12 gates and 170 ps of wire in the S2 bypass
``u_write_order`` word head to words held              -91 ps    logic depth
tracker valid to the D2H Data credit counter           -65 ps    logic depth
``axi_rready`` to the R output registers               -35 ps    fanout of 405 from the pin
``h2d_data_valid`` to the H2D Data port register       -35 ps    enable fanout of 512 from the pin
=====================================================  ========  =============================================

No path is set by a macro. The fixes are in the RTL: both searches are fed
from duplicated flip-flops, the bypasses are shortened, and no 512-bit
register takes its enable from a pin. They follow in a later run. Clock
tree, routing and hold were not run on this netlist.
