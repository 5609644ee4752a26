Design review
=============

Before design work the plan was reviewed by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. Findings R1 to R11 come from that review, and S1 to S4 from a
second review of the plan together with the interface specification. Q1 to Q9
cover the output queue, the merge and the lane reset: Q1 to Q3 are the faults
that tests found in the signed-off design, and Q4 to Q9 come from a review of
their repair, given the requirements, the plan, the interface specification
and the changed RTL. The plan
and the interface specification were changed as each row states, and the last
column names the testbench run, flow run or project script that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the lane FIFO's write pointer at 13 and read pointer at 11, an rx
       reset alone returns the write pointer to 0. The core side can see a
       half-changed Gray value of 2 for one cycle and read 7 entries, 5 of them
       stale. A core reset alone fails the same way in the other direction.
     - high
     - Either reset resets both halves. The write half is released after the
       read half, and an rx reset ends the open fragment as truncated.
     - resets run, each reset in every phase of a FIFO transfer
   * - R2
     - A read of a partition is accepted and a core reset then clears the
       bridge's core half, so no ack comes and RVALID never rises. After an AXI
       reset alone, a late ack answers the next read with old data.
     - high
     - Either reset clears the core half, a transfer cut off by a core reset
       gets SLVERR, requests carry a tag that the ack must match, and
       ``axi_rst_n`` lasts longer than any round trip.
     - resets and registers runs, each reset in each cycle of a read and a
       write
   * - R3
     - Cutting the same-edge pairs of the DDR inputs leaves only the hold check
       against the edge 1.286 ns earlier. A lane whose clock lags its data by
       400 ps reports 1.2 ns of hold slack and really fails by about 50 ps.
     - high
     - No edge pair is cut. The opposite-edge setup and the same-edge hold
       checks bind, and the other two pairs are looser by half a period.
     - flow run, with a min-delay report on each capture flop, and the
       capture-margin script
   * - R4
     - Four ports of 2-word frames offer 778 M records/s against 705 M/s for a
       fixed schedule of even reads and odd writes, so 9% are lost. Records
       taken from the merged stream also bunched after ``fs_ready``
       backpressure.
     - high
     - Records leave each partition at frame completion. The scheduler starts
       any queued update whose SRAMs are not being written, 705 M/s for
       identical keys and 604 M/s for the colliding key set of the interface
       specification. Only a sustained excess is dropped, counted and flagged.
     - sketch and workload runs
   * - R5
     - With 128 pages of 128 bytes, about 20 half-received 1,518-byte frames
       take every page, and every later frame on the port is dropped. An 8-byte
       frame also takes a whole page.
     - high
     - 256 pages of 64 bytes. Open frames may hold at most 192, and a fragment
       that would pass the cap drops its own frame.
     - pages run
   * - R6
     - A partition's trunk, ICG and fan-out already exceed 220 ps, and the
       top's trunk to ``u_port3`` takes 320 to 360 ps. The split of 400 and 220
       ps cannot be built within 650 ps.
     - high
     - 350 ps in the top and 280 ps inside, with SLVT clock buffers on wide M5
       and M6 and the clock gates sized to the 3x SLVT cell. The 20 ps left
       to the 650 ps bound are a reserve.
     - flat timing script, insertion per sink at SS
   * - R7
     - Of the 39,711 three-bit error patterns, 18,900 decode as a wrong two-bit
       correction and change PLI, Port-ID or LF.
     - medium
     - A header is accepted with no error, one error, or two errors with even
       overall parity, and rejected otherwise.
     - hec run
   * - R8
     - A context ages out in the cycle in which its continuation's read
       completes, and the next update writes it back open, so its pages are
       both free and linked. At a swap, forwarding passes a copy-A result into
       a copy-B read.
     - medium
     - Age-out runs through the same pipeline in an empty slot and a fragment
       in flight cancels it. The forwarding match includes the copy bit.
     - aging and sketch runs
   * - R9
     - Row-2 indices 0x1A5 and 0x1A4 share SRAM 0 at address 0x69. Forwarding
       by counter does not fire, so the second update writes back the row with
       the first one's lane unchanged. The histogram has the same shape.
     - medium
     - Forwarding matches copy, SRAM (or bank) and address and passes the whole
       row.
     - telemetry and sketch runs
   * - R10
     - The scan swap adds about 0.07 um2 per flop, about 1,200 um2 for 17,500
       flops, and an outline sized at 63% on the synthesized netlist ends near
       66% once placed.
     - medium
     - The outline is sized on the placed design with scan flops, repair and
       the clock tree.
     - floorplan check on the placed database
   * - R11
     - M7 is vertical in ASAP7, and the spine cannot run east-west on it over
       the partitions.
     - low
     - The spine uses the channel under the notch on M4 and M6, and M7 carries
       only north-south wires over the partitions.
     - flow run, the top's global route and its overflow map
   * - S1
     - Resets were asserted asynchronously into core logic that keeps running.
       Flops with a synchronous reset could see the assertion near a clock edge
       and leave their state in different cycles.
     - high
     - Each synchronizer's output passes through two ordinary flops, and both
       edges reach the logic on a clock edge. The two cycles are added to the
       minimum reset lengths.
     - resets run
   * - S2
     - A register write to a telemetry row and an update to the same row in
       flight overwrite each other, and either the write or the update is lost.
     - medium
     - Register writes go through the same read-modify-write pipeline and take
       part in forwarding. The interface specification gives the order.
     - telemetry run
   * - S3
     - The sketch key was taken from the first fragment's payload. The same
       frame gave a different key depending on where it was fragmented.
     - medium
     - The hash is accumulated by byte position across fragments and kept in
       the context.
     - sketch run
   * - S4
     - Nothing cleared the active sketch copy or the statistics SRAMs after
       reset. Counters started from whatever the SRAMs held, and stale GEM
       entries could look valid.
     - high
     - After core reset the hardware clears both sketch copies, the histograms,
       the T-CONT statistics and the GEM valid bits. Register accesses to them
       wait until the clear ends.
     - telemetry and registers runs
   * - Q1
     - With 56 frames open and holding pages, only 8 complete frames could wait
       in the queue of 64, so 22 of 31 whole frames of 65 bytes in a stall of
       0.8 us were dropped although the reserve had pages for them.
     - high
     - The queue has 192 descriptors shared by complete frames and frames that
       hold pages, which leaves at least 135 places for complete frames.
     - open_reserve run
   * - Q2
     - With ``fs_ready`` high, a port of short frames waited for one frame of
       each other port, up to three frames of 16,383 bytes (3,072 cycles), and
       dropped frames at its queue.
     - high
     - Whenever a frame ends, the port with the most frames waiting is served
       next. The queue's 192 descriptors hold the two-word frames that arrive
       during one long frame (``doc/interface.rst``, Frame stream).
     - merge_wait run
   * - Q3
     - A port whose lane clock never runs took up to 15 words that never
       arrived after each core reset, because its read half saw the rx reset
       only through the rx_clk domain.
     - medium
     - A ``core_clk`` synchronizer on ``rx_rst_n`` also stops the read half.
     - lane_dead run, in the sign-off's bench and four-state
   * - Q4
     - The merge served the next port in turn whenever the lead port's next
       beat came a cycle late, and the partition sends one-beat frames at most
       every second cycle. Port 0's 2-word frames then waited for three long
       frames again and 214 were dropped.
     - high
     - The merge waits for the lead port's first beat. Every counted frame has
       its beats on the way.
     - merge_wait run, part (c)
   * - Q5
     - The lead port was found after the grant, through the count compare, and
       the top missed ``core_clk`` by 115 ps after the clock tree.
     - high
     - The lead is found from registers for each way a cycle can end, and the
       grant only selects among the results.
     - flow run, the top's setup at SS
   * - Q6
     - The interface counted a frame as waiting from its completion in the
       partition and until its last beat moved on the stream, where the merge
       counts from the record's arrival to the beat's entry into its output
       register.
     - medium
     - The interface specification states where the merge takes its counts.
     - review of the interface specification
   * - Q7
     - The plan's outline, cell counts, scan chains and load time were those of
       the queue of 64, and a queue of 192 does not fit the outline goal at 63%.
     - medium
     - The partly filled row of each open frame waits in the fragment buffer
       instead of its context, 6,720 flops fewer in each partition, and the
       outlines drawn again at 63% meet both outline goals.
     - floorplan check, layout targets
   * - Q8
     - The 192-entry queue is read through a 192:1 multiplexer in one cycle.
     - low
     - None. The routed partition meets setup with +36.6 ps, and its worst
       path is elsewhere.
     - flow run, the partition's setup at SS
   * - Q9
     - A port whose lane clock never runs and whose ``rx_rst_n`` is released
       still starts its read half from the power-up state of the write half.
     - low
     - None in the RTL. The integration notes require ``rx_rst_nP`` to stay
       asserted while its clock does not run.
     - integration notes, Resets
   * - Q10
     - The merge's wait was given as the 1,024 cycles of a frame of 16,383
       bytes, but a row write of its own port took the bank that the page walk
       was reading, and the frame held the stream for up to 1,105 cycles. The
       first form of the row read-back took a walk cycle for each continuing
       fragment, 1,150 cycles for a frame of 992 beats.
     - medium
     - A row write waits one cycle for the walk and then takes the bank. The
       row is read back as its fragment's header commits, in a cycle in which
       the walk reads another bank.
     - merge_open and merge_fetch runs
   * - Q11
     - A continuing fragment merges with the row that its frame's previous
       fragment wrote last. A write that is still held or pending when the row
       is read returns stale data, and the frame's bytes are silently wrong.
     - high
     - A held write takes its bank ahead of the walk. Assertions in the
       fragment buffer flag a row read back while a write is pending, a walk
       read of a row before its write, and a walk read and a read-back in one
       bank.
     - workload, row_offsets and walk_boundary runs, bench cases
       ``bench_row_fetch`` and ``bench_row_hold``
