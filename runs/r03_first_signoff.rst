===========================================
R03: First Route and Whole Sign-off Run
===========================================

The RTL of commit c948c0e (112 entries) was taken through the flow of commit
977cebc to a routed GDS, and the sign-off command was run whole on it in all
three modes. The flow took about four minutes on 8 threads, and the sign-off
run about 30 minutes.

.. image:: r03_routed_e112.png
   :width: 100%

The flow reported these figures at the end of routing.

==========================  =========================================
Figure                      Value
==========================  =========================================
Cells                       107,148 synthesized, 126,136 placed
Utilization                 64.5% after placement
Global route                37 edges one track into the reserve
Router violations           0 (75 before the pin-edge strip)
Setup at SS, at FF          +17.0 ps, +130.7 ps
Hold at SS, at FF           +4.5 ps, -0.69 ps (2 endpoints)
==========================  =========================================

The sign-off run gave these verdicts::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 181 pins over; worst u_tracker.gen_entry[108]...u_icg/SE 0.4864 ns (at most 0.32)
   FAIL  slack        62 of 63 items passed
         fail hold/shift/FF: -0.001088 ns, apb_paddr[7] to u_apb.request_address[7]; 12 of 58982 endpoints miss
   ERROR rtl          Cannot add cell `\clk_trunk_0' because a signal with the same name was already created

Setup passed in every mode at every corner. Three causes stand behind the
other misses, and each was fixed before run R04.

* The clock trunk's buffers and nets shared their names (``clk_trunk_N``),
  which the netlist reader refuses. The equivalence, structure, crossing,
  power, IR-drop and gate-level checks could not run, and three trunk nets
  read as unextracted. The nets are now ``clk_trunk_net_N``.
* The scan enable net reached 181 pins at up to 486 ps of slew against 320
  ps. The functional constraints hold ``test_scan_en`` at 0, so repair passed
  the net by. The post-tree hook now releases it for one design repair.
* Two RspData bits of the H2D Rsp port register missed hold at FF by
  0.69 ps through the enable mux that the pin's valid drove. The register
  now loads every cycle.

The 12 hold misses of the shift mode at FF (APB address inputs, 1 ps) were
not addressed, because the flow repairs hold in the functional mode only.
