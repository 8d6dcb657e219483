==============================================
R05: ECO Stage, Frozen Outline, Whole Sign-off
==============================================

The RTL of commit b01ab14 was taken through the flow of commit b1cdb1a. The
flow gained an ECO stage on the routed database, which reads the scan shift
constraints at both corners and repairs the ends that miss hold there (21
APB inputs, whose flops run on ``clk`` through the test clock mux in shift,
missed by up to 10.5 ps at FF before it). The outline was fixed at this
run's netlist, and the RTL frozen.

.. image:: r05_routed_e112.png
   :width: 100%

The flow and the project's own checks gave these figures.

==========================  =========================================
Figure                      Value
==========================  =========================================
Cells                       107,460 synthesized, 119,765 placed,
                            125,331 routed (without fill and taps)
Outline                     die 292.194 x 146.070 um (42,680.8 um2),
                            core 290.034 x 143.910 um (41,738.8 um2)
Utilization                 64.4% placed, 66.3% routed
SLVT share                  7.4% of the placed cells
Global route                20 edges one track into the reserve, none
                            short of tracks
Router violations           0, all 128,946 signal nets joined
ECO                         21 hold buffers; shift hold at FF from
                            -10.07 ps to +3.68 ps (the stage's reading)
Scan chains                 12 of 2,267 to 2,268 flip-flops
==========================  =========================================

A whole sign-off run (``signoff run signoff/ishigaki_cab.toml -j 4``) was
made on this layout. Its timing figures, from the sign-off command's own
extraction:

======  ==================  ==================
Mode    Setup SS / TT / FF  Hold SS / TT / FF
======  ==================  ==================
func    +9.2 / +87.4 /      +19.9 / +10.4 /
        +120.6 ps           +4.4 ps
bist    +9.2 / +87.4 /      +19.9 / +10.4 /
        +120.6 ps           +4.4 ps
shift   +419.0 / +555.9 /   +19.9 / +10.4 /
        +629.8 ps           +5.1 ps
======  ==================  ==================

Excerpt of its report::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   FAIL  equiv        6 of 7 items passed
           fail pending/*: nothing fails under the pending row ishigaki_cab:equiv: remove the row
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  power        4 of 5 items passed
           fail pending/*: nothing fails under the pending row ishigaki_cab:power: remove the row
   FAIL  rtl          6 of 7 items passed
           fail pending/*: nothing fails under the pending row ishigaki_cab:rtl: remove the row
   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row ishigaki_cab:parasitics: remove the row
   FAIL  electrical   15 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: h2d_req_addr[14]
           fail slew/func/SS: 104 pins over; worst u_tracker.gen_entry[90].u_entry.u_pull_gate.u_icg/SE 0.4391 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.6199 % (at most 1.5), 32.3 mV at u_lanes.gen_lane[0].u_lane.u_rob0_mem.u_macro
           fail drop/VSS: 2.4039 % (at most 1.5), 16.8 mV at _162430_ (54.081, 133.38)
   FAIL  slack        63 of 64 items passed
           fail pending/hold/shift/FF: nothing fails under the pending row ishigaki_cab:slack:hold/shift/FF: remove the row
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row ishigaki_cab:gatesim: remove the row
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Every check that could not run in run R03 ran here and passed, apart from
electrical and IR drop: the failures marked ``pending/*`` are rows of
``signoff/pending`` under which nothing failed any more. The sign-off
command's power estimate is 281 mW on the power workload. The run was
stopped after 92 minutes, while the timing audit (clocks, sdc,
constrained, exceptions) was still tracing the ports of func and bist one
by one and that of shift had not started, so that the next layout could be
judged in the time left; those four checks have no verdict from this run.

The electrical misses came from steps that time one mode only: the scan
enable is held by case analysis in every mode, so no repair saw its routed
slew, and a cone rebuilt by the repair met port ``h2d_req_addr[14]`` beside
its buffer. The drop is analysed in the Ishigaki-CAB Floorplan and Power
Grid document, section 4. Both were mended for run R06.
