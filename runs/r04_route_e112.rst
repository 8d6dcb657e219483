==============================================
R04: Route After the Sign-off Fixes
==============================================

The RTL of commit b01ab14 was taken through the flow of commit 6fbc30f,
which holds the three fixes that run R03 called for: the H2D Rsp port
register without a pin enable, the renamed clock trunk nets and the repair
of the scan enable tree.

.. image:: r04_routed_e112.png
   :width: 100%

The flow and the project's own checks gave these figures.

==========================  =========================================
Figure                      Value
==========================  =========================================
Cells                       107,460 synthesized, 119,775 placed
Die                         292.19 by 146.07 um, 64.4% utilization
SLVT share                  7.4% of cells
Global route                20 edges one track into the reserve
Router violations           0, all 128,925 signal nets joined
Setup at SS, at FF          +8.0 ps, +126.2 ps
Hold at SS, at FF           +17.2 ps, +1.4 ps
Scan chains                 12 of 2,267 to 2,268 flip-flops
==========================  =========================================

The route check, the floorplan targets and the scan shift simulation
passed::

   route check: all passed or pending
   floorplan targets: all passed
   SCAN: chain 11:  2267 flops, inverting, first known output after 2267 cycles, 130 of 130 bits matched
   SCAN PASS

A whole sign-off run was started on this layout. It passed lock,
placement, size, design, grid, macros, coverage and bench, and failed
structure and crossings only for entries not yet listed, which were then
added and passed in a run of those two checks alone. The run was then
stopped by the machine for lack of memory, while a second sign-off run and
the CI flow ran beside it. The timing, electrical, equivalence, power and
IR-drop checks were therefore not run on this layout, and stand in
``signoff/pending``.
