===============================================
Ishigaki-CAB Coherent Bridge: Design Review
===============================================

1. Findings
===========

The architecture plan was reviewed before design work by readers who had no
part in it and who worked concrete cases through it. Each finding below is a
failing case with its severity, the fix that the specification now holds
(or the reason for none), and the testbench run, model or layout run that
covers it. Testbench runs are named by their ``+test`` argument.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two same-line writes in consecutive cycles: the second searches before
       the first is allocated and takes a second entry.
     - high
     - The search also compares against the line in the allocate stage.
     - pipeline model; ``collide``
   * - 2
     - An entry retires on a snoop forward while its DirtyEvict is
       outstanding, and the GO_WritePull then names a reused CQID.
     - high
     - The entry stays until the GO_WritePull, answered with Bogus data; an
       unsent DirtyEvict is cancelled.
     - message model; ``snoop``
   * - 3
     - A reissued RdOwn takes the late data of the first RdOwn.
     - high
     - The entry discards the owed data, and only then reissues under the
       same CQID; each merge counts once toward B.
     - message model; ``reissue``
   * - 4
     - One descriptor read port serves both H2D channels, which have no
       ready.
     - high
     - Two descriptor copies, one read by H2D Data and one by H2D Rsp.
     - ``workload`` (coincident data and pulls)
   * - 5
     - Order-queue links need two writes per append, so one ID runs at half
       rate.
     - high
     - Links, heads, tails and head words in flip-flops.
     - ``order``
   * - 6
     - Partial writes cannot run at one line a cycle.
     - high
     - Throughput is derived per request type; partial writes are measured
       against 1/(1+p) and E/(108+100p).
     - ``workload``; ``partial``
   * - 7
     - The tracker does not fit in the south spine.
     - high
     - The tracker takes the south centre, about 115 by 65 um, with the
       south macros in two groups beside it.
     - placed floorplan run record
   * - 8
     - A core reset alone breaks the CXL.cache credits.
     - high
     - ``rst_n`` also resets the link layer's credit state; credits are
       initialized again; DRAIN and IDLE allow a clean reset.
     - ``reset_core``
   * - 9
     - Ports accept at the first edge of reset.
     - medium
     - Every ready, valid and credit-return output is gated by the
       asynchronously asserted reset.
     - ``reset_core``; ``reset_apb``
   * - 10
     - A merge-buffer copy can read a reused slot.
     - medium
     - The write keeps its entry and slot until every pending copy has read
       them.
     - ``collide``
   * - 11
     - Clock-gated port registers miss the port skew bar.
     - medium
     - Port registers are enabled flops, not clock-gated.
     - sign-off clocks check
   * - 12
     - The 3% IR-drop limit is counted twice.
     - medium
     - 1.5% for the block, 1.5% for the tile's grid.
     - sign-off ir check
   * - 13
     - Any same-line match stalls every request.
     - medium
     - No change: the stall is simple and correct, and collisions are rare
       in streaming traffic. The cost is stated in the interface
       specification.
     - ``collide`` (same-line stream rate)

2. Second Review
================

A second reading of the plan and the requirements found the cases below.
Each rule was written into the specification before the RTL, so the design
was built with it. The directed test named in the last column shows each
case on the design.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A SnpCur that hits a modified line cancels the DirtyEvict, so the
       write is lost although B said OKAY.
     - high
     - The cancel and Bogus rules apply only after RspIFwdM. After RspVFwdV
       the line stays modified and is written back with valid data.
     - message model; ``snoop``
   * - 15
     - A read is served from the merge buffer after a snoop has taken the
       line, and returns data older than a host store.
     - high
     - A copy is made only while no SnpInv or SnpData has taken the line;
       otherwise the read waits for the entry to retire and sends RdCurr.
     - message model; ``snoop``
   * - 16
     - Reads and writes share one stalling request path, so a master that
       holds RREADY low until its writes are accepted deadlocks the bridge.
     - high
     - Every resource but the tracker entry is reserved at acceptance, and a
       write line enters arbitration only with its W beat present.
     - ``order``
   * - 17
     - A line granted GO-M is dropped when a snoop arrives before the merge.
     - high
     - The granted state is recorded; after GO-M the snoop waits for the
       data and is then answered as for a modified line.
     - message model; ``snoop``; ``partial``
   * - 18
     - Credits are lost when the two sides leave reset in different cycles.
     - high
     - Each side counts credits from its first cycle out of reset and starts
       returning them 16 cycles later.
     - ``reset_core`` (both release orders)
   * - 19
     - Poisoned host data is written back as good data after a partial
       write.
     - high
     - A poison bit per entry marks every write-back and forward of the line,
       and a copy from it returns SLVERR.
     - ``partial``; ``errors``

3. Architecture Changes
=======================

Changes made after the reviews are listed with the case that they create.

.. list-table:: Changes after the reviews
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Case
     - Severity
     - Decision
     - Covered by
   * - 20
     - R and B return in acceptance order across IDs instead of from per-ID
       lists. A younger ID waits behind an older slow line, and write
       bursts whose lines are reissued hold their order words longer.
     - medium
     - Kept. AXI order per ID holds, ROB slots are reclaimed in ring order
       either way, and the per-ID lists cost about 48,000 cells and missed
       the clock by 335 ps. Throughput is measured against a host that
       answers at its 96-cycle bound.
     - ``order``; ``workload``
   * - 25
     - At 112 tracker entries the block had 107,460 synthesized and 119,765
       placed cells (run R06), half again the planned 80,000 placed cells.
     - medium
     - E is cut to 48, the least that the requirements allow and the
       nearest to the plan (74,355 synthesized cells at 48 and 78,298 at 56,
       run R07). Throughput falls to about 444 lines per 1,000 cycles against
       a host at its 96-cycle bound, and the outline is frozen again.
     - ``workload``; run R07
   * - 37
     - Every register-file port is clocked at every edge: all 58 macro
       clock pins toggle each cycle, and the timing view charges each
       rclk and wclk edge whether or not the port reads or writes. On the
       power workload the block draws 271.9 mW, of which the 29 register
       files take 235.0 mW (191.5 mW from their view and 1.5 mW each
       added), and about 185 mW of it goes into edges on which a register
       file does nothing: the enables are high on about 17% of cycles on
       each ROB bank, 34% on the merge buffers and the mask's write port,
       34 to 68% on the descriptor copies, about 4% on the order queues
       and never on the mask's read port. The static drop on VSS, 1.49%
       against the block's 1.5% share, lies at the macro clock buffers in
       the short rows beside the macros (run R08).
     - medium
     - Each port's clock is gated by its own strobe through the
       ``cab_clock_gate`` wrapper, in function and in BIST (58 gates), with
       the test enable tied low (the Design Plan, section 8.3). The strobe
       that the port samples is the gate's enable, so the gating costs no
       cycle, and an assertion at every register file checks that no strobe
       reaches a port whose clock is gated off. The gates stand in the full
       row above each macro. The RTL change is made after the freeze on this
       report, on the same outline.
     - every bench run, with assertions; runs R09 to R11
   * - 38
     - The two assertions of row 37 check at each edge that a port's strobe
       implies its gate's enable. The enable is the strobe itself, so they
       hold by construction and cannot fail. A gate whose enable pin is
       held low or high, or a port clock that rises without a strobe, goes
       unseen by them.
     - medium
     - Each register file counts the rising edges of its two port clocks in
       simulation and compares the count of each cycle with the strobe
       taken as the edge arrived. A strobe must meet exactly one edge
       (``read_strobe_meets_edge``, ``write_strobe_meets_edge``), and no
       edge may come without a strobe (``read_edge_only_on_strobe``,
       ``write_edge_only_on_strobe``). A cycle whose edge comes in reset is
       not judged. Synthesis does not read the checks, so the netlist is
       unchanged.
     - ``make clock_gate_check`` (the gate enable of one register file held
       low and high on each port in a ``workload`` run, each assertion
       firing alone, and none without a fault); every bench run, with the
       assertions
   * - 39
     - The integration notes of release 1.1 gave the hold slack by kind of
       path and the reset recovery slack of run R08, and no clock arrival
       range of the release's own layout. A tile that balanced its hold
       to them would use figures of another layout.
     - medium
     - ``make integration_timing`` reads a finished sign-off run's netlist,
       libraries, SPEF and effective constraints, one corner and mode per
       session, on the timer that the sign-off command uses, and prints
       the worst hold by kind of path, the recovery of ``rst_n`` and
       ``presetn`` and the clock arrival range. The notes give the release
       run's figures.
     - run R13; on run R11 it gave the sign-off command's hold, recovery
       and mean arrival to 0.1 ps
   * - 40
     - The hand-off views of release 1.1 were written in two builds of one
       commit and never compared, so a view that changes from build to
       build would reach the tile unnoticed.
     - low
     - ``scripts/compare_views.sh`` compares two builds of the views file
       by file and, for the GDS, record by record (``scripts/gds_diff.py``).
       Two builds of the release commit give identical views but for the
       GDS, whose library and structure headers carry the time of writing.
     - run R13
   * - 41
     - Release 1.2.1 puts COPY_OFF in byte 0 of CONTROL beside DRAIN. The
       sequences of release 1.2 write CONTROL with 0x1 before a core reset
       or a BIST run and with 0x0 after, so software that follows them
       clears COPY_OFF on the way.
     - medium
     - The specification (section 6), the BIST Programming Note (section
       3.1) and the integration notes (section 4.2) say that a CONTROL
       write carries both fields and must give COPY_OFF the value wanted,
       and that the core reset clears it.
     - ``copy_off`` (DRAIN, BIST and core reset with COPY_OFF set)
   * - 42
     - The ID register still reads 0x1CAB0100 in release 1.2.1, so software
       cannot tell it from release 1.2 by ID.
     - low
     - No change: the release changes only what COPY_OFF needs. Software
       that needs the field writes it and reads CONTROL back; release 1.2
       reads bit 1 as 0.
     - ``apb`` (CONTROL read-back after a write of all ones is 0x3)
   * - 43
     - The protocol's pipeline model has no COPY_OFF, so a read that waits
       in R5 while the field changes is not model-checked.
     - low
     - No change to the model. With the field set, R5 decides as it does
       with the copy queue full, which the model checks: the read stalls,
       and either sends RdCurr once the entry retires or is copied once the
       bar lifts. The ECO ORs the field into the same term of the netlist
       as the full queue. The changes of the field are covered by
       testbench runs.
     - ``copy_off``; pipeline model (copy queue full)
   * - 44
     - Review of release 1.2, clock-pin slew: at TT it rose from 28.7 ps in
       release 1.1 to 51.3 ps, where one BUFx16f drives the 64 read-data
       registers of ROB lane 5 bank 0 that release 1.1 split over four leaf
       buffers. A fix changes the base layers.
     - medium
     - Open for the next base-layer release. The ECO adds one sink to the
       register file's leaf ``clknet_leaf_58_clk_tap``: 26 sinks against
       25, skew over them 1.1 ps at SS against 1.2 ps, largest clock-pin
       slew on it 24.6 ps at TT against 23.4 ps, so the worst pin of the
       block stays the one of ROB lane 5.
     - runs R13 and R14 (``make eco_timing``); sign-off clocks check
   * - 45
     - Review of release 1.2, two timers: the route check reads the worst
       setup at SS in func as +5.4 ps against the sign-off command's
       +9.9 ps (run R13), both on CXL inputs into ``snoop_search_line``.
     - low
     - Explained, no change. The place-and-route tool's timer adds 3.4 to
       3.8 ps to each OA332x1 whose A2 and A3 carry one net, for the two
       inputs switching together, where the sign-off command's timer takes
       the Liberty arc alone. With that term off and the same SPEF the two
       agree to 0.1 ps. The route check's own extraction costs a further
       0.5 to 0.8 ps, and its choice of reference register, from three
       corners loaded, moves the port budget by about 1 ps. A circuit
       simulation of the cell at SS gave 2.3 ps for the joint switching, so
       on these paths the sign-off figure is about 2 ps optimistic and the
       route check about 1.5 ps pessimistic (an estimate from one stimulus).
       The ECO's new paths are judged on the sign-off command's timer.
     - run R13, re-timed with the term off and with each SPEF (run R14)
   * - 46
     - Review of release 1.2, GDS not repeatable: two builds of release 1.2
       differ in 282 time-stamp records of the GDS (BGNLIB and 281 BGNSTR).
     - low
     - Fixed for release 1.2.1. ``scripts/gds_stamps.py`` sets every time
       stamp of the final GDS to 1 January 1970, 00:00:00, so two builds of
       one commit are equal byte for byte. The base layout of release 1.2
       is rebuilt by its own commit and keeps its stamps; it is compared
       layer by layer, where stamps do not count.
     - run R15 (two builds compared)

4. Protocol Model Findings
==========================

The message and pipeline models of the protocol found the cases below in
the plan's rules. Each fix is in the specification and the RTL, and each
counterexample is a directed case of the testbench.

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A SnpInv ordered behind a GO_WritePull is answered RspIFwdM, and the
       pull data that the host has already ordered goes out Bogus.
     - high
     - From the GO_WritePull on, a snoop answers RspIHitI and the pull data
       is valid.
     - message model; ``snoop`` (model case 1)
   * - 22
     - An entry kept alive only by a pending copy serves a new read stale
       data after another agent has written the line.
     - high
     - A copy is made only while the write's GO_WritePull has not arrived.
     - message model; ``collide`` (model case 2)
   * - 23
     - A read entering R5 in the cycle that the earlier entry of its line
       retires waits for ever, and a snoop held in S3 can decide on a reused
       entry.
     - high
     - A retirement also clears its bit in the search result registered in
       the same cycle.
     - pipeline model; ``collide``, ``snoop`` (model cases 3 and 4)
   * - 24
     - RdOwn data sent ahead of its GO, with a snoop between them, lets the
       block merge over another agent's write.
     - high
     - Host rule: such data is sent only with no snoop to the line
       unanswered, and no snoop to the line comes between it and the GO.
     - message model; ``reissue`` (model case 5)

5. Re-sized Plan Review
=======================

The plan, the floorplan document, the constraints and the locked limits were
read again after the tracker was cut to 48 entries, and their figures were
checked against the layout of run R07 (die 261.360 x 130.680 um). Pin,
macro and cell positions were taken from R07's placed and routed DEF files.
Slack, clock-pin slew and clock arrival come from a timing session of R07's
routed DEF and its extracted parasitics, with R07's written constraints, at
the SS, TT and FF corners of the kit. The testbench was not run for this
review, and the sign-off command was not run on R07.

.. list-table:: Findings of the re-sized plan review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing or risky case
     - Severity
     - Fix or decision
     - Covered by
   * - 26
     - The outline was recomputed: 20,614.8 um2 of cells, scan increase
       and macros at 62% need 33,249.7 um2, which rounds to 476 rows and
       4,800 sites (33,312.4 um2, 61.9%). The utilization then rises to
       64.1% at placement (82,094 cells and 5,769 taps), 65.7% after the
       clock tree and 66.3% when routed (88,498 cells). The routed figure
       lies 0.3 points outside the floorplan targets' window of 62 +/- 4.
     - low
     - None needed. The targets read the placed database, which has 1.9
       points left, and 82,094 placed cells agree with the plan's estimate
       of about 83,000.
     - floorplan targets (``make targets``) on each placed layout
   * - 27
     - The north edge holds 1,282 pins (eight lanes of 136 at 0.192 um and
       194 control pins at 0.096 um over 18.5 um of the 26.8 um spine), the
       south edge 1,218 and the west edge 122 at 0.096 um. Eight pairs of
       control pins on each of the north and south edges stand one track
       (0.048 um) apart, against the pin placement's own rule of two
       tracks (``axi_awaddr[8]`` and ``[9]`` at 130.188 and 130.236 um,
       ``h2d_req_addr[9]`` and ``[10]`` at 131.724 and 131.772 um). The
       first position of the spread falls half a track off the grid
       (121.236 um), and each pin is rounded to a track alone.
     - low
     - Fixed. The first pin of a spread is put on a track once and the
       rest step in whole pitches. Detailed routing of R07 had left no
       violation at these pins.
     - ``doc/pins.rst``, generated from the final layout (the floorplan
       targets check edges and lanes, not pitch)
   * - 28
     - The channels are 10.104 um wide (10.056 um at the spine). Each
       wrapper strip of 3.969 x 33.6 um holds 94 to 122 cells (34.2 to
       35.9 um2, 93 flip-flops), 26% to 27% of its area, and the mask's
       whole channel is at 11.5%. Routing is the tighter resource: the
       fullest area of global routing lies in lane 1's ROB channel at
       (44.5, 91.2) um, at 99% of what detailed routing can fill.
     - low
     - None needed for the cells. Note that repair buffers placed in a
       north channel land in the block's tightest routing.
     - router DRC count of each layout run (R07: 0)
   * - 29
     - The bands are 12.05 um (north), 35.23 um (middle) and 14.04 um
       (south), with cells on 68.3%, 68.0% and 73.4% of their free rows.
       The tracker area is 95.7 x 72.8 um and holds 4,642 um2 of cells at
       placement (66.6%), with 78% of the tracker's flip-flop area inside.
       The W port register (1,152 flip-flops) stands in the middle band
       (median height 58.9 um), not in the north band, because it drives
       the merge-buffer macros directly. Its wires from the ``axi_wdata``
       pins run up to 139.5 um.
     - low
     - None needed. The AXI inputs keep +109.4 ps at SS with these wires.
       The floorplan document should say that the W port register follows
       its merge-buffer loads.
     - floorplan targets (tracker item); sign-off slack check
   * - 30
     - The CXL.cache inputs have the least slack of any port at SS:
       +15.3 ps on ``h2d_data_data[394]`` into its D0 register and
       +15.7 ps on the ``h2d_req_addr`` inputs into the search-line copies.
       The outputs keep +65.0 ps (CXL.cache) and +115.2 ps (AXI). Wire is
       not the limit. The 0 ps minimum input delay needs every
       ``h2d_data_data`` input to carry two to five hold buffers (1,796 of
       the block's 4,874), 142.6 ps at SS on the worst path, while its hold
       slack at FF is +23.9 ps. The 5% derates on about 320 ps of clock
       latency also cost about 32 ps on every port path, because a port
       path gets no reconvergence credit.
     - medium
     - Keep the slack positive in the sign-off command's own extraction.
       If it falls below zero, bound the hold repair at these inputs by the
       setup margin before anything else, and do not lengthen the clock
       latency.
     - sign-off slack check at SS and FF
   * - 31
     - The trunk is four BUFx12f over 128.6 um, reaching the tap at
       110.7 ps at SS. The tree's latency is 320.8 to 357.4 ps, and the
       port registers lie within -9.9 to +7.0 ps of the mean arrival at SS.
     - low
     - None needed. The bar is 30 ps.
     - sign-off clocks check
   * - 32
     - Every macro clock pin reads 84.3 to 86.6 ps at SS, driven by one
       BUFx6f per macro into its two 25 fF pins. With the typical
       libraries that the views use, the worst reads 59.3 ps at TT, as in
       R06 (59.6 ps), against the sign-off bar of 60 ps.
     - medium
     - Fixed. Each macro is driven by a BUFx12f: 37.7 ps at TT and
       51.4 ps at SS on the same net (the Floorplan and Power Grid
       document, section 6).
     - sign-off clocks check at TT; route check clock-pin slew at each
       corner
   * - 33
     - One leaf net of the tree (``clknet_leaf_2_clk_tap``, a BUFx16f at
       (42.4, 13.2) um) feeds the read-gate clock gates of merge lanes 0 to
       2 and the mask, three tree buffers and four macro clock buffers, over
       104 um of half-perimeter. Ten of its pins read 61.4 to 72.3 ps at TT
       and 62.3 to 73.7 ps at SS, because the wire dominates. The macros
       were hung on the nets of their read gates after the tree was built.
       The route check reads only register clock pins, so it does not see
       these pins.
     - medium
     - Fixed. A group of macro buffers that leaves its leaf net over
       60 um gets a BUFx16f of its own at its centre. After the fix the
       worst register clock pin reads 37.4 ps at TT and the worst clock
       gate 46.8 ps. Inside the tree, the inputs of the buffers at the
       root of two gated branches read 65.9 ps and the test clock mux's
       clk input 59.6 ps; these are no register's clock pin.
     - sign-off clocks check at TT; route check clock-pin slew at each
       corner
   * - 34
     - The plan takes 108 cycles of entry life for every request, which
       gives 444 lines per 1,000 cycles against a goal of 435. A full-line
       write lives about three cycles longer than a read. Its entry waits
       for P0 to P2, the D2H Data pick and five cycles to the pins after
       its GO_WritePull, where a read retires at D4. With about 111 cycles
       for writes, the workload's even mix gives about 438, which is 0.8%
       above the goal before any arbitration loss.
     - medium
     - Measured: 437 lines per 1,000 cycles at the bound (436 to 441
       over seeds 1 to 10), with writes living 111 cycles; the plan now
       says so. The goal is met with 0.5% to spare, so a change that adds
       a cycle of entry life misses it.
     - ``workload`` (``FIGURE lines_per_kcycle``)
   * - 35
     - The plan's partial-write bound 48/(108+100p) binds before 1/(1+p)
       for every p, since 48(1+p) < 108+100p. The ``partial`` run on the
       48-entry RTL still computes 128/(108+100p), with the host answering
       in 20 to 92 cycles. It printed 430 lines per 1,000 cycles at
       p = 0.49 against bounds of 671 and 815, and failed its floor of
       three quarters of the bound. Row 6 of this table also names the
       128-entry bound.
     - medium
     - Fixed in the testbench. The bound is derived from ENTRIES and
       measured with the host at its bound: 292 against 306 at p = 0.49,
       with a floor of 90% of the bound.
     - ``partial``
   * - 36
     - With 48 entries, at most about 55 merge-buffer slots are in use
       (48 entries, six places from R2 to R5 and slots on their way back
       to the free list), so more than 70 of the 128 slots are never used
       and a write line never waits for a free slot. Only
       CQIDs 0 to 47 of the 128 descriptor words are used. The ROB's 256
       slots and the 128 order-queue words are reserved per burst at
       acceptance and are not tied to E. The 7-bit CQID holds any E up to
       128, and no rule of the plan needs E above a given value. The
       CQID case of the testbench fills ENTRIES/16 bursts of 16 lines, so
       it needs E to be a multiple of 16. The plan's figure of about 670
       lines for 128 write words at 200-cycle completions is 640, and the
       entries bind first at 240.
     - low
     - None needed. The 29 macros of 128 words are set by the
       requirements. A coverage point on the wait for a free merge-buffer
       slot cannot be reached at E = 48, and should be listed with this
       reason if coverage reports it.
     - coverage check; CQID case of the testbench

5. Derivative Review
====================

The plan of the full-rate derivative ``ishigaki_cab_e112`` (the
Ishigaki-CAB Design Plan, section 11) was reviewed by reading, against the
budgets and in ordinary operation, before its layout. A faster grade of
``ishigaki_cab`` was set aside first, because at a fixed host latency in
nanoseconds a faster clock raises the rate by about 1%, and its snoop input
path would miss a 750 ps period. The findings on the derivative, and the
clock-pin finding of release 1.2 that it must not repeat, are below.

.. list-table:: Findings of the derivative review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - 128 entries need about 115,000 synthesized cells, above the about
       110,000 that one sign-off level of this kit holds on this machine.
       At 107,460 cells (112 entries, runs R04 to R06) the whole sign-off
       run's timing audit traced about 35 ports a minute and did not end.
     - high
     - The derivative has 112 entries in one level. Trial synthesis gives
       106,722 cells in the sign-off command's count (106,751 in
       synthesis's own), 507 an entry over the 74,305 of 48 entries,
       against an estimate of 107,000. Placement gives 122,682
       cells with the spares (run R16) against about 121,000, and the
       final layout 130,959 (run R17). The whole sign-off run, started
       alone at four jobs, took 5 h 35 min and ended ``SIGNOFF OPEN``
       with only the pending setup miss (run R18). Its timing audit
       traced 25 to 45 ports a minute and ran func and bist together and
       shift after them, so the audit took about 5 h of it.
     - trial synthesis; runs R16, R17 and R18
   * - 48
     - The bench took E from the package (48) and instantiated only
       ``ishigaki_cab``, so no run tested the derivative. Neither workload
       floor stopped at one line a cycle: at E = 112 the spread phase asked
       for about 1,480 lines per 1,000 cycles. The at-bound ceiling of
       exactly 1,000 failed when B completed a 16-line burst at the
       window's end (1,002 in one simulator's draw). The host spent a
       returned H2D credit in the next cycle, so a slower link layer was
       never tried.
     - high
     - Each block has its own bench top that states E
       (``ishigaki_cab_tb`` at 48, ``ishigaki_cab_e112_tb`` at 112) and
       includes one bench body, and the host checks every CQID against E.
       Both floors stop at 980, and the at-bound ceiling is 1,004 from
       E = 96 up. At E = 48 the bounds and figures are unchanged (437,
       681, power window 4,582 to 6,248 ns, BIST 3,597); at E = 112 the
       workload gives 1,000 and 997.
     - ``workload``; coverage and mutants of both blocks
   * - 49
     - A structure chosen by ENTRIES inside a shared module moves the
       48-entry logic into a generate block and renames its registers,
       and release 1.2.1's equivalence proof pairs registers by name.
     - medium
     - The derivative's top (``rtl/e112``) instantiates ``ishigaki_cab``
       with 112 entries, and no shared RTL file changed: the 48-entry
       synthesized netlist has the same MD5 as release 1.2.1's. The
       release's patch is checked against its own commit.
     - CI: release 1.2.1's layout, its equivalence proof, its DEF and GDS
       checksums of run R15 (``make release_check``) and its patch check
   * - 50
     - The search copies are loaded straight from the ``h2d_req_addr``
       pins, each beside its group of entries, and a tracker 2.3 times
       the size moves them away from the pins. A stage on the path breaks
       the snoop limit with a wait.
     - high
     - The floorplan check holds the reach from each pin to its bit of
       every copy to that of run R06's 112-entry layout, rebuilt from its
       commit: 204.7 um (its worst copy, 204.8 um, rounded down). The
       derivative's placement reads 197.1 um (run R16), and a copy moved
       to 280, 90 um failed the check at 219.8 um. The class has +25.6 ps
       of setup at SS placed and +0.4 ps routed (run R17); the rebuilt
       R06 layout had +31.4 ps with 205.1 um. Run R22 placed a copy
       register 205.8 um from its pin, so the placement now pulls every
       copy register farther than 201 um from its pin toward it before
       legalizing; run R23 reads 202.3 um.
     - floorplan targets (``make e112_targets``); runs R16, R17 and
       R23
   * - 51
     - At one line a cycle with 8 buffers on each H2D channel, a credit
       loop through the block and the link layer of more than 8 cycles
       stalls H2D Data below 980 lines per 1,000 cycles.
     - low
     - The block returns an H2D Rsp or Data credit 3 cycles after the
       message, later only while earlier credits are still being returned
       (Interface Specification, section 9), so the link layer may take at
       most 5 cycles to send the next message on it (integration notes,
       section 9). The host spends
       each returned credit exactly 5 cycles after it, and the workload
       fails when a loop exceeds the buffers; with every request a read,
       a turnaround of 6 cycles gives 889 lines.
     - ``workload`` (1,000 lines at a turnaround of 5)
   * - 52
     - Release 1.2's worst clock pin is 51.3 ps at TT on ROB lane 5 bank
       0's leaf, one BUFx16f for 64 registers; release 1.1 had 28.7 ps.
       The derivative's first tree gave 22 such leaves and 67.3 ps on the
       wire estimate.
     - medium
     - Leaf buffers of more than 32 clock pins or a spread of more than
       40 um are split into copies at the same depth. The derivative's
       worst register clock pin reads 34.2 ps at TT and its worst clock
       pin 44.5 ps, a macro's read clock (run R17); the route check
       judges every clock pin at TT against 60 ps. The sign-off command's
       clock check reads 33.1 ps at a flip-flop, 0 of 27,221 pins over 60
       ps (run R18).
     - route check clock-pin slew; runs R17 and R18
   * - 53
     - The derivative needs the bench to run on its top with its own E,
       while the sign-off rules forbid overriding the design's parameters
       and reaching inside it.
     - medium
     - The bench body moved unchanged into ``tb/cab_tb_bench.svh``, and
       each top states E and instantiates its block. The host takes E as
       its own parameter, checks each CQID against it, spends H2D credits
       at a stated turnaround and times the block's credit return. The
       workload's floors and ceiling follow row 48, and a ``+reads`` option
       sets its read share (50% by default, the stimulus unchanged). The
       snoop run prints its answers by latency and holds every forward
       for a D2H Data credit once, the order run ends with two laps of
       each order queue, and the random run puts its second line group at
       the complement of the first's addresses, which catch three
       survivors of the derivative's mutant draw. ``model/`` is unchanged.
     - every bench run on both blocks; bench figures of row 48
   * - 54
     - The derivative's H2D Data port registers miss setup at SS by 3.2 ps
       and the snoop input class keeps 0.3 ps (run R18). Input paths get
       no reconvergence credit, so hold repair pads each H2D Data input
       with two to five RVT buffers, whose delay at SS is 1.9 times that
       at FF, and the worst path keeps 23.7 ps of hold at FF.
     - high
     - Hold repair pads with the LVT delay cells and buffers (ratio 1.70
       to 1.78), aims at 6 ps of hold on estimated wires and keeps 5 ps of
       setup, and the ECO stage sets the buffers of inputs under 8 ps of
       setup to SLVT where hold keeps its margin. No constraint changed.
       H2D Data reads +14.0 ps at SS, H2D Req +20.1 ps, and the whole
       design +14.0 ps, against +13.2 ps in the route check (run R19).
     - route check; sign-off command's slack (runs R19 and R20);
       ``make e112_input_classes``
   * - 55
     - The derivative carries 7,882 hold cells, 6% of its cells, at a
       margin of 10 ps, and 3,143 of them pad input ports.
     - medium
     - The changes of row 54 leave 5,745 (364.6 um2 against 660.2 um2):
       864 on H2D inputs, 462 on other inputs, 1,618 on scan links, 131
       at macro inputs and 2,670 on internal paths. Power on the
       derivative's window is 161.8 mW (162.0 before). The scan and
       internal cells pad skew between clock leaves, which is unchanged.
     - ``make e112_hold_cells`` (run R19)
   * - 56
     - The derivative's whole sign-off run takes 5 h 35 min at four jobs,
       with two jobs idle for three hours while the shift mode's audit
       waits for func and bist (run R18).
     - medium
     - ``make e112_signoff`` runs the command at eight jobs and samples
       the machine's memory each minute. At eight jobs the audit traces
       the three modes at once, and the whole command took 3 h 26 min
       with a peak of 32.7 GB in use, 7 minutes in (run R20). The audit
       is one job a mode, so more jobs would not shorten it.
     - run R20
   * - 57
     - The ID register reads 0x1CAB_0100 in both blocks, so software on
       the tile cannot tell the derivative from ``ishigaki_cab``.
     - medium
     - The top sets the value: [31:16] block 0x1CAB, [15:8] register map
       0x01, [7:0] the tracker entries above 48, with an elaboration check
       against the entry count. The derivative reads 0x1CAB_0140, and
       ``ishigaki_cab`` keeps 0x1CAB_0100 and its synthesized netlist's
       MD5. This is the derivative's one RTL change after its freeze.
     - ``apb`` on both blocks (ID read from each top's entry count)
   * - 58
     - The integration notes give credit loops of 8 cycles, but no bench
       run timed the block's share of the H2D Req or the D2H Data loop.
     - medium
     - A third ``workload`` phase holds every loop at one message a cycle.
       Both blocks measure H2D Req at 3 cycles from pin to return with the
       snoop queue empty, D2H Data at 7 cycles from return to message,
       loops of 8, and 1,000 snoops and messages per 1,000 cycles. A
       credit returned one cycle late failed both at a loop of 9 and 889
       per 1,000. A snoop that waits in the queue keeps its credit longer,
       and that case is not bounded.
     - ``workload`` on both blocks; every run for D2H Data
   * - 59
     - Under CONTROL.DRAIN or a BIST run's stop, the W port kept taking
       beats while AW was refused. A write offered with AW and W together
       left two beats in the W port with no AW to take them, so the front
       end never emptied: STATUS.IDLE stayed 0, a BIST start was ignored,
       and an accepted start never left its arm window.
     - high
     - The front end counts the W beats that accepted AW bursts still
       need, less the beats taken. Under the stop the W port takes only
       owed beats, and the AW port only the AW of beats taken ahead of it,
       so every burst and beat handed over completes. Both blocks are laid
       out again from the RTL (runs R21 and R22).
     - ``drain`` on both blocks (17 errors on the front end before the
       change)
   * - 60
     - The requirements scale one line a cycle by the entries over 96,
       which is 500 lines per 1,000 cycles at 48 entries, while the
       specification set 435 and named no mix.
     - medium
     - Not met, and stated as a miss. An entry lives about 108 cycles
       for a read and 111 for a full-line write, so ``ishigaki_cab``
       completes 432 lines per 1,000 cycles with full-line writes alone,
       444 with reads alone and 437 with half of each. The specification's
       435 names the half-and-half mix. The derivative meets one line a
       cycle in every mix (999 to 1,000).
     - ``workload`` on both blocks (last phase, by mix)
