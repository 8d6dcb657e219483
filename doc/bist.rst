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
controller collects the 29 flags at the end of the run.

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

The last read reaches the collar one cycle after the controller issues it,
the macro a cycle later, and the read data register and the compare take two
more. The fifth cycle registers the 29 flags into ``test_mbist_done`` and
``test_mbist_fail``. When the run is started by the pin,
``test_mbist_done`` is 1 from the 3,598th rising edge of ``clk`` after the
edge that first samples ``test_mbist_start`` at 1, because the pin has its
own input register.

2. Operation
============

2.1 Starting a run
------------------

A run is started by a write of 1 to BIST_CONTROL.START or by a rising edge of
``test_mbist_start``, which is synchronous to ``clk``. A start is accepted
only while no run is in progress and the bridge is idle, meaning that the
tracker is empty and no AXI burst is outstanding. Any other start is ignored.
A pin that is held at 1 through reset does not start a run, since a rising
edge is needed after reset.

An accepted start sets STATUS.BIST_BUSY and stops the acceptance of AW and
AR bursts, as CONTROL.DRAIN does. It clears ``test_mbist_done``,
``test_mbist_fail`` and BIST_CYCLES. The collars stay on the functional side
for an arm window of 8 cycles, so that a burst accepted in the cycles before
the stop has reached the status. The controller then waits until the bridge
is idle again, switches every collar to the BIST side and clears the fail
flags with its first command. Time spent waiting is counted in BIST_CYCLES.

The recommended sequence from software is shown below.

====  ============================================================
Step  Action
====  ============================================================
1     write CONTROL.DRAIN = 1
2     poll STATUS until IDLE is 1
3     write BIST_CONTROL.START = 1
4     poll STATUS until BIST_DONE is 1
5     read STATUS.BIST_FAIL, BIST_RESULT and BIST_CYCLES
6     write CONTROL.DRAIN = 0
====  ============================================================

The run overwrites every macro. No functional state is held in the memories
while the bridge is idle, so nothing has to be restored.

2.2 Results
-----------

Results stay valid until the next accepted start or a core reset, which
clears them. The outputs and registers are listed below.

=====================  ================================================
Output or field        Meaning
=====================  ================================================
``test_mbist_done``    1 after a run has completed
``test_mbist_fail``    1 while done is 1 if any macro failed
STATUS.BIST_BUSY       a run is armed or in progress
STATUS.BIST_DONE       same as ``test_mbist_done``
STATUS.BIST_FAIL       same as ``test_mbist_fail``
BIST_RESULT[28:0]      fail flag of each macro
BIST_CYCLES[15:0]      cycles from the accepted start to done
=====================  ================================================

The bits of BIST_RESULT are assigned to the macros as follows.

=======  ======================================
Bits     Macro
=======  ======================================
7:0      merge buffer, lanes 7 to 0
8        byte-valid mask
16:9     ROB bank 0, lanes 7 to 0
24:17    ROB bank 1, lanes 7 to 0
25       descriptor, H2D Data copy
26       descriptor, H2D Rsp copy
27       read order queue
28       write order queue
=======  ======================================

2.3 Fail injection
------------------

BIST_INJECT tests the BIST and its result path. While BIST_INJECT.ENABLE is
1, the collar of the macro numbered BIST_INJECT.MACRO (the bit number in
BIST_RESULT) compares against the inverted expected data. Every read of that
macro then fails, so its BIST_RESULT bit and ``test_mbist_fail`` are 1 after
the next run, and no other bit changes. A MACRO value above 28 selects no
macro. The setting takes effect at the next run and should be cleared
afterwards.

3. Test Mode
============

While ``test_mbist_en`` is 1, every collar is held on the BIST side whether a
run is in progress or not, so the functional side has no access to the
memories. A run is started by a rising edge of ``test_mbist_start`` and
behaves as in section 2. The tile's test controller reads
``test_mbist_done`` and ``test_mbist_fail``, and the per-macro flags remain
readable over APB.
