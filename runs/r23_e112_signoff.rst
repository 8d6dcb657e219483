================================================
R23: Derivative with the Snoop Copies in Reach
================================================

Run R23 lays the derivative ``ishigaki_cab_e112`` out again from the RTL
and signs it off, from a clean clone of commit c9d4b8f. The RTL is that of
run R22. The one change is in the placement: before repair and
legalization, ``flow/e112/snoop_reach.tcl`` moves every snoop search copy
register farther than 201 um from its ``h2d_req_addr`` pin toward that pin,
to 201 um. In run R22 bit 29 of copy 4 was placed 205.8 um from its pin,
1.1 um over the floorplan's budget of 204.7 um. The whole sign-off, ``make
e112_signoff``, ran with the sign-off command at eight jobs, on the machine
of 15 cores and 47 GB. The CI entry ran on a clean clone of the same commit
beside it, during the command's timing audit.

.. image:: r23_e112_routed.png
   :width: 480

1. Layout
=========

The placement moved one register of the 368 search copy registers, that
bit of copy 4, and the placed design reads it 202.3 um from its pin. The
layout step rebuilt the flow in 372 s. The working tree, built from
the same commit by ``make e112_gds``, the sign-off clone and the CI clone
gave the same final DEF (``da3752b8ef4dac9b1523c526a039f4dc``) and GDS
(``191add6744d04a0e060d34144f03ffc1``), byte for byte. Global routing
ended with 35 tracks of overflow, and detailed routing with no marker.

The table compares the layout with run R22.

======================================  ==================  ==================
Figure                                  Run R22             Run R23
======================================  ==================  ==================
Synthesized cells (sign-off command)    107,290             107,290
Placed cells (sign-off command)         129,888             130,630
Hold cells (``make e112_hold_cells``)   5,272               5,481
SLVT share of placed cells              9.2%                9.2%
Scan chains                             12 of 2,269 to      12 of 2,269 to
                                        2,270               2,270
Setup at SS, route check                +8.9 ps             +16.6 ps
Hold at FF, route check                 +7.7 ps             +6.7 ps
Snoop input reach, placed               205.8 um            202.3 um
======================================  ==================  ==================

The hold cells are 1,005 on H2D inputs, 592 on other inputs, 5 on outputs,
1,586 on scan links, 307 at macro inputs and 1,986 on internal paths, 5,440
of them HB1xp67 to HB4xp67 in LVT.

2. Sign-off Command
===================

The command took 15,042 s (4 h 11 min). Every check but the timing audit
had ended 2,442 s in, the mutants last, and the audit of the three modes
ended at 15,012 s. The audit took about twice as long as in run R22 (from
about 1,900 s to 9,221 s there); the CI entry ran beside it for 54 minutes
of that, and no other cause was looked for::

   PASS  slack        63 of 63 items passed, 1517 s
   PASS  power        4 of 4 items passed, 1842 s
   PASS  gatesim      24 of 24 items passed, 1879 s
   PASS  ir           2 of 2 items passed, 2215 s
   PASS  mutants      2 of 2 items passed, 2442 s
   PASS  clocks       21 of 21 items passed, 15007 s
   PASS  sdc          30 of 30 items passed, 15012 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ishigaki_cab_e112: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives its main figures against run R22.

==========================  ==========================  ==========================
Figure                      Run R22                     Run R23
==========================  ==========================  ==========================
Setup at SS                 +10.5 ps, shift +424.1 ps   +16.8 ps, shift +409.5 ps
Hold at FF                  +5.7 ps                     +4.6 ps
Port skew, SS / TT / FF     17.4 / 10.9 / 10.0 ps       13.3 / 11.4 / 10.8 ps
Clock-pin slew at TT        33.3 ps                     35.6 ps
Power on 4,504 to 6,170 ns  160.0 mW                    160.8 mW
Static drop, VDD / VSS      0.82% / 0.79%               0.62% / 0.80%
Placed cells                129,888                     130,630
Coverage, lines, branches   100%, 100%                  100%, 100%
Mutants, all and control    29 of 30, 19 of 20          29 of 30, 19 of 20
==========================  ==========================  ==========================

The worst setup path at SS is an H2D Data input, ``h2d_data_data[60]``
(+16.8 ps). The worst hold path at FF is an AXI W input, ``axi_wdata[333]``
into the W port register (+4.6 ps). At SS and TT the worst hold path is
``h2d_req_addr[38]`` into a snoop search copy (+20.6 and +13.6 ps).
Since the worst setup path at SS is an H2D Data input, the H2D Req input
class, whose paths the snoop input reach bounds, keeps at least +16.8 ps
of setup at SS; its own class figure (``make e112_input_classes``) was
not taken on this run, since the script had not ended when this record
was written.

The surviving mutants are the two of runs R20 and R22 (10 and 92). The gate
simulation ran every bench run on the final netlist.

3. Own Checks
=============

``make e112_signoff`` passed all 9 of its steps and took 16,005 s in all
(4 h 27 min). The floorplan targets passed, the snoop input reach among
them::

   snoop_reach    pass    worst 202.3 um, copy 4 bit 29 at 21.9, 73.6 um; copies 155.8, 133.0, 175.9, 179.5, 202.3, 198.5, 179.6, 131.6 um, budget 204.7 um

The spare cells passed with 1,185 cells in 79 clusters and a reach of
22.9 um. The route check read setup +16.6 ps at SS and hold +6.7 ps at FF
in func and bist, the pin order document matched the final DEF, the scan
shift passed through 12 chains, the reset check judged 398 ``clk`` edges
with no unknown value, and the equivalence proof passed in 53 s.

The views that the run wrote were the same, file by file, in all 14 files
as those that ``make e112_views`` wrote in the working tree (``make
e112_compare_views``).

4. Memory
=========

The memory in use was sampled each minute, 250 samples, into
``build/signoff/ishigaki_cab_e112.memory.csv``, kept as
``r23_e112_memory.csv`` beside this record::

   signoff: 8 jobs, peak memory in use 30.8 GB at 1801 s of 250 samples

The CI entry ran beside the command from about 2,480 s to 5,720 s, and
the two together reached 29.4 GB.

5. Not Run
==========

No run with the release bars was made on this layout.
