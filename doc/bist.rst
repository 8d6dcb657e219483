==================================================
Ishigaki-CAB Memory BIST Programming Note
==================================================

1. Design
=========

The memory BIST tests all 29 macros of the block in parallel at the core
clock. A controller on ``clk`` broadcasts one command a cycle to a collar
beside every macro. Each collar registers the command, drives the macro from
it in place of the functional side, generates the write and expected data
locally, compares every word that it reads and keeps a sticky fail flag. The
flags are the bits of BIST_RESULT, and their OR gives ``test_mbist_fail`` at
the end of a run.

A run is started either by software over APB or by the tile's test
controller through ``test_mbist_start``. Both start the same run, and both
read the same results. Section 8 names the run of the testbench that checks
each value of this note, mostly the ``bist`` run (``+test=bist``), and the
few statements that rest on the RTL alone.

1.1 Algorithm
-------------

Each background runs the March C- elements followed by a write-mask element.
In the table, P is the background word at the address, ~P its inverse and O
the word with every odd bit set. Every operation takes one cycle, and reads
and writes are never issued in the same cycle.

=======  =========  ===========================================  ==========
Element  Order      Operations on each word                      Cycles
=======  =========  ===========================================  ==========
0        up         write P                                      128
1        up         read P, write ~P                             256
2        up         read ~P, write P                             256
3        down       read P, write ~P                             256
4        down       read ~P, write P                             256
5        up         read P                                       128
6        up         write ~P to the odd bits only                128
7        up         read P ^ O, write ~P ^ O to the even bits    256
                    only
8        up         read ~P                                      128
=======  =========  ===========================================  ==========

Elements 6 and 7 write under half the mask bits with data that differs from
the stored word in every bit. The reads show that the enabled bits changed
and the disabled bits did not, for both halves of the mask.

The two backgrounds are run in the order below.

==============  ============================================
Background      Bit j of the word at address a
==============  ============================================
solid           0
checkerboard    1 when bit 0 of j differs from bit 0 of a
==============  ============================================

1.2 Run length
--------------

A run takes the cycles below, all of them counted in BIST_CYCLES.

=================================================  =======
Phase                                              Cycles
=================================================  =======
arm window, with the bridge already idle           8
two backgrounds of 14 operations on 128 words      3,584
last read through the collar to the result         5
total, start to done                               3,597
=================================================  =======

At 1.2 GHz the run takes 3.0 us, well inside the limit of 20,000 cycles.
The last read reaches the collar one cycle after the controller issues it,
the macro a cycle later, and the read data register and the compare take two
more. The fifth cycle registers the 29 flags into ``test_mbist_done`` and
``test_mbist_fail``.

When the run is started by the pin, ``test_mbist_done`` is 1 from the
3,598th rising edge of ``clk`` after the edge that first samples
``test_mbist_start`` at 1, because the pin has its own input register. The
``bist`` run measures 3,598 cycles (2,997.1 ns) on this path and reads
BIST_CYCLES = 3,597. A run that waits in its arm window for the bridge to
become idle takes longer by the time of the wait. BIST_CYCLES stops at
65,535.

2. Registers
============

The BIST registers lie in the block's APB register map, which the
Ishigaki-CAB Interface Specification gives in full (section 6). Every
register is 32 bits wide, and bits not listed read 0. Every register resets
to 0 with the core reset. With the core running, an access takes 6 ``pclk``
cycles, the setup cycle included (printed by the ``apb`` run). An access
whose setup cycle ends at one of the first four rising edges of ``pclk``
after ``presetn`` rises has PREADY at the tenth, or one later if ``presetn``
rises close to an edge, so it takes 7 to 10 cycles.

======  ============  ======  ==============================================
Offset  Name          Access  Fields
======  ============  ======  ==============================================
0x004   CONTROL       RW      [0] DRAIN: stop accepting AW and AR,
                              [1] COPY_OFF: serve no read from the merge
                              buffer
0x008   STATUS        RO      [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE,
                              [3] BIST_FAIL
0x010   BIST_CONTROL  WO      [0] START: write 1 to start a run; reads 0
0x014   BIST_RESULT   RO      [28:0] fail flag of each macro
0x018   BIST_CYCLES   RO      [15:0] cycles from the accepted start to done
0x01C   BIST_INJECT   RW      [4:0] MACRO, [8] ENABLE
======  ============  ======  ==============================================

The status fields and the BIST outputs have the meanings below.

=====================  ==================================================
Output or field        Meaning
=====================  ==================================================
STATUS.IDLE            DRAIN is set and no line, burst, W beat, snoop or
                       credit is held; a run or a core reset is then
                       clean
STATUS.BIST_BUSY       a run is armed or in progress
STATUS.BIST_DONE       same as ``test_mbist_done``: the last run has
                       completed
STATUS.BIST_FAIL       same as ``test_mbist_fail``: 1 while done is 1 if
                       any macro failed in the last run
BIST_RESULT[i]         macro i has failed a compare since the first
                       operation of the current or last run
BIST_CYCLES            cycles from the accepted start; during a run it
                       counts up, and it holds its value after done
=====================  ==================================================

3. Starting a Run
=================

3.1 From software
-----------------

A start is accepted only while no run is in progress and the bridge is idle,
meaning that the tracker is empty and no AXI burst is outstanding or held in
the front end, W beats taken ahead of their AW included. Any other start is
ignored and leaves no trace. The sequence below makes the bridge idle first.

====  ============================================================
Step  Action
====  ============================================================
1     write CONTROL with DRAIN = 1 and COPY_OFF as wanted
2     poll STATUS until IDLE is 1
3     write BIST_CONTROL.START = 1
4     poll STATUS until BIST_DONE is 1
5     read STATUS.BIST_FAIL, BIST_RESULT and BIST_CYCLES
6     write CONTROL with DRAIN = 0 and COPY_OFF as wanted
====  ============================================================

With the bridge idle, BIST_CYCLES reads 3,597 at step 5. The run overwrites
every macro. No functional state is held in the memories while the bridge
is idle, so nothing has to be restored.

A CONTROL write writes both DRAIN and COPY_OFF, so steps 1 and 6 give
COPY_OFF the value that the bridge is to run with, normally the one read
from CONTROL before step 1. COPY_OFF keeps its value through the run and
has no effect on it, because it acts only on reads that meet a write in the
bridge, and the collars switch only once no line is in flight.

3.2 From the tile's test controller
-----------------------------------

The tile's test controller sets ``test_mbist_en`` to 1 and then raises
``test_mbist_start``, which is synchronous to ``clk``. A pulse of four
``clk`` cycles, as the testbench drives, starts a run. The pin is edge
triggered, so a pin held at 1 starts one run only, and a pin held at 1
through a core reset starts none after it. The controller waits for
``test_mbist_done`` and then reads ``test_mbist_fail``. The per-macro flags
remain readable over APB.

While ``test_mbist_en`` is 1, every collar is held on the BIST side whether
a run is in progress or not, so the functional side has no access to the
memories and the bridge must carry no traffic. ``test_mbist_en`` must be 0
in functional operation. The pin also starts a run with ``test_mbist_en`` at
0, under the same conditions as a start from software.

The BIST handshake pins are timed against ``clk`` with the budget of the
AXI port, 375 ps in and out, in the modes ``func`` and ``bist``.

3.3 Arm window
--------------

An accepted start sets STATUS.BIST_BUSY and stops the acceptance of AW and
AR bursts as CONTROL.DRAIN does (Ishigaki-CAB Interface Specification,
section 3.4). AW and AR are refused from the third rising edge of ``clk``
after the one that accepts the start, which for the pin is the edge after
the one that first samples ``test_mbist_start`` at 1 (measured by the
``drain`` run). The start clears
``test_mbist_done``, ``test_mbist_fail`` and BIST_CYCLES. The collars stay on
the functional side for an arm window of 8 cycles, so that a burst accepted
in the cycles before the stop has reached the tracker or the status, and
the window lasts until the bridge is idle again (section 3.1). The
controller then switches every collar to the BIST side and clears the fail
flags with its first operation. Time spent waiting is counted in
BIST_CYCLES. AW, AR and W then stay stopped until the run ends, whatever
CONTROL.DRAIN holds. While DRAIN is set or a run is armed, the master takes
the R beats and B of accepted bursts without waiting for another AW or AR to
be accepted.

4. Results
==========

``test_mbist_done``, ``test_mbist_fail``, STATUS.BIST_DONE and
STATUS.BIST_FAIL keep the result of the last run until the next accepted
start or a core reset. BIST_RESULT keeps its flags until the first
operation of the next run, and during a run it shows the macros that have
failed so far.

The bits of BIST_RESULT name the macros below. The instances are those of
the netlist and the layout.

=====  ============================  =================================================
Bit    Macro                         Instance
=====  ============================  =================================================
0      merge buffer, lane 0          ``u_lanes.gen_lane[0].u_lane.u_mb_mem.u_macro``
1      merge buffer, lane 1          ``u_lanes.gen_lane[1].u_lane.u_mb_mem.u_macro``
2      merge buffer, lane 2          ``u_lanes.gen_lane[2].u_lane.u_mb_mem.u_macro``
3      merge buffer, lane 3          ``u_lanes.gen_lane[3].u_lane.u_mb_mem.u_macro``
4      merge buffer, lane 4          ``u_lanes.gen_lane[4].u_lane.u_mb_mem.u_macro``
5      merge buffer, lane 5          ``u_lanes.gen_lane[5].u_lane.u_mb_mem.u_macro``
6      merge buffer, lane 6          ``u_lanes.gen_lane[6].u_lane.u_mb_mem.u_macro``
7      merge buffer, lane 7          ``u_lanes.gen_lane[7].u_lane.u_mb_mem.u_macro``
8      byte-valid mask               ``u_lanes.u_mask_mem.u_macro``
9      ROB bank 0, lane 0            ``u_lanes.gen_lane[0].u_lane.u_rob0_mem.u_macro``
10     ROB bank 0, lane 1            ``u_lanes.gen_lane[1].u_lane.u_rob0_mem.u_macro``
11     ROB bank 0, lane 2            ``u_lanes.gen_lane[2].u_lane.u_rob0_mem.u_macro``
12     ROB bank 0, lane 3            ``u_lanes.gen_lane[3].u_lane.u_rob0_mem.u_macro``
13     ROB bank 0, lane 4            ``u_lanes.gen_lane[4].u_lane.u_rob0_mem.u_macro``
14     ROB bank 0, lane 5            ``u_lanes.gen_lane[5].u_lane.u_rob0_mem.u_macro``
15     ROB bank 0, lane 6            ``u_lanes.gen_lane[6].u_lane.u_rob0_mem.u_macro``
16     ROB bank 0, lane 7            ``u_lanes.gen_lane[7].u_lane.u_rob0_mem.u_macro``
17     ROB bank 1, lane 0            ``u_lanes.gen_lane[0].u_lane.u_rob1_mem.u_macro``
18     ROB bank 1, lane 1            ``u_lanes.gen_lane[1].u_lane.u_rob1_mem.u_macro``
19     ROB bank 1, lane 2            ``u_lanes.gen_lane[2].u_lane.u_rob1_mem.u_macro``
20     ROB bank 1, lane 3            ``u_lanes.gen_lane[3].u_lane.u_rob1_mem.u_macro``
21     ROB bank 1, lane 4            ``u_lanes.gen_lane[4].u_lane.u_rob1_mem.u_macro``
22     ROB bank 1, lane 5            ``u_lanes.gen_lane[5].u_lane.u_rob1_mem.u_macro``
23     ROB bank 1, lane 6            ``u_lanes.gen_lane[6].u_lane.u_rob1_mem.u_macro``
24     ROB bank 1, lane 7            ``u_lanes.gen_lane[7].u_lane.u_rob1_mem.u_macro``
25     descriptor, H2D Data copy     ``u_host_rx.u_desc_data_mem.u_macro``
26     descriptor, H2D Rsp copy      ``u_host_rx.u_desc_rsp_mem.u_macro``
27     read order queue              ``u_read_order.u_queue_mem.u_macro``
28     write order queue             ``u_write_order.u_queue_mem.u_macro``
=====  ============================  =================================================

5. Fail Injection
=================

BIST_INJECT tests the BIST and its result path. While BIST_INJECT.ENABLE is
1, the collar of the macro numbered BIST_INJECT.MACRO (its bit in
BIST_RESULT) compares against the inverted expected data, so every read of
that macro fails. The setting takes effect a few cycles after the write,
also during a run, and the flag stays set once it has failed. After a run
with a macro made to fail, its BIST_RESULT bit and ``test_mbist_fail`` are
1 and no other bit changes. A MACRO value above 28 selects no macro.
Software must clear BIST_INJECT after the test, and a core reset clears it.

6. Resets and Accesses During a Run
===================================

The table gives the effect of each event during a run.

============================  ================================================
Event during a run            Effect
============================  ================================================
core reset (``rst_n``)        the run ends; the collars return to the
                              functional side; ``test_mbist_done``,
                              ``test_mbist_fail``, CONTROL, STATUS,
                              BIST_RESULT, BIST_CYCLES and BIST_INJECT read
                              0; the bridge serves traffic as after any
                              core reset
APB reset (``presetn``)       the run goes on and completes with its normal
                              length and results; APB accesses resume after
                              the reset as usual
read of any register          allowed; STATUS.BIST_BUSY reads 1 and
                              BIST_RESULT the flags so far
write of BIST_CONTROL.START   ignored; the run keeps its length
write of BIST_INJECT          takes effect at once (section 5)
write of CONTROL              allowed; AW and AR stay stopped until the run
                              ends whatever DRAIN holds; COPY_OFF takes the
                              written value at once
AXI AW or AR offered          AR and AW not accepted until the run ends,
                              except the AW of W beats taken ahead of it
                              while the run is armed (section 3.3)
============================  ================================================

7. Test Mode
============

In the mode ``bist`` the constraints hold ``test_mbist_en`` at 1, and the
collar muxes are timed at 1.2 GHz on the same macro paths as in ``func``,
with no exception. A run started from the pin in the mode ``func``
(``test_mbist_en`` at 0) behaves the same, since the controller switches the
collars for the length of the run.

8. Checks
=========

The table names the run and check that covers each value of this note.

=====================================  ==========  =========================================
Value or rule                          Run         Check
=====================================  ==========  =========================================
register offsets, fields, reset        ``apb``     reset values, field masks, read-only
values, access time                                writes, 6 ``pclk`` cycles an access
3,597 cycles, done from the 3,598th    ``bist``    run from the pin with the bridge idle
edge, 2,997.1 ns                                   (``FIGURE bist_cycles``)
start ignored during a run             ``bist``    START write in the middle of the first
                                                   run, which keeps 3,597 cycles
start ignored with lines in flight     ``bist``    START write and pin pulse with the host
                                                   holding four lines
arm window and AXI stop                ``bist``    AR accepted in the arm window is
                                                   served before the run; no AR accepted
                                                   during the run; BIST_CYCLES above
                                                   3,597 and equal to the bench's count
software sequence of section 3.1       ``bist``    two runs with DRAIN, IDLE, START,
                                                   BIST_DONE, STATUS = 0xD, BIST_CYCLES
                                                   = 3,597
result bit of every macro              ``bist``    each macro made to fail in turn during
                                                   those runs; every read of BIST_RESULT
                                                   shows only the macros made to fail so
                                                   far; 0x00FFFFFF and 0x1F000000 at the
                                                   end of the two runs
MACRO above 28                         ``bist``    a run with MACRO of 29 to 31 passes
injection from the pin, func mode      ``bist``    one macro, chosen by the seed, fails
                                                   alone
core reset during a run, pin held      ``bist``    results, STATUS, BIST_CYCLES and
at 1                                               BIST_INJECT read 0; no run starts;
                                                   a read and a partial write complete
APB reset during a run                 ``bist``    ``presetn`` for 40 ns in the first run,
                                                   which keeps 3,597 cycles
COPY_OFF through a run, CONTROL        copy_off    a run started with COPY_OFF set passes
written during it (3.1, 6)                         every macro; CONTROL reads 0x2, is
                                                   cleared and set again during the run,
                                                   reads 0x2 after it, and a read that
                                                   meets a held write then waits for
                                                   RdCurr
=====================================  ==========  =========================================

Some statements rest on the RTL alone, without a run that shows them:
BIST_CYCLES stopping at 65,535 (the testbench's watchdog ends any run that
waits that long), the access time just after ``presetn`` (section 2), the
exclusion of
the functional side while ``test_mbist_en`` is 1, and the assignment of
each bit to its instance, which the testbench cannot see since it drives
only the ports. The injection walk shows that each BIST_INJECT.MACRO value
sets its own bit of BIST_RESULT and no other.
The memory model of the testbench has no faults, so the runs show that a
fault-free macro passes every element, not which faults the algorithm
finds.

9. Derivative ``ishigaki_cab_e112``
===================================

The derivative ``ishigaki_cab_e112`` has the same 29 macros, collars,
controller and algorithm, so this note applies to it unchanged: the
register offsets and fields, the software and pin sequences of section 3,
the arm window, the result bit of each macro, fail injection, resets during
a run and the test mode. Its tracker of 112 entries holds no macro, and the
memory BIST does not test the tracker's flip-flops, which scan covers.

The table gives what differs, and the run that measured it.

===============================  ====================  =======================  ==========
Item                             ``ishigaki_cab``      ``ishigaki_cab_e112``    Run
===============================  ====================  =======================  ==========
ID register                      0x1CAB_0100           0x1CAB_0140              ``apb``
Run length, bridge idle          3,597 cycles          3,597 cycles             ``bist``
Lines in flight that step 2 of   up to 48              up to 112                \-
section 3.1 waits for
Setup of the ``bist`` mode at    +10.2 ps (run R15)    +14.0 ps (run R20)       \-
SS
===============================  ====================  =======================  ==========

The run length is the derivative's own ``bist`` bench run (``FIGURE
bist_cycles``), from the pin and from software as in section 1.2. A start
is accepted only with the bridge idle on both blocks, so the drain of
section 3.1 can take longer on the derivative, which holds more lines in
flight, and the run itself does not.
