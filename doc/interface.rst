=====================================================
Ishigaki-CAB Coherent Bridge: Interface Specification
=====================================================

1. Overview
===========

Ishigaki-CAB is an AXI4 slave that turns fabric reads and writes of host
memory into CXL.cache requests, holds every line in flight in a request
tracker, and answers the host's snoops for those lines. This document
specifies everything that is seen at the block's ports and registers. The
structure behind it is given in the Ishigaki-CAB Design Plan.

All ports except the APB group are synchronous to ``clk``. The APB group is
synchronous to ``pclk``. The block has one line size of 64 bytes, and a line
address is byte address bits 51:6.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The table lists the clock, reset and test pins, all on the west edge.

====================  ===  =====  ==========================================
Port                  Dir  Width  Function
====================  ===  =====  ==========================================
``clk``               in   1      core clock, 1.2 GHz
``rst_n``             in   1      core reset, active low, asynchronous assert
``pclk``              in   1      APB clock, 100 MHz, asynchronous to clk
``presetn``           in   1      APB reset, active low, asynchronous assert
``test_mode``         in   1      1 in scan shift: APB flops clocked by clk
``test_scan_en``      in   1      scan enable
``test_scan_in``      in   12     scan chain inputs
``test_scan_out``     out  12     scan chain outputs
``test_mbist_en``     in   1      1 holds every memory collar on the BIST side
``test_mbist_start``  in   1      rising edge starts the memory BIST
``test_mbist_done``   out  1      BIST run complete
``test_mbist_fail``   out  1      some macro failed in the last run
====================  ===  =====  ==========================================

2.2 AXI4 slave
--------------

The AXI port follows AMBA AXI4 with the widths below. AWREGION, ARREGION
and user signals are not present. All pins are on the north edge.

=====================================  ===  =====  ===============================
Port                                   Dir  Width  Note
=====================================  ===  =====  ===============================
``axi_awvalid``, ``axi_arvalid``       in   1
``axi_awready``, ``axi_arready``       out  1
``axi_awid``, ``axi_arid``             in   6
``axi_awaddr``, ``axi_araddr``         in   52     bits 5:0 ignored
``axi_awlen``, ``axi_arlen``           in   8
``axi_awsize``, ``axi_arsize``         in   3      6 is the only size served
``axi_awburst``, ``axi_arburst``       in   2      INCR is the only burst served
``axi_awlock``, ``axi_arlock``         in   1      served as a normal access
``axi_awcache``, ``axi_arcache``       in   4      not used
``axi_awprot``, ``axi_arprot``         in   3      not used
``axi_awqos``, ``axi_arqos``           in   4      not used
``axi_wvalid``                         in   1
``axi_wready``                         out  1
``axi_wdata``                          in   512
``axi_wstrb``                          in   64
``axi_wlast``                          in   1      not used, beats counted from AWLEN
``axi_bvalid``                         out  1
``axi_bready``                         in   1
``axi_bid``                            out  6
``axi_bresp``                          out  2      OKAY or SLVERR
``axi_rvalid``                         out  1
``axi_rready``                         in   1
``axi_rid``                            out  6
``axi_rdata``                          out  512
``axi_rresp``                          out  2      OKAY or SLVERR
``axi_rlast``                          out  1
=====================================  ===  =====  ===============================

2.3 CXL.cache
-------------

The six channels carry only the fields that the block uses. Every channel
has a valid and no ready. All pins are on the south edge.

========================  ===  =====  ============================================
Port                      Dir  Width  Field
========================  ===  =====  ============================================
``d2h_req_valid``         out  1
``d2h_req_opcode``        out  5      section 4.1
``d2h_req_cqid``          out  7      tracker entry
``d2h_req_addr``          out  46     line address, bits 51:6
``d2h_req_crd_rtn``       in   1      one D2H Req credit returned per cycle at 1
``d2h_rsp_valid``         out  1
``d2h_rsp_opcode``        out  5      section 4.3
``d2h_rsp_uqid``          out  12     the snoop's UQID
``d2h_rsp_crd_rtn``       in   1
``d2h_data_valid``        out  1
``d2h_data_uqid``         out  12     pull's or snoop's UQID
``d2h_data_bogus``        out  1      data not valid, to be dropped by the host
``d2h_data_poison``       out  1
``d2h_data_data``         out  512
``d2h_data_crd_rtn``      in   1
``h2d_req_valid``         in   1
``h2d_req_opcode``        in   3      SnpData, SnpInv, SnpCur
``h2d_req_addr``          in   46     line address, bits 51:6
``h2d_req_uqid``          in   12
``h2d_req_crd_rtn``       out  1      one H2D Req buffer returned per cycle at 1
``h2d_rsp_valid``         in   1
``h2d_rsp_opcode``        in   4      section 4.2
``h2d_rsp_rspdata``       in   12     GO state (bits 3:0) or pull UQID
``h2d_rsp_cqid``          in   7
``h2d_rsp_crd_rtn``       out  1
``h2d_data_valid``        in   1
``h2d_data_cqid``         in   7
``h2d_data_goerr``        in   1
``h2d_data_poison``       in   1
``h2d_data_data``         in   512
``h2d_data_crd_rtn``      out  1
========================  ===  =====  ============================================

2.4 APB4 slave
--------------

The APB port is an APB4 slave with wait states. All pins are on the west
edge.

==================  ===  =====  =====================================
Port                Dir  Width  Note
==================  ===  =====  =====================================
``apb_psel``        in   1
``apb_penable``     in   1
``apb_pwrite``      in   1
``apb_paddr``       in   12     register map in section 6
``apb_pwdata``      in   32
``apb_pstrb``       in   4      byte strobes of a write
``apb_pprot``       in   3      not used
``apb_pready``      out  1
``apb_prdata``      out  32
``apb_pslverr``     out  1
==================  ===  =====  =====================================

2.5 Port timing
---------------

Every input is modelled as driven by a ``BUFx2_ASAP7_75t_R`` and every output
as loaded with 4 fF, which is an ordinary buffer of the library and a short
wire with a few gate inputs. The external delays are given in the table,
counted from the mean clock arrival at the block's registers.

==============================  ======  ===================================
Group                           Clock   Input and output delay
==============================  ======  ===================================
``axi_*``                       clk     375 ps
``h2d_*``, ``d2h_*``            clk     540 ps
``apb_*``                       pclk    5 ns
``test_mbist_start``,           clk     375 ps
``test_mbist_done``,
``test_mbist_fail``
``test_scan_in``,               clk     5 ns in scan shift (10 ns period)
``test_scan_out``
==============================  ======  ===================================

``rst_n``, ``presetn`` and ``test_mode``, ``test_scan_en`` and
``test_mbist_en`` are not timed against a clock edge. The resets are
asynchronous and the test pins are static within a mode.

Cycles from an input to an output are counted from the rising edge of
``clk`` that samples the input to the first one that samples the output,
that is from the cycle in which the input is at the pins to the cycle in
which the output is.

3. AXI Behaviour
================

3.1 Bursts and lines
--------------------

An INCR burst with AxSIZE = 6 is served. Each beat is one line, and beat k
of a burst is the line at AxADDR[51:6] + k. The lines of a burst enter the
tracker in beat order, and the order of their requests to the host is free
(section 5.4). Address bits 5:0 are ignored.

A write line whose 64 strobes are all set is a full-line write. It is sent as
ItoMWr and its data follows the host's GO_WritePull. Any other write line,
including one with no strobe set, is a partial write. The block reads the
line with RdOwn, merges the host's bytes under the inverted strobes, and
writes the line back with DirtyEvict. A read line is sent as RdCurr, unless
it is served from a write line held in the block (section 5.5).

3.2 Responses
-------------

R beats and B responses of one ID are returned in the order of acceptance of
their bursts, as AXI4 requires. Responses of different IDs can come in any
order, and R beats of different IDs can interleave at any beat. A read burst
and a write burst are not ordered with respect to each other, whatever their
IDs.

B is sent for a write burst when every line of it has its GO and, for a
partial write, its merge. A partial write line whose GO has an error state
counts toward its burst's B at that GO, with SLVERR, before its data
arrives. BRESP is SLVERR when any line of the burst met an error (section
4.4), else OKAY. RRESP is given per beat in the same way. EXOKAY is never
returned, so an exclusive access (AxLOCK = 1) is served as a normal access
and reported as a failed exclusive.

3.3 Unsupported bursts
----------------------

A burst is unsupported when AxBURST is not INCR, AxSIZE is not 6, or
AxADDR[11:6] + AxLEN exceeds 63, so that it would cross a 4 KB boundary. An
unsupported burst is accepted and answered in its ID order with no host
traffic. A read gets AxLEN + 1 beats of zero data with RRESP = SLVERR. A
write's AxLEN + 1 beats are taken and dropped, and then one B with SLVERR is
sent. ERROR.UNSUPPORTED is set no later than the burst's last R beat or its
B.

3.4 Acceptance
--------------

AW and AR are taken into two-place port registers at their handshake. An AR
burst leaves its port register only when it can reserve a read order-queue
word and AxLEN + 1 ROB slots, and an AW burst only when it can reserve a
write order-queue word. An order-queue word is freed once the burst's last R
beat or its B has entered the R or B output queue, each of which holds five,
and a ROB slot once its R beat has been taken. A master can therefore see up
to 135 read bursts, 135 write bursts and 384 read lines taken and not yet
answered, of which 256 lines hold ROB slots. W beats are taken independently
of AW, up to two ahead of their AW. A read burst that waits for ROB slots
never stops write lines, and a write line that waits for its W beat never
stops read lines, so the R channel can be held by the master without
stopping writes.

While CONTROL.DRAIN is set, or while a memory BIST run is armed or in
progress, no AR is accepted, W beats are taken only as far as accepted AW
bursts still need them, and an AW is accepted only when W beats have been
taken ahead of it. Every burst and beat that the master has handed over then
completes. While DRAIN is set or a run is armed, the master takes the R
beats and B of accepted bursts without waiting for another AW or AR to be
accepted.

4. CXL.cache Behaviour
======================

4.1 Requests
------------

The block sends the D2H Req opcodes below. The CQID of a request is the
tracker entry of its line. A CQID has at most one request outstanding, and is
not reused until no host message can still name it.

==============  =======  =================================================
Opcode          Code     Sent for
==============  =======  =================================================
RdCurr          00001    a read line
RdOwn           00010    a partial write line, and its reissue
ItoMWr          00110    a full-line write
DirtyEvict      01010    a merged partial write line
==============  =======  =================================================

4.2 Host responses and data
---------------------------

The block takes the H2D Rsp opcodes below. The GO state is in RspData bits
3:0. For the pull opcodes, RspData is the UQID that the D2H Data must carry.

=====================  =======  ==============================================
Opcode                 Code     Meaning for the block
=====================  =======  ==============================================
GO                     0100     GO state for a RdOwn: E (0010) or M (0110)
                                grants the line; Error (0100), I (0011) or
                                S (0001) is an error
GO_WritePull           0101     send the line (ItoMWr or DirtyEvict)
GO_WritePull_Drop      1000     as GO_WritePull
GO_ERR_WritePull       1111     as GO_WritePull, and the line is an error
WritePull              0001     as GO_WritePull
=====================  =======  ==============================================

H2D Data carries the line for a RdCurr or RdOwn. Its GO-Err bit makes the
line an error, and its Poison bit poisons the line. For a RdOwn, GO and data
can arrive in either order, and the outcome is the same.

4.3 Snoops
----------

The block answers every SnpInv, SnpData and SnpCur with one D2H Rsp. With no
contention the answer leaves four cycles after the snoop reaches the pins,
and it always leaves within six cycles unless it waits for data of a GO-M
(below), for a D2H Rsp credit, or for the D2H Data of an earlier forward of
the same line, or a GO, data or D2H Data of its line meets its decision (two
cycles each), or a snoop ahead of it waits, or a replayed GO-M snoop goes
ahead of it. The answer depends on the state of the line's entry.

=====================================  =========================  =============
Line state in the block                SnpInv, SnpData            SnpCur
=====================================  =========================  =============
no entry, read, full-line write,       RspIHitI (00100)           RspIHitI
partial write not yet granted,
taken by an earlier snoop, or whose
GO_WritePull has arrived
partial write granted GO-E, data       RspIHitSE (00101)          RspVHitV
not yet merged                                                    (00110)
partial write granted GO-M, data       waits for the data, then   as modified
not yet merged                         as modified
modified (granted and merged)          RspIFwdM (01111) and data  RspVFwdV
                                                                  (10110) and
                                                                  data
=====================================  =========================  =============

In a snoop's decision, the data of a granted line counts as merged when it
reaches the pins two or more cycles before the snoop, and as not yet merged
when it reaches them later. Where the snoop waits, which of the two its
decision sees for such later data is free.

Forwarded data is sent on D2H Data with the snoop's UQID, with Poison when
the line is poisoned, after the D2H Rsp. After RspIHitSE the line is
dropped. The block waits for the RdOwn's data if it is still owed, discards
it, and then sends RdOwn again under the same CQID. After RspIFwdM the
line's DirtyEvict is cancelled if it has not been sent, and if it has been
sent and its GO_WritePull has not yet arrived, the GO_WritePull is answered
with Bogus data. Once a GO_WritePull has arrived, the pull data is valid and
snoops to the line answer RspIHitI. After RspVFwdV the line
stays modified, and its DirtyEvict is sent or answered with valid data as if
no snoop had come. A snoop that waits for the data of a GO-M is answered
RspIHitI when that data comes with GO-Err, because the line is then an
error and is never merged.

4.4 Errors and poison
---------------------

A line is an error when it receives GO with an error state, GO_ERR_WritePull,
or data with GO-Err. Its read beat or its burst's B gets SLVERR, and
ERROR.GO_ERROR is set. A partial write that is an error is not merged and
sends no DirtyEvict, and its entry retires once its data has arrived. Data
with Poison gives a read beat SLVERR and sets ERROR.POISON. An R beat with
SLVERR for Poison or GO-Err carries the data that the host sent. For a
partial write the poisoned line is merged, its B gets SLVERR, and every
write-back or forward of the line carries Poison. Data that the block
discards after RspIHitSE makes no line an error, and its GO-Err and Poison
bits still set ERROR.GO_ERROR and ERROR.POISON.

4.5 Credits
-----------

Each direction keeps its own buffers, and the sender holds credits for them.

* The block sends a D2H message only while it holds a credit of that
  channel. It counts one credit for each cycle in which ``d2h_*_crd_rtn`` is
  1, from the edge at which it leaves reset (section 7.1). It starts with
  none. The link layer grants at most 255 credits on each D2H channel, the
  count that the block holds.
* The block has 8 buffers on each H2D channel. From the cycle given in
  section 7.1 it returns its 8 credits of each channel, one a cycle, and it
  then returns one credit for each message that it has consumed. The host
  must never send an H2D message without a credit.
* The link layer must likewise start to return its D2H credits a fixed
  number of cycles after its release, more than the largest skew between the
  two releases. A return that arrives while the block is in reset is lost.

4.6 Host rules
--------------

The block relies on the host to follow these CXL.cache rules. A violation is
outside this specification.

* At most one snoop to a line is in flight to the block. A snoop is in
  flight until its D2H Rsp and any forwarded data have arrived.
* No GO or WritePull for a line is sent while a snoop to that line is
  unanswered.
* A snoop does not pass an earlier GO to the same line. GO_WritePull counts
  as a GO here.
* RdOwn data sent ahead of its GO is sent only while no snoop to the line is
  unanswered, and no snoop to that line is sent between that data and the
  GO.
* The host serves a line to another agent only after every snoop to it is
  answered and all write data that it is owed for the line has arrived.
* H2D messages name only CQIDs that have a request outstanding.

5. Requests That Meet
=====================

5.1 Same line
-------------

The block holds at most one entry per line. A new line request whose line
matches an entry, or the line allocated one cycle earlier, waits until that
entry retires, and every later line request waits behind it. Lines are
issued in an order that keeps each direction's acceptance order, so two
writes to one line reach the host in the order of their AW acceptance, and
the later write's bytes win. Two reads of one line return the same data
unless the host changes the line between them. Between a read and a write of
one line the order is the order of issue, which AXI leaves free, except as
in section 5.5.

5.2 Snoop and request
---------------------

A snoop and a new request to one line in the same cycles are ordered by the
tracker: a snoop whose search precedes the entry's allocation answers
RspIHitI, which is true because the request has not reached the host. The
outcome of a snoop that finds the entry is given in section 4.3.

5.3 Reissue
-----------

A partial write that lost its line to RspIHitSE is reissued under the same
CQID. Its B is held until the reissued line is merged, so the order of B
per ID is kept. Each merge counts once toward B.

5.4 Credits and order on the channels
-------------------------------------

When several entries wait to send a D2H Req, for a credit or for the
channel, the order between them is free. For one entry whose forward and
pull are both waiting, the forward's D2H Data is sent first. A pull whose
data was already selected before the snoop's decision leaves first.

5.5 Reads served from the block
-------------------------------

A read line that matches a write line held in the block is served from the
merge buffer, with no host request, when that write line is a full-line
write without an error, or a partial write that is merged, owned and not
taken by a snoop, and only while the write's GO_WritePull has not arrived.
The read returns the write's line, with the host's bytes merged for a
partial write, and with SLVERR if the line is poisoned, which sets no ERROR
bit. A read that matches a write line in any other state waits. It is served
by a copy as soon as the line reaches a state above, and otherwise sends
RdCurr once the write's entry has retired.

CONTROL.COPY_OFF turns this service off. At 0, its reset value, the block
behaves cycle for cycle as it does without the field. At 1, no read is
served from the merge buffer. A read line that matches a write line held in
the block then waits whatever the write's state, and sends RdCurr once the
write's entry has retired. Such a read waits for the write to complete
with the host before its own round trip starts, and every later line
request waits behind it (section 5.1). Its data, its RRESP and the order of
R per ID follow sections 3.2 and 5.1 as for any read issued after the
write.

A CONTROL write reaches the core clock through the APB crossing, as for
DRAIN, and is carried out there before the access completes on APB.
COPY_OFF governs the decisions of the allocate stage from the core clock
cycle after the one in which it is written. A read line is decided in the
cycle in which it is served by a copy or takes an entry. While it waits,
the choice is made again each cycle with that cycle's value. A read line of
a burst accepted after the CONTROL write has completed therefore meets the
new value. A read line decided while the write is crossing can meet either
value, and which one it meets is free.

The table gives the effect of a change of COPY_OFF on lines already in the
block, and of the other events that meet the field.

==============================  ============================================
Event                           Effect
==============================  ============================================
COPY_OFF set, copies queued     Copies already decided complete from the
                                merge buffer, and the write's entry
                                retires only after its copies have read the
                                slot.
COPY_OFF set, read waiting      The read keeps waiting and sends RdCurr
                                once the write's entry has retired.
COPY_OFF cleared, read waiting  The read is served by a copy if the write
                                line is in a state above in some cycle
                                before its entry retires, and otherwise
                                sends RdCurr once the entry has retired.
                                Which of the two happens is free. A copy
                                returns the write's line as above, and
                                RdCurr returns the line as for any read
                                issued after the write.
CONTROL write with DRAIN        Both fields take the written values, since
                                one write sets both (section 6). COPY_OFF
                                is independent of DRAIN and is not part of
                                STATUS.IDLE. Each read line accepted before
                                the drain is decided under the value in
                                force at its decision.
memory BIST run                 COPY_OFF keeps its value through the run
                                and can be written and read during it. A
                                read accepted before the start is served in
                                the run's arm window (Ishigaki-CAB Memory
                                BIST Programming Note, section 3.3) under
                                the value in force. No read reaches the
                                allocate stage while the memories are
                                tested, and the field acts again on the
                                reads accepted after the run.
core reset (``rst_n``)          COPY_OFF reads 0 after the reset.
APB reset (``presetn``) alone   COPY_OFF keeps its value, since the
                                register file is in the core domain.
==============================  ============================================

6. Registers
============

The registers are 32 bits wide at word addresses on APB. An access to an
unmapped address, or with ``apb_paddr[1:0]`` not zero, completes with
PSLVERR and reads 0. A write to a read-only register changes nothing and
completes without PSLVERR, and a misaligned write changes nothing. A write
changes only the bytes whose strobe is set. Every access takes several
``pclk`` cycles, because it crosses to the core clock. While the core domain
is in reset, every access completes with PSLVERR and reads 0, and so may
one that starts within 40 ns of the release, since the APB side learns of
the release through its own synchronizer. An access in progress when
``rst_n`` falls completes either as without the reset, a read returning the
value from before the reset, or with PSLVERR and a read value of 0. Which
of the two happens is free.

======  ============  ======  ===========================================
Offset  Name          Access  Fields
======  ============  ======  ===========================================
0x000   ID            RO      [31:16] block 0x1CAB, [15:8] register
                              map 0x01, [7:0] tracker entries above
                              48: 0x1CAB0100 in ``ishigaki_cab``,
                              0x1CAB0140 in ``ishigaki_cab_e112``
0x004   CONTROL       RW      [0] DRAIN: stop accepting AW and AR
                              (section 3.4), [1] COPY_OFF: serve no
                              read from the merge buffer (section 5.5)
0x008   STATUS        RO      [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE,
                              [3] BIST_FAIL
0x00C   ERROR         W1C     [0] GO_ERROR, [1] POISON, [2] UNSUPPORTED
0x010   BIST_CONTROL  WO      [0] START: write 1 to start a BIST run
0x014   BIST_RESULT   RO      [28:0] fail flag of each macro
0x018   BIST_CYCLES   RO      [15:0] cycles of the last BIST run
0x01C   BIST_INJECT   RW      [4:0] MACRO, [8] ENABLE
======  ============  ======  ===========================================

CONTROL reads DRAIN in bit 0, COPY_OFF in bit 1 and 0 in bits 31:2. Both
fields reset to 0 with the core reset. They lie in byte 0, so a CONTROL
write with ``apb_pstrb[0]`` set writes both. Software that changes one of
them writes the other with the value that it wants, by reading CONTROL
first or from its own copy. COPY_OFF is new in release 1.2.1.

STATUS.IDLE is 1 when DRAIN is set, no burst is outstanding or held in the
front end, the tracker is empty, no snoop, forward or pull is pending, and
every H2D credit has been returned. W beats taken ahead of their AW count as
held in the front end (section 3.4). A core reset is then clean for the
host. The memory BIST and its result bits are described in the Ishigaki-CAB
Memory BIST Programming Note.

A host message with an error sets its bit in ERROR at the fourth rising edge
of ``clk`` after the one that samples it on H2D Rsp (a GO with an error state
or GO_ERR_WritePull), and at the sixth after the one that samples it on H2D
Data (GO-Err or Poison).

7. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each reset must be held for at least 40 ns
(four ``pclk`` periods) with both clocks running.

7.1 Core reset
--------------

While ``rst_n`` is low, every ready, valid and credit-return output of the
AXI and CXL.cache ports is 0 from the moment the reset is asserted, so no
transfer is accepted or offered at any edge during reset. All lines in
flight are lost, so a core reset while STATUS.IDLE is 0 is fatal to
coherence for the host. ``rst_n`` must also reset the link layer's CXL.cache
credit and message state. The block leaves reset at the fourth rising edge
of ``clk`` after ``rst_n`` rises (one later if ``rst_n`` rises close to an
edge). From that edge it takes AXI transfers and counts D2H credit returns,
and 16 cycles later it starts to return H2D credits. The register file is in
the core domain and returns to its reset values.

7.2 APB reset
-------------

While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are 0. An APB
access in progress when ``presetn`` falls is abandoned, and the core domain
is not disturbed. The crossing restarts cleanly after either reset alone.

8. Test
=======

8.1 Modes
---------

The block has three modes, set by static test pins.

=======  ===========  ==============  ===============  =========================
Mode     test_mode    test_scan_en    test_mbist_en    Clocks
=======  ===========  ==============  ===============  =========================
func     0            0               0                clk 833 ps, pclk 10 ns
bist     0            0               1                clk 833 ps, pclk 10 ns
shift    1            1               any              clk 10 ns, APB flops on clk
=======  ===========  ==============  ===============  =========================

8.2 Scan
--------

The block has 12 scan chains of equal length within 5%, from
``test_scan_in[i]`` to ``test_scan_out[i]``, shifted on ``clk``. In shift
mode the APB-domain flops are clocked by ``clk`` through the test clock mux.

8.3 Memory BIST
---------------

A BIST run is started by writing BIST_CONTROL.START or by a rising edge of
``test_mbist_start``. A start is ignored while a run is in progress or while
the bridge is not idle (Ishigaki-CAB Memory BIST Programming Note, section
3.1). ``test_mbist_done`` rises when the run completes and stays 1 until the
next start or reset. ``test_mbist_fail`` is 1 while done is 1 if any macro
failed.

9. Derivative ``ishigaki_cab_e112``
===================================

The block ``ishigaki_cab_e112`` behaves as this document specifies, with
the ports, registers, messages, resets and test modes given above, and
differs only in the figures below. A CQID names one of its 112 tracker
entries, so ``d2h_req_cqid`` takes the values 0 to 111 and the host names
no other CQID.

=======================================  ====================  ====================
Figure                                   ``ishigaki_cab``      ``ishigaki_cab_e112``
=======================================  ====================  ====================
Tracker entries, CQIDs                   48, 0 to 47           112, 0 to 111
ID register                              0x1CAB0100            0x1CAB0140
Entry life at the 96-cycle bound, read   about 108 cycles      about 108 cycles
Entry life, full-line write              about 111 cycles      about 111 cycles
Lines per 1,000 cycles at the bound by   500 (1,000 x 48/96),  1,000 (one line a
the requirements' scaling                not met               cycle)
Lines per 1,000 cycles at the bound,     at least 435          at least 980
half reads and half full-line writes
Snoop answer, without contention         4 cycles              4 cycles
Snoop answer, with one wait              at most 6 cycles      at most 6 cycles
H2D credit loop, link layer's part       not binding           at most 5 cycles
Outline                                  261.360 x 130.680 um  292.194 x 146.070 um
Cells synthesized                        74,185 (run R21)      107,290 (run R22)
=======================================  ====================  ====================

The requirements scale one line a cycle by the tracker entries over 96,
against a host that answers at its 96-cycle bound, which gives 500 lines
per 1,000 cycles at 48 entries. ``ishigaki_cab`` does not meet that figure
in any mix of reads and full-line writes. Its rate is the entries over an
entry's life, and an entry lives about 108 cycles for a read and about 111
for a full-line write, which keeps its entry until its pull data has left
the pins. The table gives the rates of ``ishigaki_cab`` that the
testbench's ``workload`` run measures at the bound for each mix alone, over
20,000 cycles after 3,000 to settle, and the Ishigaki-CAB Design Plan,
section 10, derives them.

====================================  ======================  ===========
Mix at the 96-cycle bound             Lines per 1,000 cycles  Against 500
====================================  ======================  ===========
Full-line writes alone                432                     not met
Reads alone                           444                     not met
Half reads and half full-line writes  437                     not met
====================================  ======================  ===========

At one line a cycle each H2D channel's 8 credits bind. The block returns an
H2D Rsp or H2D Data credit 3 cycles after the message is at its pins, or,
while earlier credits are still being returned (after reset, the 8 initial
ones), in the next cycle free of them, since one credit is returned a
cycle. The link layer must send the next message on a returned credit
within 5 cycles of the return. The testbench's ``workload`` run measures
1,000 lines per 1,000 cycles at the bound on the derivative with half reads
and half full-line writes, and at least 999 for each mix of the table
above.
The Ishigaki-CAB Design Plan, section 11, gives the derivation.
