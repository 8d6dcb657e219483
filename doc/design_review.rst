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
       against 1/(1+p) and 128/(108+100p).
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
       the clock by 335 ps. Throughput is measured with host latencies up to
       96 cycles.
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
