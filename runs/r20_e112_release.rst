==============================================
R20: Derivative, Release Sign-off Run
==============================================

Run R20 is the whole sign-off of the derivative ``ishigaki_cab_e112`` with
the release bars, ``RELEASE=1 make e112_signoff``, from a clean clone of
commit a0f1159 beside the locked limits, with the sign-off command at eight
jobs (``signoff run signoff/ishigaki_cab_e112.toml -j 8 --out
build/signoff/ishigaki_cab_e112 --release``) on the machine of 15 cores and
47 GB. The layout step rebuilt the flow from the RTL to the same final DEF
(``d4e6362fe4e1c03c4dfef282542be264``) and GDS
(``68dd19011bc9461a88cccf9dfde9432d``) as run R19, whose picture shows it.

1. Earlier Attempts
===================

Two attempts before it ended without a verdict:

* From a clean clone of commit 3a92c3f outside the checkout's folder, with
  ``RECORD=1 RELEASE=1``, the command stopped at once::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The lock check of that clone had also found no locked limits beside it,
  so its clone was made beside the checkout from then on. The record was
  renewed by ``--only slack,power --record`` on the same layout (run R19,
  commit a0f1159), and the whole sign-off now refuses the two together.
* The own checks of that attempt passed on the rebuilt layout (floorplan
  targets, spares, route check, pin order, scan shift, reset check and
  equivalence).

2. Time and Memory
==================

The make target ran from 23:20:50 to 02:58:18 UTC (13,048 s) and passed 9 of
9 steps. The layout step took 321 s
and the views 82 s, and the sign-off command 12,340 s (3 h 26 min), from
23:27:33. Every check but the timing audit had ended 1,760 s (29 min) into
the command, the mutants last. The audit traced the 2,544 ports of each
mode in two passes, all three modes at once, from 23:43:43; shift ended at
about 02:25 and func and bist at about 02:54. The rate went from about 15
to 80 ports a minute by kind of port, the AXI data and the H2D Data ports
being the slowest.

==================  ===================  ==================
Item                Run R18, 4 jobs      Run R20, 8 jobs
==================  ===================  ==================
Command             20,100 s (5 h 35)    12,340 s (3 h 26)
Checks but audit    4,103 s              1,760 s
Audit               func and bist, then  three modes at once
                    shift
Peak memory in use  26.1 GB              32.7 GB, 420 s in
==================  ===================  ==================

The memory in use was sampled each minute, 205 samples, into
``build/signoff/ishigaki_cab_e112.memory.csv``, which ``scripts/signoff.sh``
writes and which is kept as ``r20_e112_memory.csv`` beside this record::

   signoff: 8 jobs, peak memory in use 32.7 GB at 420 s of 205 samples

The peak came during the timing sessions, and in the audit the machine used
about 23 GB. The run was not alone on the machine throughout: the
sign-off command's gate simulation of the new bench ran beside it at two
jobs from 1,789 to 2,300 s, and CI on a clean clone of commit 716c981 from
2,064 s to 4,139 s. Neither raised the peak (29.6 GB at most from 2,064 s
on), and the audit takes one job a mode, so eight jobs fit in memory with
14 GB to spare and more jobs would not shorten the run. ``make
e112_signoff`` keeps eight.

3. Verdict
==========

The command ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 982 s
   PASS  ir           2 of 2 items passed, 1611 s
   PASS  mutants      2 of 2 items passed, 1760 s
   PASS  clocks       21 of 21 items passed, 12316 s
   PASS  sdc          30 of 30 items passed, 12318 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ishigaki_cab_e112: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives its main figures against run R18, on the layout of run
R17.

==========================  ====================  ====================
Figure                      R18                   R20
==========================  ====================  ====================
Setup at SS, func and bist  -3.2 ps (pending)     +14.0 ps
Hold at FF                  +8.0 ps               +4.2 ps
Port skew, clk, SS/TT/FF    18.4 / 11.7 / 13.9    18.3 / 13.7 / 11.6
                            ps                    ps
Clock-pin slew at TT        33.1 ps               28.1 ps
Power on the window         162.0 mW              161.8 mW
Static drop VDD / VSS       0.96% / 0.88%         0.63% / 0.75%
Coverage, lines/branches    100% / 100%           100% / 100%
Mutants, all / control      29 of 30, 19 of 20    29 of 30, 19 of 20
Synthesized cells           106,722               106,170
Goals                       8 of 8                10 of 10
Verdict                     SIGNOFF OPEN          SIGNOFF PASS, release
                                                  bars
==========================  ====================  ====================

The record check compared 20 figures with ``runs/signoff.csv``, among them
the cell area (19,642 against 19,896 um2), the wire length and the
synthesized cells, which the record kept from run R18 and which lie within
2%. The goals now include the die area of the RTL freeze, 42,680.8 um2.
The two surviving mutants are those of run R18 (10 and 92), which
``tb/README.rst`` explains. The drop is lower than in run R18 on the same
grid, with its worst points at clock buffers in both runs.

4. Own Checks and Views
=======================

After the command, every own check of ``make e112_signoff`` passed in the
clean clone::

   snoop_reach    pass worst 201.1 um, ... budget 204.7 um
   scan_chains    pass 27209 of 27209 scan flops in 12 chains of 2267 to 2268
   floorplan targets: all passed
   spare cells: all passed
   slack    setup/func/slow                    pass    worst 13.2 ps
   slack    hold/func/fast                     pass    worst 6.1 ps
   route check (shift): all passed or pending
   check_pins: doc/pins_e112.rst matches build/e112/results/asap7/ishigaki_cab_e112/base/6_final.def
   SCAN PASS
   EQUIV PASS
   signoff: 9 passed, 0 failed

The route check judged the clock-pin slew at TT in every mode (44.2 ps, at
a register file's read clock; 28.4 ps at a flip-flop) and reported it at
SS and FF, and the reset check found no unknown control output after reset.

The views that the run wrote equal those of the working tree's build of
run R19 and those of the clean clone of commit 3a92c3f, all 14 files byte
for byte (``make e112_compare_views``).

5. Not Run or Open
==================

* The run was made from commit a0f1159. The later commits add the bench's
  credit-loop phase, documents and records. CI ran the bench, coverage and
  mutant checks of both blocks on them, and the gate simulation of the
  derivative passed on the new bench (24 of 24); the whole run was not
  repeated.
* The views of this run carry the BIST note of commit a0f1159, without its
  section on the derivative; ``make e112_views`` at a later commit writes
  the note of that commit.
* Hold at FF is +4.2 ps, and the open items of the README stand.
