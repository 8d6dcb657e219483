=========================================
Ishigaki-CAB: Integration Notes
=========================================

1. Design
=========

Ishigaki-CAB is hardened once as the block ``ishigaki_cab`` and placed twice
in the CXL hard tile, once behind each CXL x16 port. Each copy faces the
fabric adapter with its AXI port on the north edge and the link layer with
its CXL.cache channels on the south edge. Supplies, clocks, resets, APB and
test enter from the tile on the west edge and from above. The ports and
registers are specified in the Ishigaki-CAB Interface Specification, and the
BIST in the Ishigaki-CAB Memory BIST Programming Note.

The figures below that depend on the layout come from run R21, the whole
sign-off run of ``ishigaki_cab`` laid out from the present RTL, and those
of the derivative from run R23. Each figure names its run, and figures that
rest on the register file's typical-only view are estimates and are marked
so.

2. Placement
============

2.1 Outline and orientation
---------------------------

The block is a rectangle with its origin at the lower left corner. Its core
lies four rows (1.08 um) inside the die on every side, and that band holds
no cells. The outline is given below.

==================  =====================  ======
Item                Value                  Run
==================  =====================  ======
Die                 261.360 x 130.680 um   R21
Core                259.200 x 128.520 um   R21
Margin round core   1.08 um                R21
==================  =====================  ======

The block may be placed in R0 or mirrored about the vertical axis (MY). Both
keep the AXI pins on the north edge and the CXL.cache pins on the south
edge. In MY the west pins face east, and a pin at x lies at the die width
minus x. No other orientation keeps the edges facing the adapter and the
link layer.

2.2 Keep-out and routing
------------------------

The LEF abstract obstructs M1 to M7 over the whole outline, apart from the
pins, so the tile routes nothing of its own over the block below M8. M8 and
M9 carry the tile's grid and nothing of the block. The block adds no
keep-out outside its outline: its own cells stay 1.08 um inside it, and the
tile leaves room in front of the north, south and west edges for its wires
to the pins, whose positions and pitch the pin order gives. The east edge
has no pins. Placing tile cells or the second copy against the outline has
not been checked for DRC by this project.

2.3 Pins
--------

The signal pins are listed in order, with their layer, position and
interface, in Ishigaki-CAB: Pin Order, which ``make pins_doc`` generates from
the final DEF. The table summarizes it for run R21.

======  =====  =====  ============================================
Edge    Pins   Layer  Interfaces, west to east or south to north
======  =====  =====  ============================================
north   1,282  M5     AXI data lanes 0 to 3, AXI control, AXI data
                      lanes 4 to 7
south   1,218  M5     CXL.cache data lanes 0 to 3, requests,
                      responses and credits, data lanes 4 to 7
west    122    M4     APB, ``presetn``, ``pclk``, ``clk``,
                      ``rst_n``, test
======  =====  =====  ============================================

The west pins lie between y = 56.700 and 68.316 um, with ``clk`` at
y = 65.340 um (R21).

2.4 Spare cells
---------------

The block carries 750 spare cells in 50 clusters for metal-only ECOs (run
R21). Each cluster holds two SDFHx1, one DFFASRHQNx1, two NAND2, two NOR2,
an AOI22, an OAI22, an XOR2, two inverters, a buffer and a tie cell of each
polarity, all in regular Vt. Their inputs are tied, their outputs are open
and they are on no scan chain. They are named ``spare_cNN_KIND_I`` and
appear in the netlist and the views as cells of the block, driving nothing.
Every standard-cell site lies within 22.7 um of a spare of each kind, the
worst sampled reach of 22.1 um plus the sampling's bound of 0.57 um (run
R21). Their plan is given in the Ishigaki-CAB Floorplan and Power Grid
document, section 8.

3. Power
========

3.1 Supply pins and grid
------------------------

VDD and VSS are straps on M7 that run the full height of the block. They are
the block's supply pins, and the tile joins them from its M8 and M9 grid.
The table gives them for run R21.

============  ===============================================
Item          Value (R21)
============  ===============================================
VDD straps    48, 0.544 um wide, every 5.4 um
VSS straps    48, 0.544 um wide, every 5.4 um
Offset        VDD and VSS alternate 2.7 um apart, from VSS at
              x = 3.780 um to VDD at x = 260.280 um
Extent        y = 0 to 130.680 um, the whole die height
Positions     Ishigaki-CAB: Pin Order, section 5
============  ===============================================

3.2 Static drop
---------------

The static drop limit of 3% per rail is shared between the levels, because
the drops add: 1.5% for the block from its M7 pins to its cells, and 1.5%
for the tile from its supply to the M7 pins. The block's analysis holds
every M7 strap at the supply along its whole length, so the drop along M7
between the tile's M8 crossings counts in the tile's share.

=======  ====================  ======  =======
Rail     Block drop            Limit   Run
=======  ====================  ======  =======
VDD      0.55% (3.87 mV)       1.5%    R21
VSS      0.79% (5.53 mV)       1.5%    R21
=======  ====================  ======  =======

These drops are estimates, since they rest on the macros' power (section
3.3).

3.3 Power on the workload
-------------------------

The sign-off command's power analysis of run R21 used the activity of the
``workload`` run of the testbench (reads and full-line writes on eight IDs)
in its power window, from 4,582 to 6,248 ns, in the mode ``func`` at the
typical corner. The register files' power comes only from their typical-only
view and the specification's 1.5 mW per macro, so every figure is an
estimate. The activity has no glitches.

=======================  ==========  =====
Component                Power (mW)  Run
=======================  ==========  =====
Total                    126.3       R21
Macros (29)              90.9        R21
Clock network            8.4         R21
Leakage                  3.8         R21
=======================  ==========  =====

At 0.70 V the total draws about 180 mA on each rail of one copy, so the two
copies draw about 361 mA (release 1.0: 388 mA and 777 mA, run R08).

4. Clocks and Resets
====================

4.1 Clocks
----------

The table gives the clocks of each mode. Both are driven into the west edge
and are asynchronous to each other.

========  ===========================  ======================================
Clock     Period                       Use
========  ===========================  ======================================
``clk``   833 ps in func and bist,     every register but the APB interface,
          10 ns in shift               and in shift the APB interface too
``pclk``  10 ns in func and bist       APB interface, unused in shift
========  ===========================  ======================================

``clk`` runs from its pin along a trunk of four buffers to the die centre,
where the tree builder balances every register below it. The tile sees the
insertion delay below from the ``clk`` pin to the block's registers, which
the Liberty views carry in their arcs.

======  =================  ==================  ===================  =====
Corner  Mean arrival (ps)  Registers (ps)      Register files (ps)  Run
======  =================  ==================  ===================  =====
SS      329.6              313.9 to 355.3      318.7 to 339.0       R21
TT      245.4              231.5 to 268.7      236.0 to 257.8       R21
FF      198.2              184.2 to 223.2      190.0 to 212.5       R21
======  =================  ==================  ===================  =====

The mean and the register range are taken over the 20,066 registers on
``clk`` in func, each midway between its early and its late arrival, and
the last column over the 58 register-file clock pins, which the mean leaves
out (``make integration_timing`` on the sign-off run). The sign-off
command gives the tree a skew of 41.3 ps in run R21. Release 1.1 had means
of 322, 239 and 191 ps (run R11).

4.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-stage synchronizers in their own domains. Each must be held low for at
least 40 ns with both clocks running, as the Interface Specification gives
in section 7. Either can be applied alone.

``rst_n`` must also reset the link layer's CXL.cache credit and message
state, and the two should be released together. After release the block
counts D2H credit returns and returns its 8 credits of each H2D channel
from the edges that the Interface Specification gives in section 7.1. The
link layer must start to return its D2H credits a fixed number of cycles
after its own release, more than the largest skew between the two releases,
because a return that arrives while the block is in reset is lost. The
``reset_core`` run of the testbench releases the link layer one cycle
before and one cycle after ``rst_n`` and checks both orders.

A core reset with lines in flight is fatal to coherence for the host. Before
``rst_n``, software sets CONTROL.DRAIN and waits for STATUS.IDLE. The same
CONTROL write also writes CONTROL.COPY_OFF, so it must carry the COPY_OFF
value that software wants, for example the value read from CONTROL first.
The core reset clears both fields, and software that runs the bridge with
COPY_OFF set writes it again after the release. The APB reset alone leaves
CONTROL as it was.

5. Port Timing
==============

The views and the sign-off timing assume the port conditions below, from
the constraints and the sign-off configuration. The external delays count
from the mean clock arrival at the block's registers (section 4.1), and
every minimum delay is 0.

=====================================  ======  ==================  ==============
Ports                                  Clock   func and bist       shift
=====================================  ======  ==================  ==============
``axi_*``                              clk     375 ps              5 ns
``h2d_*``, ``d2h_*``                   clk     540 ps              5 ns
``apb_*``                              pclk    5 ns                5 ns on clk
``test_mbist_start``, ``_done``,       clk     375 ps              5 ns
``_fail``
``test_scan_in``, ``test_scan_out``    clk     375 ps              5 ns
=====================================  ======  ==================  ==============

Every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_R``, and
every output drives 4 fF, about three buffer inputs and 10 um of wire.
``rst_n`` and ``presetn`` must reach the asynchronous pins of their first
flip-flops within one core cycle (833 ps): five for ``rst_n`` (its
synchronizer and the three copies of its output) and two for ``presetn``.
In run R21 the recovery slack at SS is 434.3 ps for ``rst_n`` and
821.3 ps for ``presetn`` (``make integration_timing``). Removal is not
timed, because the reset inputs have no hold check. The arcs through the
reset copies' asynchronous clear to the ready and valid port gates are
not timed by the sign-off command's settings either.
``test_mode``, ``test_scan_en`` and ``test_mbist_en`` are static within a
mode and are not timed.

The Liberty views are written from the functional constraints without the
driving cell, which a timing model would count into every arc. The tile's
timing therefore adds its own driver and load.

6. Hold Margin
==============

The block meets hold with a minimum input and output delay of 0 at its mean
clock arrival. The table gives the worst hold slack of run R21 in the
sign-off command's timing, by kind of path, as ``make integration_timing``
prints it. Register to register, register to output port and register-file
input are those of func.

==============================  ==========  ==========  ==========
Path (R21)                      SS          TT          FF
==============================  ==========  ==========  ==========
input port to register, func    +21.8 ps    +12.2 ps    +4.3 ps
input port to register, shift   +20.1 ps    +13.0 ps    +4.3 ps
register to register            +21.7 ps    +16.3 ps    +8.3 ps
register to output port         +87.1 ps    +59.4 ps    +41.6 ps
register-file input             +87.7 ps    +43.2 ps    +13.9 ps
==============================  ==========  ==========  ==========

A flat or hierarchical timing of the tile should therefore expect about
4 ps of hold margin at the block's inputs at FF. An input that changes
earlier than the block's mean clock arrival fails hold inside the block, so
hold at the block's inputs must be met by delay on the tile's side. Paths
through a register file are estimates, since its view is typical only and
takes a 10% derate. A flat timing of the tile with both copies has not been run.

7. Test
=======

7.1 Scan
--------

Scan shift runs on ``clk`` at 10 ns with ``test_mode`` and ``test_scan_en``
at 1. ``test_mode`` moves the APB flops onto ``clk`` through the test clock
mux. Chain i runs from ``test_scan_in[i]`` to ``test_scan_out[i]``, begins
and ends near the west edge, and shifts on the rising edge.

===========================  ==========================================  =====
Item                         Value                                       Run
===========================  ==========================================  =====
Chains                       12                                          R21
Length                       1,677 flip-flops in chains 0 to 9, 1,676    R21
                             in chains 10 and 11
Inversion                    chains 0 to 9 invert, chains 10 and 11 do   R21
                             not
Lockup latch                 one, before the 63 APB flops at the tail    R21
                             of chain 7 (``scan_lockup_7``)
===========================  ==========================================  =====

``make scan_sim`` shifts through every chain of the final netlist and prints
each chain's length and whether it inverts the data, as it did for the
table in run R21. Each scan flip-flop
passes its output on from QN, so a chain with an odd number of flip-flops
inverts. Only shift is a timed test mode of the constraints.

CONTROL.COPY_OFF is held in a synthesized scan flip-flop on chain 6, so
scan sets and observes it as it does the other control registers (run
R21).

7.2 Memory BIST
---------------

The tile's test controller drives ``test_mbist_en`` and
``test_mbist_start`` and reads ``test_mbist_done`` and
``test_mbist_fail``. ``test_mbist_en`` must be 0 in functional operation.
The sequence and the result bits are given in the Ishigaki-CAB Memory BIST
Programming Note. A run takes 3,597 cycles (``bist`` run of the testbench).

8. Views
========

``make views`` writes the hand-off views of the final layout into
``build/views``. The files are listed below.

====================================  ==============================================
File                                  Content
====================================  ==============================================
``ishigaki_cab.gds``                  layout, merged with the kit's cell layouts
``ishigaki_cab.lef``                  abstract: pins, M7 supply straps, M1 to M7
                                      obstructed over the outline
``ishigaki_cab.v``                    final netlist, with the scan chains
``ishigaki_cab_SS.lib``, ``_TT``,     timing model of each corner, from the
``_FF``                               functional constraints without the driving
                                      cell, each written in a session of its own
``ishigaki_cab_SS.spef``, ``_TT``,    extracted parasitics of each corner
``_FF``
``sdc/ishigaki_cab_func.sdc``,        effective constraints of each mode, with the
``_bist``, ``_shift``                 port budgets resolved against the layout's
                                      clock tree
``ishigaki_cab_pins.csv``             pin order, one row a pin
``bist.rst``                          the Memory BIST Programming Note
====================================  ==============================================

The pin order document, Ishigaki-CAB: Pin Order, is written by
``make pins_doc`` from the same final DEF, and ``make check_pins`` fails when
it no longer matches the layout.

9. Derivative ``ishigaki_cab_e112``
===================================

9.1 Block
---------

The derivative ``ishigaki_cab_e112`` has 112 tracker entries and returns
one line a cycle against a host at the 96-cycle bound. Its ports, pin
edges, pin order by interface, clocks, resets, modes, port budgets, BIST
and scan chains are those of ``ishigaki_cab``, and sections 2 to 8 apply
to it except for the figures below. Its outline is 292.194 x 146.070 um,
so its pin positions follow the longer edges and differ from those of
``ishigaki_cab``. Its CQIDs run from 0 to 111. Its pin positions are in
Ishigaki-CAB: Pin Order of ishigaki_cab_e112, which ``make e112_pins_doc``
writes from the final DEF; ``make e112_check_pins`` fails when it no
longer matches the layout. Its views are written by ``make e112_views``
from its final layout, that of run R23 (final DEF
``da3752b8ef4dac9b1523c526a039f4dc``).

The ID register reads 0x1CAB0140, which gives its 112 entries (48 +
0x40), where ``ishigaki_cab`` reads 0x1CAB0100 (Interface Specification,
section 6). Software on the tile tells the two blocks apart by it.

9.2 Clocks
----------

The table gives the clock arrival from the ``clk`` pin to the registers of
the derivative at each corner, taken as in section 4.1 over its 27,173
registers on ``clk`` in func and its 58 register-file clock pins (``make
e112_integration_timing`` on run R23), and the sign-off command's port
skew, the spread of the port registers' arrival about their mean, against
its bar of 41.65 ps (run R23).

======  =================  ==================  ===================  ===============
Corner  Mean arrival (ps)  Registers (ps)      Register files (ps)  Port skew (ps)
======  =================  ==================  ===================  ===============
SS      356.3              334.6 to 404.4      336.9 to 387.0       13.3
TT      264.8              245.1 to 294.8      249.4 to 286.7       11.4
FF      213.5              192.8 to 235.3      200.0 to 230.7       10.8
======  =================  ==================  ===================  ===============

The derivative's mean arrival at SS is 26.7 ps later than that of
``ishigaki_cab`` (329.6 ps in run R21). Its die is 12% wider and taller,
and its leaves are split at 32 pins.

9.3 Port timing and hold margin
-------------------------------

The port budgets, drivers and loads are those of section 5. The table
gives the worst hold slack by kind of path in func, as section 6 gives it
for ``ishigaki_cab`` (run R23, ``make e112_integration_timing``).

==============================  ==========  ==========  ==========
Path                            SS          TT          FF
==============================  ==========  ==========  ==========
input port to register          +20.6 ps    +13.6 ps    +4.6 ps
register to register            +20.8 ps    +14.7 ps    +6.7 ps
register to output port         +85.9 ps    +59.8 ps    +44.0 ps
register-file input             +86.9 ps    +42.6 ps    +14.5 ps
==============================  ==========  ==========  ==========

A timing of the tile should expect about 5 ps of hold margin at the
derivative's inputs at FF, about as at ``ishigaki_cab`` (+4.3 ps, run
R21). The worst input at FF is a register of the AXI W port
(``axi_wdata``), and at SS and TT the worst hold path is an H2D Req input
into a snoop search copy (``h2d_req_addr``). Setup at SS is +16.8 ps in
func and bist. The reset recovery at SS is +409.5 ps for ``rst_n`` and
+809.1 ps for ``presetn``.

9.4 Power and drop
------------------

The sign-off command's power of the derivative uses the activity of its own
``workload`` run in its power window, from 4,504 to 6,170 ns, at 997 lines
per 1,000 cycles, in func at the typical corner (run R23). The register
files' power comes from their view and the specification's 1.5 mW per
macro, so every figure is an estimate.

=======================  ==========
Component                Power (mW)
=======================  ==========
Total                    160.8
Macros (29)              111.5
Flip-flops               24.7
Clock network            12.5
Logic                    12.2
Leakage, in the rows     3.9
above
=======================  ==========

At 0.70 V the total draws about 230 mA on each rail of one copy. The static
drop of the block's share of 1.5% per rail (section 3.2) is below.

=======  ====================  ======  =======
Rail     Block drop            Limit   Run
=======  ====================  ======  =======
VDD      0.62% (4.32 mV)       1.5%    R23
VSS      0.80% (5.63 mV)       1.5%    R23
=======  ====================  ======  =======

9.5 Credit loops
----------------

At one line a cycle the link layer's credit turnaround binds. Each H2D
channel has 8 buffers, and the block returns a credit on each H2D channel
3 cycles after the message reaches its pins, with cycles counted as in the
Interface Specification, section 2.5, and later only while earlier credits
are still being returned, as its section 9 states. The link layer must
therefore send the next message on a returned credit within 5 cycles of
seeing the return, so that the loop closes in 8 cycles. With a turnaround
of 6 cycles the testbench's workload falls to 889 lines per 1,000 cycles
when every request is a read. The table gives the loop of each channel at
one line a cycle, once no earlier credit is waiting to be returned.

========  ========================  =========================  =======  ============
Channel   Block's part              Link layer's limit         Credits  Run
========  ========================  =========================  =======  ============
H2D Rsp   3 cycles, pin to return   5 cycles, return to next   8        ``workload``
                                    message
H2D Data  3 cycles, pin to return   5 cycles                   8        ``workload``
H2D Req   3 cycles, pin to return   5 cycles                   8        ``workload``
          with the snoop queue
          empty
D2H Data  7 cycles, return to next  credits granted less 7     8        ``workload``
          message                   cycles (1 at 8 credits)
D2H Req   4 cycles, return to next  credits granted less 4     32       ``snoop``,
          request                   cycles (28 at 32 credits)           traced
========  ========================  =========================  =======  ============

The ``workload`` run times the first four rows in the bench of each block,
and they are the same at 48 and 112 entries. Its third phase holds every
loop at one message a cycle: full-line writes whose pulls come 16 cycles
after the request, 8 D2H Data credits each returned one cycle after its
message, and a snoop a cycle to lines that the block does not hold. Both
benches measure 1,000 D2H Data messages and 1,000 snoops per 1,000 cycles
there.

The H2D Req credit returns when its snoop leaves the snoop queue, so the 3
cycles hold while that queue is empty. A snoop that waits in the queue, for
a D2H Rsp credit or for the data of a GO-M line, keeps its credit until it
leaves. The block's part on D2H Data runs from a credit return on the pins
to the message that spends it, while pull or forward data waits in the
block, and every run of the bench fails when such a return is spent more
than 7 cycles later. The D2H Req figure is read from a trace of the
``snoop`` run. Outside that phase the bench's host grants 32 credits on
each D2H channel, so neither D2H loop binds there. The link layer grants at
most 255 credits on each D2H channel, the count that the block holds.

10. Estimates and Open Items
============================

The register file has a typical-only view. Every timing figure of a path
through a macro, the power, the static drop and the macro arcs of the
Liberty views rest on it and are estimates.

The following were not run or have no verdict:

* No flat or hierarchical timing of the tile with the block's views or
  netlist, and no check of the two copies placed together, mirrored or
  abutted.
