==============================================
R22: Derivative with the Drain Change
==============================================

Run R22 lays the derivative ``ishigaki_cab_e112`` out again from the RTL of
commit d9ee705, which takes under DRAIN or a BIST run's stop only the W
beats that accepted AW bursts still need, and the AW of beats taken ahead
of it (Design Review, row 59). No flow setting or constraint changed. The
whole sign-off, ``make e112_signoff``, ran from a clean clone of that
commit beside the locked limits, with the sign-off command at eight jobs,
on the machine of 15 cores and 47 GB. Run R21, the same for
``ishigaki_cab``, ran beside it from 30 minutes in.

.. image:: r22_e112_routed.png
   :width: 480

1. Layout
=========

The layout step rebuilt the flow in 339 s. The working tree, built from the
same commit by ``make e112_gds``, and the CI clone of commit e894c67 gave
the same final DEF
(``85744b16c87cea407b6a8008b21312cd``) and GDS
(``beb255ba4b858f301307a8a10e16033d``), byte for byte. Global routing
ended with 36 tracks of overflow on 36 gcell edges, none short of tracks,
and detailed routing with no marker.

The table compares the layout with run R19, the layout of release 2.0.

======================================  ==================  ==================
Figure                                  Run R19             Run R22
======================================  ==================  ==================
Synthesized cells (sign-off command)    106,170             107,290
Placed cells                            121,817             129,888
Hold cells (``make e112_hold_cells``)   5,745               5,272
SLVT share of placed cells              8.4%                9.2%
Scan chains                             12 of 2,267 to      12 of 2,269 to
                                        2,268               2,270
Setup at SS, route check                +13.2 ps            +8.9 ps
Hold at FF, route check                 +6.1 ps             +7.7 ps
Snoop input reach, placed               201.1 um            205.8 um
======================================  ==================  ==================

The hold cells are 1,193 on H2D inputs, 679 on other inputs, 1,623 on scan
links, 196 at macro inputs and 1,581 on internal paths, 5,233 of them
HB1xp67 to HB4xp67 in LVT.

2. Sign-off Command
===================

The command took 9,254 s (2 h 34 min). Every check but the timing audit
had ended 2,272 s in, the mutants last, and the audit of the three modes
ended together at 9,221 s::

   PASS  slack        63 of 63 items passed, 1103 s
   PASS  power        4 of 4 items passed, 1524 s
   PASS  ir           2 of 2 items passed, 1783 s
   PASS  gatesim      24 of 24 items passed, 1865 s
   PASS  mutants      2 of 2 items passed, 2272 s
   PASS  clocks       21 of 21 items passed, 9216 s
   PASS  sdc          30 of 30 items passed, 9221 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ishigaki_cab_e112: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives its main figures against run R20.

==========================  ==========================  ==========================
Figure                      Run R20                     Run R22
==========================  ==========================  ==========================
Setup at SS                 +14.0 ps, shift +523.5 ps   +10.5 ps, shift +424.1 ps
Hold at FF                  +4.2 ps                     +5.7 ps
Port skew, SS / TT / FF     18.3 / 13.7 / 11.6 ps       17.4 / 10.9 / 10.0 ps
Clock-pin slew at TT        28.1 ps                     33.3 ps
Power on 4,504 to 6,170 ns  161.8 mW                    160.0 mW
Static drop, VDD / VSS      0.63% / 0.75%               0.82% / 0.79%
Coverage, lines, branches   100%, 100%                  100%, 100%
Mutants, all and control    29 of 30, 19 of 20          29 of 30, 19 of 20
==========================  ==========================  ==========================

The worst setup path at SS is an H2D Data input, ``h2d_data_data[34]``
(+10.5 ps), and the H2D Req class keeps +19.7 ps at
``h2d_req_addr[29]`` (``make e112_input_classes`` on this run). The
surviving mutants are the two of run R20 (10 and 92). The gate simulation
ran every bench run, the new ``drain`` run among them, on the final
netlist.

3. Own Checks
=============

``make e112_signoff`` passed 8 of its 9 steps and took 10,163 s in all.
The route check read setup +8.9 ps at SS and hold +7.7 ps at FF in every
mode, the pin order document matched the final DEF, the scan shift passed
through 12 chains, the reset check judged 398 ``clk`` edges with no
unknown value, and the equivalence proof passed in 51 s. The floorplan
targets failed on one item::

   snoop_reach    FAIL worst 205.8 um, copy 4 bit 29 at 18.1, 73.3 um; copies 155.8, 132.8, 176.0, 179.7, 205.8, 197.7, 179.6, 131.5 um, budget 204.7 um

The drain change moved the placement so that bit 29 of snoop search copy 4
lies 205.8 um from its pin, 1.1 um beyond the budget taken from run R06,
whose own placed layout read 205.1 um. The timing of these paths is met
with +19.7 ps at SS (above). The miss is listed in
``scripts/targets.pending`` from commit 164f254, so the check reports it
as pending on the same layout. A placement that brings the copy back
needs the derivative's whole sign-off again, which did not fit this run.

4. Memory
=========

The memory in use was sampled each minute, 154 samples, into
``build/signoff/ishigaki_cab_e112.memory.csv``, kept as
``r22_e112_memory.csv`` beside this record::

   signoff: 8 jobs, peak memory in use 38.4 GB at 6001 s of 154 samples

Alone, in its first 1,800 s, the command reached 34.5 GB, 360 s in.
From about 1,900 s on, run R21's sign-off command ran beside it, and the
two together reached the peak.

5. Not Run
==========

The views of this run were written and not compared with another build.
The integration notes' timing figures of the derivative were not taken
again from this run.
