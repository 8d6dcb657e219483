=============================================
Ishigaki-CAB Coherent Bridge: Design Plan
=============================================

1. Design
=========

Ishigaki-CAB connects one AXI4 slave port from the fabric to the six
CXL.cache channels of one CXL x16 port. Fabric masters read and write host
memory through it, and the block keeps those accesses coherent with the
host's caches. It is hardened once as the level ``ishigaki_cab`` in ASAP7 and
placed twice in the CXL hard tile, once behind each port. The second copy may
be mirrored about the vertical axis, so every view is valid in R0 and MY.

The block runs on the core clock ``clk`` at 1.2 GHz (833 ps). The APB
interface runs on ``pclk`` at 100 MHz, asynchronous to ``clk``. The ports,
messages and registers are specified in the Ishigaki-CAB Interface
Specification. This document gives the structure, the pipeline, the
floorplan, the clocking and the derivation of the main sizes.

1.1 Sizes
---------

The main sizes are fixed by the line size and the host round trip. They are
collected in ``cab_pkg``.

=========================  ========  =====================================
Item                       Value     Reason
=========================  ========  =====================================
Line                       64 bytes  one AXI beat of 512 bits (AxSIZE = 6)
Tracker entries (E)        48        lines in flight, CQID is the entry
Merge-buffer slots         128       one per write line in flight
ROB slots                  256       two banks of 128, slot bit 0 is bank
Order-queue words          128       outstanding bursts per direction
AXI IDs                    64        6-bit ID
H2D buffers per channel    8         credits advertised to the link layer
=========================  ========  =====================================

The descriptor memory holds 128 words indexed by CQID, so E is at most 128.
A read lives for about 96 host cycles plus 12 internal cycles, and a
full-line write for about 111, so one line a cycle in every mix of them
would need E of at least 111. E is set instead to bring the block
nearest the planned 80,000 placed cells. Each entry costs about 490 cells
over a fixed part of about 51,000 (74,355 synthesized cells at E = 48 and
78,298 at E = 56, run R07), and placement adds about 11.5%, so the smallest
E that the requirements allow, 48, is also the nearest, at about 83,000
placed cells. Against a host that answers at its bound the bridge then
returns about 0.43 lines a cycle with full-line writes alone and about 0.44
with reads alone. The requirements scale one line a cycle by E/96, which is
0.5 at E = 48, so the block does not meet that figure in any mix. Section
10 derives the throughput and gives the measured figures. The derivative of
section 11 has 112 entries and returns one line a cycle.

2. Units
========

The block contains the units below. Each is one module, and the instance
names are used by the layout scripts.

=====================  =================  ==========================================
Unit                   Instance           Function
=====================  =================  ==========================================
AXI front end          ``u_axi_front``    port registers, AW and AR queues, W skid
                                          buffer, resource reservation, burst split,
                                          line arbitration, AXI write into the merge
                                          buffer
Request tracker        ``u_tracker``      E entries with line address and state,
                                          request and snoop search, allocation,
                                          entry state machine, retirement
Snoop unit             ``u_snoop``        H2D Req queue, snoop pipeline, decision,
                                          D2H Rsp, deferred snoops
Host transmit          ``u_host_tx``      D2H Req and Data selection, D2H credits,
                                          merge-buffer read port, merge-buffer copy
Host receive           ``u_host_rx``      H2D Rsp and Data pipelines, descriptor
                                          copies, host-data merge, ROB write, H2D
                                          credit returns
Data lanes             ``u_lanes``        eight 64-bit lanes, each with its ROB bank
                                          0 and 1 and merge-buffer macros, and the
                                          byte-valid mask macro
Read order             ``u_read_order``   read order queue, ROB ring, ready bits,
                                          R return by ID
Write order            ``u_write_order``  write order queue, completion counts,
                                          B return by ID
APB interface          ``u_apb``          APB4 slave on ``pclk`` and the crossing to
                                          the core clock
Register file          ``u_regs``         control and status registers on ``clk``
Memory BIST            ``u_bist``         March C- controller, broadcast to the
                                          collars
=====================  =================  ==========================================

Every macro sits behind one ``cab_sram`` wrapper that holds its BIST collar.
Clock gates, synchronizers, the reset synchronizer and the test clock mux
sit behind the wrappers ``cab_clock_gate``, ``cab_sync``, ``cab_reset_sync``
and ``cab_clock_mux``.

3. Request Path
===============

3.1 Acceptance and reservation
------------------------------

A burst taken on AW or AR leaves its port register (section 3.3) only when
every resource that its lines will need, other than a tracker entry, can be
reserved, and reserves it then. An AR burst leaves it when the read order
queue has a free word and the ROB ring has AxLEN + 1 free slots, which are
reserved as one run of the ring. An AW burst leaves it when the write order
queue has a free word. A write line enters arbitration only when its W beat
is in the skid buffer and a merge-buffer slot is free. With these rules a
line that waits never holds a resource that the other direction needs, so a
master that holds RREADY low until its writes are accepted cannot deadlock
the bridge while AW and AR are open.

Unsupported bursts (FIXED, WRAP, AxSIZE other than 6, or a burst that crosses
a 4 KB boundary) take an order-queue word and no other resource. Their W
beats are taken and dropped, and they are answered with SLVERR in ID order,
with no host traffic.

3.2 Line arbitration
--------------------

Each cycle the front end issues at most one line. A read line is always
ready, because its ROB slot was reserved at acceptance. A write line is
ready when its W beat and a merge-buffer slot are present and the
merge-buffer write port is free of host-data merges in that cycle. When both
directions are ready they alternate. A write line writes its data into the
merge buffer under its strobes, and its strobes into the mask memory, in the
cycle that it is issued, so its data is in place before any later stage can
read it. A line whose 64 strobes are all set is a full-line write, and any
other write line is a partial write.

3.3 Pipeline
------------

A line passes the stages below, one cycle each. Stage names are used in the
RTL.

=======  ===================  ===============================================
Stage    Name                 Action
=======  ===================  ===============================================
R0       port register        AXI AW, AR and W port registers
R1       split                burst split, reservation, arbitration, AXI
                              write into the merge buffer
R2       issue                line presented to the tracker
R3       transport            two-place buffer from the north to the tracker
R4       search               line compared with every valid entry and with
                              the line in R5
R5       allocate             entry allocated, or the path stalls
R6       D2H Req              request selected and registered at the pins
=======  ===================  ===============================================

AW, AR and W each have a two-place port register drained by a registered
pointer, so that the valid input reaches only a few flags, and each ready is
registered from the next state, so a port can take a transfer every cycle.
A write line is granted in R1 only when its W beat and a free merge-buffer
slot are present and the following cycle is not taken by a host merge. Its
merge-buffer and mask write is driven from the W port register, through
its 2:1 place select, in the grant cycle, so the 512 data bits are not registered again and the line
is written one cycle before it is presented. R2 has a spare place, so the
grant depends only on local registers and not on the ready from the tracker.

The search in R4 produces a 128-bit match vector, which R5 keeps. A match on
the line in R5 that allocates in the same cycle sets the bit of the entry
that it allocates. While R5 holds a match it stalls, and every retirement
clears its bit in the kept vector, so the line allocates in the cycle after
the matching entry has retired. A retirement also clears its bit in the
search result that R4 registers into R5 in the same cycle, or a read
entering R5 in the cycle that the earlier entry of its line retires would
wait for ever. A stall in R5 holds R3 and R4 and stops issue in R2. R3 has two places, so that the ready it returns to the front end
comes straight from a register and lines still flow at one a cycle.

A read whose match is a write entry holding a complete line that no snoop
has taken is served from the merge buffer (section 4.5), unless
CONTROL.COPY_OFF is set. It takes no entry and makes no host request.

3.4 Allocation
--------------

R5 takes the lowest free entry. The entry's address, kind and merge-buffer
slot are written to its flip-flops, and the descriptor is written to both
descriptor copies at the CQID. The D2H request is marked pending. An entry
that retires is not free for allocation until three cycles later, so a snoop
that matched it before it retired can never see a new line in it.

The descriptor word holds the fields below. Unused bits are written as 0.

=========  =====  ================================================
Field      Bits   Content
=========  =====  ================================================
kind       1:0    read, full-line write or partial write
slot       9:2    ROB slot (read) or merge-buffer slot (write)
burst      16:10  order-queue word of the burst
id         22:17  AXI ID
=========  =====  ================================================

4. Entry State and Host Events
==============================

4.1 Entry fields
----------------

Each entry holds the fields below in flip-flops.

===============  =====  ====================================================
Field            Bits   Meaning
===============  =====  ====================================================
valid            1      entry in use
line             46     line address (bits 51:6)
kind             2      read, full-line write, partial write
slot             7      merge-buffer slot (writes)
req_pending      1      a D2H request is waiting to be sent
data_owed        1      the data of a RdCurr or RdOwn has not arrived
owned            1      GO-E or GO-M has been received for the current RdOwn
granted_m        1      that GO was GO-M
merged           1      host data merged into the line
evict_sent       1      DirtyEvict sent
taken            1      a SnpInv or SnpData took the line away
discard          1      the data still owed belongs to a dropped RdOwn
pull_pending     1      GO_WritePull received, pull data not yet sent
pull_uqid        12     UQID for the pull data
pulled           1      pull data sent
forward_pending  1      snoop forward data to send
flight           1      D2H Data picked and not yet sent
deferred         1      a snoop waits for the data of a GO-M
snoop_current    1      the deferred or forwarded snoop is a SnpCur
snoop_uqid       12     UQID of the forwarded or deferred snoop
poison           1      the line's data came with Poison
error            1      GO with an error state, or GO_ERR_WritePull
data_error       1      the RdOwn's data came with GO-Err
copies           3      merge-buffer copies still to read the slot
slot_hold        1      the merge-buffer slot is not yet returned
cool_first       1      retired one cycle ago
cool_second      1      retired two cycles ago
===============  =====  ====================================================

The modified state is not stored. It is derived as owned and merged. A
snoop keeps one opcode bit, because SnpInv and SnpData are decided alike.
The GO_WritePull counts as received while pull_pending or pulled is set.
One of the two is set from the GO_WritePull event until the entry retires.

4.2 Host receive pipelines
--------------------------

H2D Rsp and H2D Data have no ready, so both pipelines have a fixed latency
and never stall.

=======  ==================================================================
Stage    H2D Rsp pipeline
=======  ==================================================================
P0       port register
P1       descriptor read (the H2D Rsp copy), addressed by CQID
P2       descriptor registered, event to the tracker
=======  ==================================================================

=======  ==================================================================
Stage    H2D Data pipeline
=======  ==================================================================
D0       port register
D1       descriptor read (the H2D Data copy), addressed by CQID
D2       descriptor registered, mask read for partial writes
D3       mask registered
D4       ROB write (read) or merge-buffer write under the inverted mask
         (partial write), event to the tracker
=======  ==================================================================

The memory write and the tracker event fall in the same cycle, so any unit
that sees the new state reads the new data. The merge in D4 is made for every
data message without GO-Err, discarded data included. A discarded merge is
harmless, because the reissued RdOwn rewrites the same bytes before any unit
can read the line, so the merge needs no lookup of the tracker.

4.3 Events
----------

Every event names its entry by CQID. The table gives the effect.

=========================  ==============================================
Event                      Effect
=========================  ==============================================
D2H Req sent               req_pending cleared; RdOwn sets data_owed;
                           DirtyEvict sets evict_sent
GO-E or GO-M (RdOwn)       owned set, granted_m from the state
GO-Err or GO-I, GO-S       error set, owned stays clear
(RdOwn)
Data with GO-Err           not merged; data_error set, data_owed
(partial)                  cleared
Data (read)                written to the ROB, ready bit set, entry retires
Data (partial, discard)    dropped; discard, taken, data_owed cleared;
                           RdOwn pending again
Data (partial)             merged, data_owed cleared, poison from the data
GO_WritePull (full)        pull_pending, pull_uqid, B completion counted
GO_WritePull (evict)       pull_pending, pull_uqid
GO_ERR_WritePull           as GO_WritePull, with error set
D2H Data picked            flight set
D2H Data sent (pull)       pull_pending and flight cleared, pulled set
D2H Data sent (forward)    forward_pending and flight cleared
=========================  ==============================================

D2H Data counts as sent when the line is in the lanes' read register, in the
cycle before it is registered at the pins (section 5). Flags that it clears
take effect one cycle later, so an entry that it lets retire does so while
the data is at the pins.

A partial write becomes modified in the cycle that it is both owned and
merged. In that cycle its B completion is counted and a DirtyEvict is marked
pending. Data that arrives before the GO is merged at once, and the line is
not owned until the GO arrives. Several events can name one entry in one
cycle, and the entry's next state applies all of them.

An entry retires when no host message can still name its CQID and nothing
still reads its merge-buffer slot. It retires only while copies is zero and
forward_pending and flight are clear, and then in the cases below.

==========================  ===================================================
Entry                       Retires
==========================  ===================================================
read                        request sent and data arrived
full-line write             pulled set
partial write               pulled set
partial write, taken        modified, taken, DirtyEvict never sent, no request
before its DirtyEvict       pending, so after the forward has been sent
partial write with error    error set, or data_error and owned; no data owed,
                            no request pending, no DirtyEvict sent and no
                            snoop deferred
==========================  ===================================================

A taken line whose DirtyEvict was never sent therefore retires only once its
forward data is at the pins. The merge-buffer slot is returned to its free
list only after the entry has retired, and the entry is not allocated again
until the slot is returned and three cycles have passed.
A partial write with error set and no data owed retires with its B
completion counted as an error, and sends no DirtyEvict. Data with
GO-Err is handled like merged data for the B completion, which the second
of GO and data counts with SLVERR. Such data can arrive before the GO, and
the entry then waits for the GO, because the GO still names the CQID.
GO_WritePull_Drop is treated as GO_WritePull.

4.4 Snoop decision
------------------

The snoop pipeline has the stages below.

=======  ==================================================================
Stage    Snoop pipeline
=======  ==================================================================
S0       H2D Req port register, then the snoop queue when S1 is held
S1       search of every valid entry from the search line copies, match
         vector registered
S2       matched entry's state selected and registered
S3       decision from the entry's state at the start of the cycle
S4       D2H Rsp register at the pins
=======  ==================================================================

A snoop that meets no contention is answered four cycles after it reaches
the pins. The comparators read eight equal copies of the search line, each
next to its group of entries. The copies are loaded every cycle with the
line that S1 will search, taken from the pins, the S0 port register or the
head of the 8-place snoop queue after that cycle's pop and push, so the
search starts from flip-flops. The request search reads eight copies of the
R3 head line in the same way.

S2 selects the matched entry's state as it will be after this cycle's H2D
Data event and D2H Data sent, so that S3 decides on the exact state. A GO in
P2 that names the entry in that cycle is left out of the selection, and S3
waits instead. S3 also waits when a host event (the H2D Rsp event in P2,
the H2D Data event in D4, or a D2H Data sent) names its entry in the
decision cycle, when no D2H Rsp credit is held, or when it would forward
while an earlier forward of the entry is still unsent, since both use the
entry's one snoop UQID. A GO_WritePull in P2 is handled like a GO. A
waiting S3 reads its entry again in the next cycle while S2 holds, so one
wait costs two cycles and the answer leaves at six. S3 finds these events by
comparing each CQID with its own entry index.

A retirement clears its bit in the S1 result registered into S2, and in the
match words held in S2 and S3. S3 can wait for as long as no D2H Rsp credit
is returned, which is longer than the three-cycle reuse delay, so without
this a held snoop could decide on an entry that has been allocated to another
line. A snoop whose entry retired before the decision is decided as one with
no match.

The decision table below covers every state. After the decision the entry is
updated in the same cycle.

============================  ===================  ===============  =========================================
Entry state                   SnpInv, SnpData      SnpCur           Entry after
============================  ===================  ===============  =========================================
no match, read, full write,   RspIHitI             RspIHitI         unchanged
RdOwn not yet owned, taken,
data_error, GO_WritePull
received
owned GO-E, not merged        RspIHitSE            RspVHitV         SnpInv/SnpData: owned cleared, taken
                                                                    and discard set
owned GO-M, not merged        deferred             deferred         snoop_deferred, answered when merged,
                                                                    or RspIHitI after data with GO-Err
modified, DirtyEvict not      RspIFwdM, forward    RspVFwdV,        SnpInv/SnpData: taken, DirtyEvict
sent                                               forward          cancelled; SnpCur: unchanged
modified, DirtyEvict sent,    RspIFwdM, forward    RspVFwdV,        SnpInv/SnpData: taken, GO_WritePull
GO_WritePull not received                          forward          answered with Bogus data
============================  ===================  ===============  =========================================

A snoop never passes an earlier GO_WritePull to its line, so a snoop that
finds the GO_WritePull received is ordered behind the write-back. It answers RspIHitI, the entry is left unchanged, and the pull
data is sent valid. The row for a modified line with its DirtyEvict sent
applies only before the GO_WritePull.

A forward sends the line from the merge buffer on D2H Data with the snoop's
UQID, and with Poison when the entry's poison is set. A deferred snoop is
replayed into S2, ahead of S1, two cycles after its line becomes modified,
one replay at a time, and is then decided as for a modified line. When the
data comes with GO-Err instead, the snoop is replayed in the same way and
answered RspIHitI, since an entry with data_error holds no line.

4.5 Merge-buffer copy
---------------------

A read that matches a complete write line is served by a copy. A line is
complete when it is a full-line write, or a modified partial write that no
snoop has taken, and only while its GO_WritePull has not been received.
After the GO_WritePull the host can pass the line to another agent, so a
later read must see the host's copy. R5 increments the write entry's copies
count and queues the copy (merge-buffer slot, ROB slot, poison) in a
four-place copy queue in host transmit. The copy reads the merge buffer when
D2H Data leaves the read port free and the ROB write port will be free two
cycles later, then writes the ROB and sets the ready bit. A line with its
error flag set is not copied. The copies count falls when the copy has read
the slot. An entry with copies pending does not retire, so the slot is not
reused under a pending copy. A copy queued before the GO_WritePull still
completes. A read that matches a write line that is not complete, or whose
GO_WritePull has been received, stalls in R5 until the entry retires and
then sends RdCurr.

CONTROL.COPY_OFF turns the copy off. R5 decides a copy only while the field
is 0, so with it set a read that matches a complete line stalls and then
sends RdCurr, as for a line that is not complete. The field is a flip-flop
of the register file on ``clk`` and drives R5 directly, so a CONTROL write
governs R5 from the next cycle on. A read stalled in R5 is decided again
each cycle, so one that stalls under the field set can be copied once the
field is cleared, if its line is still complete. Copies already queued are
not affected, and their write entry waits for them as before. An assertion
in the tracker fails if a copy is pushed while the field is set.

5. Host Transmit
================

Three sources share the D2H channels.

============  ==============================================================
Channel       Source and order
============  ==============================================================
D2H Req       entries with req_pending, lowest CQID first from a rotating
              start; one a cycle while a credit is held
D2H Rsp       the snoop pipeline only
D2H Data      entries with fwd_pending first, then pull_pending; one a cycle
              while a credit is held
============  ==============================================================

A D2H Req pick needs a credit and counts as sent. The line and opcode are
selected in the next cycle, and the request reaches the pins two cycles
after the pick. The rotating start is the CQID after the last one picked. A
DirtyEvict picked in the cycle of a snoop decision on its entry leaves the
entry in the DirtyEvict-sent state, which the decision answers the same way,
so no mask between the two is needed.

D2H Data takes five cycles from the pick to the pins: pick, UQID and slot
selection, merge-buffer address, macro read, port register. An entry has at
most one D2H Data in flight, and its pending flag clears when the data
reaches the lanes' read register, in the cycle before the port register. Forwards go first, and pulls are picked from a
rotating start. A pull for a taken line sends Bogus data, read from the
entry's taken flag at selection. Each D2H channel has a credit counter, which
counts returns from the edge at which the block leaves reset (Interface
Specification, section 7.1) and is decremented by every message sent.

B completions are registered one cycle after P2 or D4. A full-line write
completes at its GO_WritePull. A partial write completes when it becomes
modified, counted by the pipeline that brings the second of GO and data, and
by the H2D Rsp pipeline when both come in one cycle.

6. Data Lanes and Memories
==========================

The 512-bit data path is split into eight 64-bit lanes. Lane i holds data
bits 64i+63 to 64i, its ROB bank 0 and bank 1 macros and its merge-buffer
macro, so each lane's data runs straight from its north pins to its south
pins. The mask macro holds the 64 strobes of each merge-buffer slot.

============  ===========================  =============================
Port          User                         Priority
============  ===========================  =============================
MB write      host merge (D4), AXI write   host merge first
MB read       D2H Data, copy               D2H Data first
Mask write    AXI write                    only user
Mask read     host merge (D2)              only user
ROB write     host data (D4), copy         host data first
ROB read      R return                     only user
============  ===========================  =============================

Every macro output is registered in the next cycle beside the macro. The
macro's read takes 218 ps, or 240 ps with the 10% derate of its typical-only
view, which leaves 568 ps for the path from the register to the next stage.

7. Ordering
===========

The read order queue holds one word per outstanding read burst (ID, first
ROB slot, length, unsupported flag), and the write order queue one word per
write burst (ID). Each queue is a first-in first-out list of words in its
macro, written once at acceptance and read once, and R and B are returned in
the order of acceptance. That order keeps AXI order per ID, and it costs no
ROB capacity, because ROB slots are reserved and reclaimed in ring order, so
answering a younger burst first would free no slot earlier. A first design
with per-ID lists in flip-flops took about 48,000 cells and missed the clock
by 335 ps, against about 16,400 cells that meet it.

R sends beats in ring order as their ready bits are set. Five read-order
words are read ahead, and an R output queue of two port places, filled and
drained in turn, and three entries covers the five-cycle loop from the
ready bit to the pins, so R runs every cycle while RREADY is high and
nothing is lost when it falls. RREADY moves only the drain pointer and the
valid flags, and every place loads from registered state. A slot
is freed one cycle after its beat is accepted. Each write burst has a
countdown of its lines, decremented by up to two completions a cycle and
cleared for an unsupported burst when its last W beat is dropped, and an
error flag, and a finished flag set when its count reaches zero. B is sent
one cycle after the oldest burst's finished flag is set, and can go every
cycle.

In-order return makes a younger ID wait behind an older slow line. This
costs latency, not throughput, while completions stay within about 110
cycles. If write completions spread to 200 cycles (reissues after snoops),
the 48 entries limit writes to 240 lines per 1,000 cycles, well before the
128 write words would (about 670).

8. Clocks, Resets and Test
==========================

8.1 Clocks
----------

``clk`` enters on the west edge. A trunk of placed buffers carries it to the
centre of the die, and the clock tree builder balances the leaves below the
trunk. The macros' clock pins are left off the tree while it is built and
are then joined to the register tree next to them, so that each macro is
clocked with the registers that feed it and hold repair at its inputs stays
small. Wide registers (the 512-bit lane stages and the tracker entries) are
clocked through the ``cab_clock_gate`` wrapper, which holds the library's
integrated clock gate with ``test_scan_en`` on its test enable. Port
registers are enabled flip-flops on the ungated clock, so that their clock
arrival stays within 30 ps of the mean and the port budgets hold.

Each register file's read and write clocks (rclk and wclk) come through a
``cab_clock_gate`` of their own, enabled by that port's strobe after the
BIST collar's mux, so that a macro sees an edge only in a cycle in which
the port reads or writes, in function and in BIST. The gate's latch takes
the strobe while the clock is low, which is the value that the port
samples at the edge, so the gating adds no cycle and no exception. The
gates are taken off the clock net while the tree is built and are then
hung, beside their macro, on the net that clocks the macro's read data
register's gate (the Ishigaki-CAB Floorplan and Power Grid document,
section 6).

The APB interface runs on ``pclk``. In scan shift the test clock mux
(``cab_clock_mux``, selected by ``test_mode``) clocks those flip-flops from
``clk``, so that every flip-flop shifts on one clock.

8.2 Resets
----------

Each reset is asserted asynchronously and released by a two-stage
``cab_reset_sync`` in its own domain. Every other flip-flop uses the
synchronized reset as a synchronous reset, so that every functional
flip-flop can be a scan flip-flop. The core reset is then copied by three
``cab_reset_copy`` flip-flops, one for the units and one for the port gates
of each of the north and south edges. The copies assert with the raw reset
and release on the same edge, one cycle after the synchronizer. The north
and south copies gate every ready, valid and credit-return output of the
AXI and CXL.cache ports, and the synchronized APB reset gates the APB
outputs, so that no port is seen active at any edge while its domain is in
reset. A separate copy for each edge keeps the path from the gate's
flip-flop to the pins short, where a gate on the units' reset tree missed
the 375 ps output budget by 45 ps in the synthesis estimate.

The APB crossing is a request and acknowledge toggle handshake with held
data. Each domain also sees the other domain's reset through a synchronizer.
While the core domain is in reset the APB side holds its request toggle low
and completes every access with PSLVERR. While the APB domain is in reset the
core side holds its acknowledge toggle low. The handshake therefore restarts
cleanly after either reset alone.

The minimum reset length is set by the slowest clock. A reset must be seen
by its own synchronizer (two edges of its clock), must clear every
synchronous flip-flop (one more edge), and must be seen by the other
domain's synchronizer (two edges of that clock) so that the handshake
toggles are cleared on both sides. With ``pclk`` at 10 ns this takes at most
three ``pclk`` periods, and the specification asks for four (40 ns).

8.3 Test
--------

The block has three modes. In ``func`` and ``bist`` the core clock runs at
833 ps. In ``bist`` the collars are held on the BIST side by
``test_mbist_en``, and the collar muxes are timed on the same paths as in
``func``, with no exception. In ``shift`` the core clock runs at 10 ns, the
APB flip-flops run on it, and ``test_scan_en`` selects the scan path.

The test enables of the 58 register-file clock gates are tied low, not to
``test_scan_en``. The register files hold no scan flip-flop and need no
edge to shift, so in ``shift`` their clocks follow the port strobes as in
function, and the shift of the chains writes nothing beyond what those
strobes ask. A gate whose test enable is held high passes no edge in the
flow's timer, which would leave the macro pins untimed in ``shift`` in the
flow while the sign-off command times them; tied low, the gates are timed
alike in every mode by both. In capture the gates follow their enables, so
that the enable logic is tested like any other.

Every flip-flop except the reset synchronizers is replaced by a scan
flip-flop after the floorplan, and the chains are stitched by placement
after global placement into 12 chains of equal length within 5%. No chain
ends on the first stage of a synchronizer. The memory BIST runs a March C-
with solid and checkerboard backgrounds and a write-mask element on all 29
macros in parallel, and is described in the Ishigaki-CAB Memory BIST
Programming Note.

9. Floorplan and RTL Freeze
===========================

The floorplan, macro and pin placement and the power grid are given in the
Ishigaki-CAB Floorplan and Power Grid document. The outline follows from the
cell area of the scan netlist and the macros at 62% utilization on a 2:1
die.

The RTL is frozen again as of run R07, with 48 tracker entries. The
outline is fixed from that run's synthesized netlist: 11,003.1 um2 of cells,
1,465.7 um2 more for the scan flops that replace its 20,105 flip-flops, and
8,146.0 um2 of macros, which at 62% need a core of 33,249.7 um2. Rounded up
to whole rows and sites, the die is 261.360 x 130.680 um (34,154.5 um2) and
the core 259.200 x 128.520 um (33,312.4 um2). From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test,
recorded with the change. Release 1.1 makes one such change: the gating of
the register files' clocks, for the power of run R08 (the Ishigaki-CAB
Design Review, row 37). It adds 58 clock gates and keeps the outline.

10. Throughput
==============

Reads and full-line writes each take one round trip and one entry. Against
a host that answers at its 96-cycle bound, a read's entry lives about 108
cycles, 96 of host latency and about 12 in the block, and a full-line
write's about 111, because the write keeps its entry until its pull data
has left the pins. The ``workload`` run with ``+trace`` shows each CQID in
a new request about 108 cycles after a read and 111 cycles after a
full-line write. The rate is the entries over the entry life, so the 48
entries return at most 48/108, about 444 lines per 1,000 cycles, with reads
alone, 48/111, about 432, with full-line writes alone, and a rate between
the two with a mix of both. The bridge would return one line a cycle in
every mix only with E of at least 111.

The requirements scale one line a cycle by the entries over 96, which gives
500 lines per 1,000 cycles at E = 48. The block does not meet that figure
in any mix, because its entries live 108 to 111 cycles at the bound and not
96.

A partial write takes two D2H requests, two merge-buffer writes and two
round trips, about 208 cycles of entry life. For a share p of partial lines
the rate is at most 1/(1+p) lines a cycle on D2H Req, and at most
48/(108+100p) on the entries, which binds first for every p.

A host that answers sooner than its bound shortens the entry life, and the
rate rises in proportion up to the D2H Req limit.

The throughput is measured by the testbench's ``workload`` run against a
host that answers every request exactly 96 cycles after it, pin to pin.
Its first phase runs half reads and half full-line writes and completes
437 lines per 1,000 cycles over 4,000 cycles after 800 (``FIGURE
lines_per_kcycle``), against the specification's figure of at least 435
for that mix. Its last phase runs each mix alone over 20,000 cycles after
3,000 to settle and completes 432 lines per 1,000 cycles with full-line
writes alone, 444 with reads alone and 437 with half of each, so no mix
meets the requirements' 500. Its second phase answers in 20 to 92 cycles
and completes 681 lines per 1,000 cycles (``FIGURE
spread_lines_per_kcycle``), and the power activity is taken from that
window. The ``partial`` run measures 292 lines per 1,000 cycles at p =
0.49, against the bound of 306.

11. Derivative ``ishigaki_cab_e112``
====================================

The derivative ``ishigaki_cab_e112`` is a second hardened block for a
device that needs the full rate. Its top instantiates ``ishigaki_cab``
with 112 tracker entries and has the same ports, clocks, modes, port
budgets, macros, BIST, scan plan and power grid. Nothing else in the RTL
differs but the value of the ID register (Interface Specification, section
6), and both blocks are laid out from the one RTL by the same flow.

11.1 Size and Rate
------------------

The rate is the entries over an entry's life, about 108 cycles for a read
and 111 for a full-line write at the host's 96-cycle bound (section 10).
The derivative's pipeline is the same, so 112 entries allow one line a
cycle with 4 cycles of headroom for reads and 1 for full-line writes, and
the bar of 980 lines allows a life of 114 cycles. No stage may therefore
be added to an entry's life, and none to the snoop path, whose answer stays
at 4 cycles without contention and 6 with one wait. The table gives the derivative's figures against the
estimates that set its size.

=================================  ======================  ==============================
Figure                             Estimate                Measured
=================================  ======================  ==============================
Cells, synthesized                 about 107,000           106,722 (sign-off command's
                                                           count; 106,751 in synthesis's)
Cells an entry                     about 517               507, against 74,305 at E = 48
Cells, placed with spares          about 121,000           122,682 (run R16)
Cells, final                       \-                      130,959 (run R17)
Throughput at the 96-cycle bound   at least 980            1,000 (``workload``)
Throughput, answers in 20 to 92    \-                      997 (``workload``)
cycles
CQIDs in use                       112                     112 of 112 (``snoop``,
                                                           ``errors``)
=================================  ======================  ==============================

One sign-off level of this kit holds about 110,000 synthesized cells on
this machine, so 112 entries fit one level, while 128 entries, at about
115,000 cells, would not.

11.2 Credits at One Line a Cycle
--------------------------------

Each H2D channel has 8 buffers, so at one message a cycle the credit loop
through the block and the link layer must close within 8 cycles. The
block returns an H2D Rsp or H2D Data credit 3 cycles after the message
reaches its pins, later only while earlier credits are still being
returned, as the Ishigaki-CAB Interface Specification, section 9, states.
The 3 cycles are counted as that document counts cycles (section 2.5): the
port register takes the message at the edge that samples it, the next edge
counts its buffer free, the one after registers the credit return, and the
link layer samples the return at the third edge.
The link layer may therefore take at most 5 cycles from seeing a credit
return to sending the next message on that credit. The integration notes
state this limit, and the testbench's host spends each returned credit
exactly 5 cycles after it.

11.3 Floorplan and RTL Freeze
-----------------------------

The floorplan follows section 9 and the Ishigaki-CAB Floorplan and Power
Grid document, section 9. The tracker keeps the south centre next to the
H2D Req and D2H Rsp pins, with its transport stage from the north, and
spreads into the band between the macro rows. The reach from the
``h2d_req_addr`` pins to every snoop search copy is held to that of the
112-entry layout of run R06, 204.7 um: the placement pulls every copy
register to within 201 um of its pin before legalizing, and the floorplan
check holds the placed design to the budget.

The derivative's RTL is frozen as of its first full pass (run R17), with
no change to the RTL of ``ishigaki_cab``. The one change after it sets the
ID register's value from each top, and keeps the 48-entry netlist (Design
Review, row 57). Its outline is fixed from the
trial netlist by the rule of section 9 (``make e112_outline``): 15,674.5
um2 of cells, 1,983.8 um2 more for the scan flops that replace its 27,213
flip-flops, and 8,146.0 um2 of macros, which at 62% need a core of
41,619.8 um2. Rounded up to whole rows and sites, the die is 292.194 x
146.070 um (42,680.8 um2) and the core 290.034 x 143.910 um (41,738.8
um2), as the first sizing at 112 entries had found in run R06.
