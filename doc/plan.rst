Design plan
===========

abbeville-urt receives the upstream XGEM streams of four 50G-PON ports,
reassembles fragmented frames and keeps per-GEM and per-flow telemetry. It is
built in ASAP7 for a 1.41 GHz core clock as two levels. The port partition
``urt_port`` is hardened once and placed four times, and the quad top
``urt_quad`` holds the merge, the count-min sketch and the register port.
Together they hold about 309,000 placed cells and 56 SRAMs. What is seen at the
ports and registers is given in the interface specification, and this plan
describes how the block is built to meet it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Placed cells (est.)
     - SRAMs
   * - Partition
     - ``urt_port``
     - ``u_port0`` to ``u_port3``, all R0
     - 65,200 each
     - 8 x 256x128, 1 x 256x64, 1 x 64x64 two-port
   * - Top
     - ``urt_quad``
     - one
     - 47,900 of its own
     - 16 x 256x128

Each level has its own design file and sign-off configuration, named after its
module, and each configuration includes the level's locked limits. The
partition is instantiated with no parameter override, and its size parameter
``CONTEXTS`` (open contexts per port, 12 to 56 accepted) is set to 56 in
``urt_pkg``. ``CONTEXTS`` bounds how many bursts may end in the middle of a
frame. It does not affect throughput. A partition knows nothing of its own
index. The top adds the port number to each frame and decodes register
addresses.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (port)
     - Level
     - Source
     - Functional period
     - Shift period
     - Setup / hold uncertainty
   * - ``core_clk``
     - both
     - chip PLL
     - 0.709 ns
     - 4.0 ns
     - 21 / 8 ps
   * - ``axi_clk``
     - top
     - chip PLL, ``core_clk`` divided by two, rising edges aligned
     - 1.418 ns
     - 4.0 ns
     - 28 / 8 ps
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in ``urt_port``)
     - both
     - forwarded by the PHY
     - 2.572 ns
     - 4.0 ns
     - 60 / 8 ps

There are two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In
``shift`` both are 1 and all clocks run at 250 MHz. Paths between ``axi_clk``
and ``core_clk`` are timed as synchronous with no exception, and no
synchronizer sits between them. Each ``rx_clk`` is asynchronous to the other
clocks and to the other three, and logic on it talks only to ``core_clk`` logic
of its own partition.

Resets
------

Every reset is active low and asserted asynchronously at its pin. Its behaviour
and minimum length are given in the interface specification. The minimum
lengths count the cycles of the structures below, so if you add a stage to any
of them you must lengthen the reset that clears it.

**Synchronizers.** Each reset is synchronized where it is used, with one
``urt_reset_sync`` per level and clock domain, and each partition also
synchronizes ``rx_rst_n`` to ``core_clk`` for its lane FIFO (see Lane FIFO).
Each synchronizer's first two flops have an asynchronous reset. They assert at
once and release on the second clock edge. Their output then passes through
two ordinary flops. The logic therefore sees
both the assertion and the release on a clock edge, two cycles after the
asynchronous pair, and no flop of the running logic takes a reset edge at an
arbitrary time. Every other flop that needs a reset has a synchronous one,
because no ASAP7 scan flop has an asynchronous reset. The asynchronous pair in
each synchronizer is the only asynchronously reset logic, and in ``scan_mode``
the asynchronous clear is held off, so the pins reach no register and the
tester sets each reset through the retiming flops on the chains.

The partitions do not take ``core_rst_n`` from the quad's pin. They take the
output of the top's asynchronous pair, which asserts with the pin and releases
on a ``core_clk`` edge, and synchronize it again. The release then crosses the
700 um of spine as an ordinary ``core_clk`` path, and the partitions leave
reset two cycles after the top.

**Lane FIFO.** Both halves of ``rx_fifo`` are reset when either ``rx_rst_n`` or
``core_rst_n`` is asserted. Either reset first stops the read half. The read
half takes the rx reset both from the ``rx_clk`` domain's synchronizer and from
a ``core_clk`` synchronizer on the ``rx_rst_n`` pin, so that it stops and the
lanes are ignored while ``rx_rst_n`` is asserted, even when ``rx_clk`` does
not run. The write
half sees the stop through a synchronizer, clears its pointer and reports that
it is idle. The read half then restarts from zero, and the write half starts
writing only after it has seen that restart, which releases it after the read
half. Neither side then samples a pointer that jumps by more than one Gray
step, which is what happens when one half alone is reset and the other reads
several stale entries. An rx reset seen in the core domain (``rx_reset_core``)
also ends the fragment in progress as truncated.

**Register bridge.** The core half of ``reg_bridge`` is reset by ``core_rst_n``
or ``axi_rst_n``, and its AXI half by ``axi_rst_n``. A transfer that the AXI
slave accepted before a core reset is answered with SLVERR. Each ``rb_*``
request carries a tag bit (``rb_tag``) that toggles with each request to a
partition, the partition returns it on ``rb_ack_tag``, and the bridge drops an
ack whose tag does not match the request it is waiting for. Because tags reset
to zero, a stale ack could match again after an AXI reset. To avoid that,
``axi_rst_n`` lasts longer than the longest round trip, and any late ack
returns while the bridge is still in reset. The longest round trip is a
partition access that waits for the clear after a core reset. It takes the 256
cycles of the clear and about 20 cycles of bridge, spine and pipeline, about
276 ``core_clk`` cycles or 138 ``axi_clk`` cycles, well within the 256
``axi_clk`` cycles of the minimum length. The bridge holds partition requests
off for 16 core cycles after ``core_rst_n`` ends, because each partition and
the top release through their own synchronizers and the spine stages must be
idle first.

**Clear after reset.** When core reset ends, the hardware clears the GEM table
valid bits, the histograms, the T-CONT statistics and both sketch copies in
``INIT_ROWS`` = 256 cycles. All SRAMs of a kind are written in parallel, one
row per cycle. Register accesses to these memories wait until the clear has
ended.

Throughput
----------

At 24.88 Gb/s per port the lanes deliver 24.88 Gb/s / 64 bits = 388.8 M
words/s, one word per ``rx_clk`` cycle. At 1.41 GHz that is one word every
1,410 / 388.8 = 3.63 core cycles. The core pipeline of a partition takes one
word per 3 core cycles (a word slot), which is 470 M slots/s or 21% above the
line rate. About 17% of slots therefore carry no word. All paths are
single-cycle at 0.709 ns. The word slot is a schedule, not a multicycle
constraint.

The lane FIFO is written once per 2.572 ns and read once per slot of 2.13 ns,
and it drains faster than it fills. A word waits at most for the write
pointer's three core cycles through its synchronizer plus one slot, about 4.3
ns or under two entries. The 8 entries never fill.

The port never stalls. A context lookup (a Port-ID match across all open
entries, then a read of the hit) takes two cycles and the update takes the
third. The next fragment can therefore follow directly. Histogram and sketch
updates go from read to write in at most 6 cycles, with all updates in flight
forwarded.

The frame stream moves 128 bits per cycle, 180 Gb/s against the four ports'
99.5 Gb/s. A frame of N bytes takes ceil(N/16) beats and at least 2 x
ceil(N/16) words on the line, header included. The four ports therefore fill at
most 4 x 388.8 / 2 = 778 M beats/s, 55% of the cycles, and the merge has 45% of
its cycles left to catch up after ``fs_ready`` stalls.

Data flow
---------

In each partition the 66 capture flops take the lanes on both edges of
``rx_clk``, and ``rx_capture`` assembles a 64-bit word and its
start-of-allocation bit. ``rx_fifo`` carries the word into ``core_clk``. The
delineator finds each header, corrects it or rejects it, removes idle frames
and passes header and payload events on. ``gem_table`` looks up the Port-ID and
its T-CONT. ``context_file`` matches the fragment to an open context, allocates
pages, packs payload into 128-bit rows for ``frag_buffer`` and accumulates the
sketch hash. When a frame completes, ``frame_output`` queues it, walks its
pages onto ``po_*`` and sends one ``sk_*`` record. ``context_file`` also sends
the frame's delay to ``gem_histogram`` and its fragment and delay to
``tcont_stats``.

In the top, ``spine_regs`` carries each partition's ``po_*``, ``sk_*`` and
``rb_*`` along the spine to the west leg. ``frame_merge`` merges the four frame
streams onto ``fs_*`` in the order that the interface specification gives
under Frame stream, and ``flow_sketch`` applies the four record streams to
the active sketch copy. Register accesses enter at ``s_axi_*``, cross from
``axi_clk`` to ``core_clk`` in ``reg_bridge``, and reach the partitions over
``rb_*``. Signals between the levels are registered on both sides of the
boundary, and each boundary path is one wire between two flops. The partition's
constraints give each side half of the core period, and the flat timing checks
the whole path.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
     - Cells (est.)
   * - ``rx_capture``
     - ``rx_clk``
     - 33 rising-edge and 33 falling-edge capture flops at the south edge,
       word assembly
     - 400
   * - ``rx_fifo``
     - ``rx_clk`` to ``core_clk``
     - 8 x 65-bit FIFO (64 data bits and start of allocation), Gray pointers,
       two-flop synchronizers
     - 1,500
   * - ``xgem_delineator``
     - ``core_clk``
     - header location by PLI, HEC syndrome and correction, idle removal, loss
       of delineation
     - 5,000
   * - ``gem_table``
     - ``core_clk``
     - 256x64 SRAM indexed by Port-ID[7:0], holding valid, full Port-ID and
       T-CONT
     - 500
   * - ``context_file``
     - ``core_clk``
     - ``CONTEXTS`` open frames, match and read of the hit in two cycles,
       update in the third, page allocation, sketch hash accumulation, age-out
     - 16,000 at 56
   * - ``frag_buffer``
     - ``core_clk``
     - 4 x 256x128 SRAM as 256 pages of 64 bytes, free-page FIFO, page links,
       write packing
     - 12,000
   * - ``frame_output``
     - ``core_clk``
     - queue of 192 frames, page walk, 128-bit beats on ``po_*``, page
       release, ``sk_*`` record
     - 14,500
   * - ``gem_histogram``
     - ``core_clk``
     - 4 x 256x128 SRAM, 256 GEM x 16 bins x 32 bits, read-modify-write with
       forwarding
     - 3,000
   * - ``tcont_stats``
     - ``core_clk``
     - 64x64 two-port SRAM, maximum delay and fragment count per T-CONT,
       read-modify-write with forwarding
     - 2,000
   * - ``port_regs``
     - ``core_clk``
     - registers, counters and memory windows on ``rb_*``
     - 4,000

The units add to about 59,000 synthesized cells at ``CONTEXTS`` = 56. Keeping
all registers through synthesis, so that the netlist can be checked against the
RTL, adds about 5%, and repair and the clock tree add about 25%, which gives
59,000 x 1.05 x 1.25 = 77,400 placed cells. Each context holds 123 flops
(valid bit, Port-ID, first-fragment time, head and tail page, byte count and
hash) and costs about 250 cells with its match and read logic. Because 56 is
the top of the accepted range, the parameter can only take the size down, by
about 250 cells a context. If the first synthesis is far from this estimate,
the planned size is corrected and the design is not padded.

The first synthesis at ``CONTEXTS`` = 56 (commit ``01e145d``,
``runs/contexts_and_sketch.rst``) gave 53,265 synthesized and 63,519 placed
cells, well short of that estimate, and the layouts of ``32312e5``
have 53,217 and 62,433. The planned partition is therefore corrected to about
62,400 placed cells (53,200 synthesized) at ``CONTEXTS`` = 56, which stays at
the top of its range. The transition limit of release 1.2 (see Transitions
below) adds repair, and the layouts of ``23ebed5`` have 53,778 synthesized
and 66,049 placed cells. The output queue of 192 descriptors (see Output
below) adds 5,760 flops and their read multiplexer. With the partly filled
rows kept in the fragment buffer instead of the contexts (6,720 flops fewer)
the partition synthesizes to 53,817 cells and places to 65,238 without taps,
so the plan takes 65,200.
With the top at about 47,900 placed cells (see the top's units below) the quad
holds about 309,000.
The locked
``cells`` limits of the sign-off configurations (144,000 for ``urt_port`` and
60,000 for ``urt_quad``) are a ceiling that the synthesized count is held to,
not a size to aim at.

**Delineation.** Because a header can follow a header in the next slot,
syndrome, error location and correction finish within one slot. The outcome
table and its counters are in the interface specification. A rejected header
loses delineation until the next start of allocation. Payload is padded to a
multiple of 8 bytes, and a fragment that is not idle takes at least 2 words.

**Reassembly and pages.** A context holds a valid bit, the Port-ID, the
first-fragment time from which its age is counted, head and tail page, byte
count and the partial sketch hash. Each fragment takes its T-CONT from its own
GEM table lookup, so the context does not keep it. A 256-bit discard map marks
a GEM index whose frame was dropped. The fragment buffer holds 4 x 256 x 128
bits = 16 KB as 256 pages of 64 bytes, one 16-byte row in each bank, and a page
walk reads the four banks in turn.

The SRAMs have no write mask, so every fragment writes its last row whole, full
or not, and the partly filled row of an open frame waits in the fragment
buffer rather than in its context. As the header of the frame's next fragment
commits, the bank of that row is read at the tail page, in the same cycle or,
where the page walk reads that bank then, in the next one with the bank taken
from the walk. The row returns to the packer before the fragment's first data
word merges, or in the cycle of the merge. A row write whose bank the walk
reads waits one cycle and then takes the bank. A walk that streams reads
another bank in the next cycle, so neither costs it a cycle except where it
reads one bank twice, at the boundary of two frames. Each write takes its data
from the packer, whose merged row is replaced only by the next data word at
least three cycles later, and a row and its spill are both written by then.
The frame's earlier writes are therefore done when its row is read back, and
its last row is written at least one cycle before its walk can read the
frame's first row. Open frames may hold at most 192 pages
(``OPEN_PAGE_CAP``), so 64 pages (4 KB) always remain for whole frames and for
frames waiting to leave. The cap is 192 x 64 = 12,288 open bytes, or 3.4 pages
for each of the 56 contexts. Every context can therefore hold an open frame of
3 pages (192 bytes) with no drop, which takes 168 pages, and the other 24 pages
under the cap let some of them grow further. Fewer open frames can hold more,
up to the 12,288 bytes in all.

The reserve covers a stall of ``fs_ready`` of 4,096 x 8 / 24.88 Gb/s = 1.3 us
at line rate when frames fill their pages. The shortest stall that it covers
for frames of 64 bytes or more comes with frames of 65 bytes, which take two
pages each for 80 bytes on the line, so 32 of them fill the reserve in 32 x 80
x 8 / 24.88 Gb/s = 0.82 us. Minimum frames of 2 words take a page each and
fill the reserve after 64 x 2 x 2.572 ns = 0.33 us.

The output queue has 192 descriptors, shared by complete frames and by frames
that hold pages but are not yet complete, so that every frame that holds pages
finds a place when it completes or is dropped. Those are at most 57 (the 56
contexts and the whole frame being received), so 135 places remain for
complete frames, more than the 64 that the reserve's pages can feed. The depth
is set by the merge. While another port's frame of 16,383 bytes holds the
stream for 1,024 cycles, a port at line rate receives up to 1,024 / 7.26 = 141
frames of two words, about 144 with the spine and the merge's turn, so 192
descriptors hold them while at most 48 frames hold pages. The merge
serves the port with the most frames waiting next, so that wait is not
repeated for each other port (``doc/interface.rst``, Frame stream). The 192
descriptors cost about 8,600 flops in each partition, 5,800 more than a queue
of 64, and the outline was redrawn for them.

Age-out runs through the same match, read and update pipeline, one context per
word slot in turn. The check reads its entry in a cycle of the slot that
carries no event and no header read, so it runs in every slot, whether or not
the slot carries a word. A fragment of that context already in flight cancels
it, and a context is never freed while an update to it is pending. The 56
contexts are therefore all checked in 56 slots, which is 168 core cycles or
0.12 us at 1.41 GHz. A header that ends a fragment takes the place of a check
that would commit in its cycle, which delays that check by one slot.
``AGE_LIMIT`` resets to 0x0020_0000, which is 2,097,152 cycles or 1.49 ms at
1.41 GHz, so the scan adds under 0.01% to the time for which a context whose
last fragment was lost holds its pages.


**Telemetry.** The histogram row of a frame is its GEM index, and its bin
selects the bank (bin[3:2]) and the 32-bit lane (bin[1:0]). Because the SRAMs
have no write mask, each update writes the whole 128-bit row. Forwarding
matches on bank and address and passes the whole row in flight, not only the
counter, so back-to-back updates to different lanes of one row both survive.
Register reads and writes of a counter enter the same read-modify-write
pipeline and take part in forwarding like updates, in the order that the
interface specification gives. ``tcont_stats`` uses the two-port file, which
can read one row while it writes another.

**Sketch record.** Because the H3 hash is linear, the record's hash is the XOR
of a Port-ID term, a term for the frame's first 16 bytes and, in the top, the
port's term. The packer fills the frame's first 128-bit row by byte position
across fragments, and that row holds bytes 0 to 15 wherever the frame was
fragmented. The row is hashed when it is written (full, or zero-padded when the
frame ends first), and the result is XORed into the 44-bit hash that the
context keeps with the Port-ID term. The record therefore does not depend on
where the frame was fragmented. Completions come at most once per two word
slots, and records are sent at completion. Backpressure on ``po_*`` therefore
does not bunch them.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
     - Cells (est.)
   * - ``spine_regs``
     - ``core_clk``
     - pipeline stages on the partitions' buses along the spine, 1 for
       ``u_port0`` and ``u_port1``, 2 for ``u_port2``, 3 for ``u_port3``
     - 3,000
   * - ``frame_merge``
     - ``core_clk``
     - merge of four inputs by frame, the port with the most frames waiting
       first, port number added, output slice at the west pins
     - 2,500
   * - ``flow_sketch``
     - ``core_clk``
     - count-min sketch of 4 rows x 2,048 x 32 bits, conservative update,
       copies A and B in 16 x 256x128, a queue of 8 records per partition
     - 14,000
   * - ``axi_slave``
     - ``axi_clk``
     - AXI4-Lite, one read and one write outstanding, SLVERR on unmapped
       addresses
     - 2,500
   * - ``reg_bridge``
     - ``axi_clk`` to ``core_clk``
     - 2:1 synchronous transfer, top registers, ``rb_*`` to each partition
     - 4,000

The top's units add to about 26,000 synthesized cells. The spine adds repeaters
and the top's clock tree carries delay to match the partitions' latency. The
layouts of ``32312e5`` had 34,825 synthesized and 59,895 placed cells of the
top's own, most of the growth being repair that the router's noise cures put
on every net into or over a partition or an SRAM (``runs/cell_accounting.rst``,
``runs/top_area_trials.rst``). With the cures off and the spine stages placed
by region, the top placed to about 42,000 cells. Under the transition limit
of release 1.2 it placed to about 49,700 (``runs/transition_limit.rst``). With
the spine's registers clock gated, the sketch SRAMs paired by row and copy
and the top synthesized at high effort, it synthesizes to 33,297 cells and
places to 47,900 with the routed repair's two trunk repeaters
(``runs/outline_goals.rst``, ``runs/bumps_and_clock_hop.rst``). The planned
figure is corrected to 47,900.

**Sketch.** Each row's 2,048 counters lie in two 256x128 SRAMs. Index bit 10
selects the SRAM, bits 9:2 the address and bits 1:0 the lane. An update reads
its four SRAMs in one cycle and writes them a fixed number of cycles later, at
most 6. In each cycle the scheduler starts the oldest queued update whose four
SRAMs are not being written in that cycle. Forwarding matches on copy, SRAM and
address and passes the whole row.

The offered rate follows from the shortest frame. A 2-word frame completes at
most once per two ``rx_clk`` cycles. Four ports therefore offer at most 4 x
388.8 / 2 = 778 M records/s on average, and at most 4 records per 6 core cycles
in a burst. The single-port SRAMs cannot be read and written in one cycle. If
all updates use the same four SRAMs, each start blocks the cycle of its write,
and the scheduler reaches one update per two cycles, 1,410 / 2 = 705 M/s, for
identical keys. That is not a floor for every key set. A constructed key set in
which every key shares one counter and the other rows meet on one SRAM at
different addresses gets 604 M/s, and the rates of the interface specification
stand. Only a sustained excess over what the scheduler achieves is dropped,
counted and flagged, and the frame stream is not held for the sketch.

An update whose indices differ in bit 10 in all four rows from those of the
update being written uses none of its SRAMs and can start in that cycle. Such
keys reach close to one update per cycle. For random keys a queued record
avoids a given write with probability 1/16. With n records queued, the
scheduler starts an update in a write cycle with probability q = 1 - (15/16)^n
and reaches 1 / (2 - q) updates per cycle. The offered 778 M/s is 0.55 per
cycle and needs q of at least 0.19, which takes about 4 queued records. The
four queues of 8 hold up to 32, and random flows at full line rate should see
no drops. The workload run checks this.

At the end of an epoch the copies swap, provided that software has released the
other copy and it has been cleared. The clear writes the copy's 8 SRAMs in
parallel in 256 cycles. Updates in flight finish in the copy that they read,
and the copy bit is part of the forwarding match.

**Registers.** AXI reaches the top registers, the frozen sketch copy and,
through ``rb_*``, each partition's registers, GEM table, T-CONT statistics and
histograms. Requests cross ``reg_bridge`` as a toggle with a held payload,
which the core side takes exactly once. All paths between the clocks are timed
single-cycle at 0.709 ns with no multicycle exception. ``s_axi_*`` accepts
nothing while ``axi_rst_n`` or ``core_rst_n`` is asserted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Macro
     - Count
     - Size (um, est.)
     - Orientation
     - Power (mW each, est.)
   * - ``frag_buffer``
     - 256x128 single-port
     - 4 per partition
     - 16.72 x 84.0
     - MY
     - 1.8
   * - ``gem_histogram``
     - 256x128 single-port
     - 4 per partition
     - 16.72 x 84.0
     - R0
     - 1.8
   * - ``gem_table``
     - 256x64 single-port
     - 1 per partition
     - 16.72 x 42.0
     - MY
     - 1.1
   * - ``tcont_stats``
     - 64x64 two-port
     - 1 per partition
     - 8.36 x 28.0
     - R0
     - 0.7
   * - ``flow_sketch``
     - 256x128 single-port
     - 16 in the top
     - 16.72 x 84.0
     - MY and R0 in pairs
     - 1.8

That is 10 SRAMs in each partition and 16 in the top, 56 in all. Each SRAM is
reached through its wrapper (``urt_sram_256x128``, ``urt_sram_256x64``,
``urt_rf_64x64``), whose clock passes an ICG with ``scan_en`` as its test
enable. The register file's write mask is tied to all ones. The SRAMs are
outside the scan chains. Sizes, timing and power rest on the SRAMs' abstract
model, which has a typical corner only, and the figures derived from them are
estimates. Their pins lie on M4 along the west side in R0. The macros block M1
to M4, and the partition routes over them on M5 and M6.

Floorplan
---------

Partition
~~~~~~~~~

The outline comes from 63% utilization, counted as cells, taps and macros over
the core, on the placed design with scan flops, repair and the clock tree. The
table gives the routed partition with the output queue of 192 descriptors at
``CONTEXTS`` = 56.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 23,856 flops, all but the six asynchronous flops of the reset
       synchronizers swapped to scan flops (``SDFHx1`` is 0.36 um2)
     - 8,696
   * - 41,382 other cells (logic, repair and clock tree) at 0.113 um2 on
       average
     - 4,677
   * - 5,512 taps
     - 161
   * - 8 x 256x128 + 256x64 + 64x64 macros
     - 12,172
   * - Total
     - 25,706

The flops take most of the cell area. 6,888 of them (123 in each of the 56
contexts) hold the open frames and 8,640 the output queue. The floorplan script
sizes the core before placement from the synthesized cells. It adds 0.07 um2
for each flop to be swapped, 5.4% for placement, 2% for the clock tree and 1.4%
for taps, which gives 13,261 um2 for the cells with their 23,850 flops to swap.
With the macros, the core needs (13,261 + 12,172) / 0.63 = 40,370 um2. At a
width-to-height ratio of 1:1.1, snapped to 20 sites and an even number of rows,
that is a core of 191.16 x 210.60 um and, with margins of 1.08 um, an outline of
193.32 x 212.76 um (41,131 um2), within the outline goal of 41,600 um2. The
routed layout fills 25,706 / 40,258 = 63.85% of that core. An outline drawn
from the synthesized area (22,351 um2 with the macros) would have a core of
35,478 um2 and reach 72% once the scan flops, taps, repair and clock tree are
in, which is why the outline is sized for the placed design. If you change
``CONTEXTS``, the script redraws the outline, at about 100 um2 of core for
each context.

All macro pins face the middle of the partition.

- The fragment buffer is two columns of two 256x128 SRAMs at the west edge,
  mirrored (MY) so that the pins face east, with a 12 um pin channel between
  the columns. Each column is 2 x 84 = 168 um of the 210.60 um core height.
- The histogram banks are two columns of two at the east edge in R0 (pins
  facing west). The 64x64 T-CONT file is placed west of them in R0, and the
  256x64 GEM table east of the fragment buffer in MY, its pins facing the
  delineator.
- The 66 capture flops sit in a row just above the rx pins, between the macro
  columns. The lane FIFO is north of them, and the delineator and the context
  file fill the center. The output queue and the page walk sit below the north
  pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - South
     - ``rx_data[0]`` to ``rx_data[15]``, ``rx_clk``, ``rx_data[16]`` to
       ``rx_data[31]``, ``rx_ctl`` and ``rx_rst_n``, from west to east at a
       pitch of 1.152 um, under their capture flops
     - 35
   * - North
     - ``core_clk`` in the middle, then ``po_*`` (158), ``sk_*`` (61),
       ``rb_*`` (85), ``core_rst_n`` and the 12 scan ports, each bus in bit
       order
     - 318
   * - West, east
     - none
     - 0

North and south pins are on M5. The 318 north pins take 0.61 um each of the
193.32 um edge.

Top
~~~

The top is an L shape in a 2.2:1 bounding box of 807.62 x 367.20 um (296,559
um2, within the outline goal of 304,400 um2). The notch in the northeast
corner, 40% of the width by 35% of the height (323.02 x 128.52 um), belongs to
the downstream framer and holds nothing of the block. The outline follows from
the partition row. Four partitions and three channels of 10 um need 4 x 193.32
+ 3 x 10 = 803.28 um, and margins of 2.16 um at either end make the box 807.62
um wide once it is snapped to the sites. Its height is 807.62 / 2.2 = 367.10
um, snapped up to the rows. Under the notch the height is 65% of the box,
238.68 um. The partitions stand 4.59 um above the south edge and reach 217.35
um, which leaves 21.33 um for the spine.

- The partitions sit in a row on the south edge, all R0, ``u_port0`` at the
  west. Each top rx pin lies directly below the matching partition pin, and the
  top adds a short and equal wire to each lane.
- The spine is the channel of 21.33 um above the partition row and under the
  notch. Its east-west wires use the horizontal layers M4 and M6, with M2 for
  short hops. That gives 21.33 / 0.048 + 21.33 / 0.064 = 777 tracks before the
  power straps take their share. At the notch's west corner it carries the
  buses of ``u_port3`` and most of those of ``u_port2``, at most 2 x 304 = 608
  signals.
  M7 is vertical in ASAP7 and carries only north-south wires over the
  partitions. A register stage is added where the wire exceeds about 300 um.
- Each spine stage is placed in a region of its own at the foot of the
  channel (``flow/urt_quad.regions.tcl``). A port's spine runs from the middle
  of its north pins to the merge at x = 200 um, and its S stages split it in
  S + 1 equal hops: 122 um for ``u_port3``, 95 um for ``u_port2``, 40 um for
  ``u_port1`` and 61 um for ``u_port0``. Without the regions the placer drew
  the three stages of ``u_port3`` to the west leg, 270 to 400 um from their
  pins (``runs/top_area_trials.rst``).
- The west leg, 485 um wide and the full height, holds the 16 sketch SRAMs as
  one row along its north edge. They form 8 pairs of MY and R0 macros whose
  pins face each other across a shared 12 um channel, both halves of one row
  of one copy in each pair, about 8 x 45.4 = 363 um of row. The two halves
  take the same write data, so one gate in the channel drives each data pin
  of both, and each row of a copy has its own register for the clear select
  of its 128 data gates. ``flow_sketch``,
  ``frame_merge``, ``axi_slave`` and ``reg_bridge`` sit between the SRAM row
  and the spine.
- The lane pins are on the south edge under their partitions. All other pins
  are on the west edge above the partition row. The integration notes list them
  in order.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - ``core_clk`` insertion
     - at most 350 ps from the top's pin to a partition pin and at most 280 ps
       inside a partition (ICG level included). The 20 ps from their 630 ps to
       650 ps is a reserve, and 650 ps in total is the specification's bound.
   * - ``core_clk`` skew
     - 60 ps within a partition, 120 ps over all core sinks of the quad
   * - ``axi_clk``
     - matched to ``core_clk`` at the top's sinks within 30 ps
   * - Capture clock minus data
     - inside [t_setup - 320, 372 - t_hold] ps, aimed at its middle, spread at
       most 90 ps over the 33 lanes on each edge at SS and FF
   * - Clock pin slew
     - at most 60 ps at the typical corner

**Insertion.** Inside a partition the ``core_clk`` pin is in the middle of the
north edge. The farthest sinks are at the end of a trunk of about 200 um (about
100 ps), an ICG costs 35 to 50 ps, and three fan-out levels about 75 ps. That
is 210 to 225 ps, and the rest of the 280 ps covers the SRAM clock pins and the
spread between corners. At the top the trunk from the west ``core_clk`` pin to
the pin of ``u_port3`` is about 750 um (713 um east and 40 um south), which
would take 350 to 400 ps with RVT clock cells. Clock buffers are therefore
SLVT on M5 and M6 with double width and spacing, which keeps the trunk within
350 ps (249.8 to 268.6 ps to the four pins at ``a5c756d``). The RTL
instantiates the kit's smallest RVT clock gate, which spends about 40 ps
driving its branch, so the flow sizes every gate to the 3x SLVT cell before
the tree is built. The
tree pads every free branch to the gated ones, so the gate's delay sets the
partition's insertion. The two shares add to 630 ps. The 20 ps left up to
650 ps is a reserve for the partition's tree, which moves with each netlist,
and only the 650 ps total is the specification's bound. The top balances the
four partition pins to the farthest one, and its other sinks to the pins plus
the partition's internal latency from its timing view. The top's sinks are near the clock pins, and
their branch carries delay cells.

**Skew.** The 120 ps across the quad is shared as 60 ps inside each partition
and 60 ps between the partition pins and the top's sinks.

**axi_clk.** The ``axi_clk`` pin sits beside ``core_clk`` on the west edge. Its
tree is built to the same latency as the top's ``core_clk`` sinks and matched
within 30 ps, because the 2:1 paths of ``reg_bridge`` are timed without
exceptions and the hold uncertainty is only 8 ps. The top's ``core_clk``
sinks wait for the partitions' internal latency, so the core tree reaches the
bridge through about fifteen levels and 1 mm of trunk, and about half of its
delay is wire. A chain of delay buffers matched to it at SS was all cell delay
and reached the AXI registers 93 ps early at FF. The tree builder balances each
clock on its own, so after the tree ``axi_clk`` is led through a copy of each
trunk buffer on the core tree's path to the bridge, of the same cell and beside
it, and its own tree takes the place of the last levels. Its delay then
follows the core tree at every corner, and delay buffers make up only the
rest at SS (``flow/clock_balance.tcl``). The AXI registers see their edge
within the 30 ps budget of the bridge's core registers at every corner, and
the README gives the figures.

**rx_clk.** ``rx_clk`` reaches its 66 capture flops through one dedicated
buffer level, and the FIFO's write side hangs on a second branch. The capture
window follows from the pin window. At the pins the data is stable from 380 ps
before to 380 ps after each edge. It changes between 0.380 ns and 1.286 - 0.380
= 0.906 ns after the edge before. For the opposite-edge setup check (data
launched at one edge and captured at the next, half a period later) and the
same-edge hold check, with clock and data the delays from the pins to the
capture flop::

   setup slack = 1.286 - 0.906 + (clock - data) - t_setup - 0.060 ns
   hold slack  = 0.380 + (data - clock) - t_hold - 0.008 ns

Both are positive when clock - data lies in [t_setup - 320, 372 - t_hold] ps, a
window 692 - t_setup - t_hold ps wide with its middle at 26 + (t_setup -
t_hold) / 2 ps. The clock's insertion is therefore made a few tens of ps longer
than the data path. The data wires are short vertical drops of equal length
from the pins to the flops above them, and the lane spread comes mostly from
the clock buffer's output wire across the row. The margin and spread of each
port and edge at SS and FF are recorded in runs/.

**Constraints.** The rx input delays are -max 0.906 and -min 0.380 ns on both
edges, against the ``rx_clk`` pin. No edge pair of the lanes is cut. The
opposite-edge setup and same-edge hold checks bind, and the other two pairs
are looser by half a period. The capture-margin table takes hold from the
same-edge check. All paths from
``rx_clk`` to ``core_clk`` and back (the Gray pointers, the FIFO storage read
and the reset synchronizers' inputs) are bounded by ``set_max_delay`` of 0.709
ns with clock latency ignored, and their hold checks are cut. The reset pins
are bounded the same way. No path runs between two ``rx_clk`` domains, and none
needs an exception.

Transitions
-----------

Every net of both levels is held to a transition of at most 150 ps at SS in
both modes, by ``set_max_transition`` in each mode's constraints and by the
sign-off's ``max_slew_ns``. The kit alone sets no usable limit. Its SIMPLE
libraries (AND, OR, NAND, NOR, XOR and their kin) carry a default of 4,000 ps
and no limit on their pins, and the SRAM views' default of 227 ps is not
applied to their input pins. Before the limit, edges reached 454 ps at the
fragment buffer's write data and 304 ps on the partitions' register read data
at the top. The limit follows from these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - What it asks
   * - Input transitions of the cells' delay tables
     - up to 320 ps
     - past it every delay is extrapolated, so the limit stays under half of it
       and leaves room for the slower edge of a coupled net
   * - SRAM input transition of the views (typical only)
     - 227 ps
     - 150 ps is two thirds of it at SS
   * - Core period
     - 709 ps
     - an edge of 150 ps is 21% of the cycle
   * - Coupling ratio Cc / (Cg + Cc) at the top (mean, 90th percentile)
     - spine 0.63, 0.73; sketch SRAM data and address 0.61, 0.70; register
       read data 0.55, 0.71
     - see below

The coupling ratios come from the sign-off's extraction of the routed layouts
of release 1.1 (``scripts/coupling_classes.py``). When a neighbour switches
the other way, its coupling counts twice, so a net's wire delay and its edge
grow by the ratio r. The wire and load delay of a driver-limited net to its
50% point is about 0.31 of its 10 to 90% edge t, and the next cell's delay
grows by about a third of the extra edge, so one net costs about
(0.31 + 0.33) r t = 0.64 r t. On a spine net at r = 0.63 that is 60 ps at
t = 150 ps and 40 ps at 100 ps, while the top's worst paths keep 35 to 45 ps
of setup at SS. No limit that repair can hold on every net makes a bus safe
against every neighbour at once, and most nets carry far sharper edges than
the limit once repaired. The limit is therefore set for the tables and the
SRAMs, at 150 ps, and the crosstalk
bound (``make crosstalk``) times every coupled net at twice its coupling to
find the paths where the worst alignment would cost more than their slack.
Those are listed in the integration notes. The clock trees' leaves keep their
own aim of 60 ps at SS. The limit holds their trunks too: at the top two trunk
hops of about 170 um on M5 and M6, from a BUFx8 to a BUFx16f, read 152 and
159 ps at SS on the routed layout, so the routed repair sizes each clock
driver whose loads see more than 140 ps, up to BUFx16f, and those hops read
141 and 149 ps (``flow/eco.tcl``). A hop that a BUFx16f still cannot carry
within the aim gets a BUFx16f repeater halfway to its far loads, as the
top's 190 um hop to the east partitions' branch did (152.4 ps before).

Power
-----

The block has one VDD/VSS pair. In a partition the rails run on M1 and M2, with
straps on M5 and M6 that cross the SRAMs and reach their M4 power pins. The
partition's supply pins are its M6 straps. The top has the same lower grid over
its own rows, and M8 and M9 straps over the whole L except the notch, joined by
stacked vias to the partitions' M6 pins. The M8 straps are 0.8 um wide with a
VDD and VSS pair every 10.8 um, and the M9 straps 1.2 um wide with a pair every
5.4 um, so that every M5 strap of the top and every M6 pin of a partition meets
many stacks. The top is fed from
bump locations on M9, each rail on a 64.8 um grid, with the VSS columns half
a pitch east of the VDD columns so that both rails have a row along the north
edge of the west leg, where the sketch draws most current. A bump's 16 um pad sits
above M9 and reaches the straps of its own rail under it, which are three
straps 5.4 um apart (two at the west edge).

The static IR-drop limit is 3% of the supply on each rail, from the top's M9 to
any cell. A cell in a partition sees the top's drop to the partition pin plus
the partition's own drop, so the budget is split as 1.0% inside a partition and
2.0% in the top, 1.0 + 2.0 = 3.0%. The top takes the larger share because it
carries the current of the whole quad over up to 812 um, while each partition's

grid carries one quarter of it over straps a few um apart. The SRAMs alone draw
8 x 1.8 + 1.1 + 0.7 = 16.2 mW in each partition and 16 x 1.8 = 28.8 mW in the
top, 4 x 16.2 + 28.8 = 93.6 mW in the quad (est.). The analysis counts each
SRAM at no less than these figures and takes the logic's power from the
workload run. The measured drops are recorded in runs/.

Scan
----

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Ports
   * - ``core_clk``
     - 4 in each partition, 2 in the top
     - ``scan_in_core[17:0]``, ``scan_out_core[17:0]``
   * - ``rx_clk``
     - 1 in each partition
     - ``scan_in_rx[3:0]``, ``scan_out_rx[3:0]``
   * - ``axi_clk``
     - 1 in the top
     - ``scan_in_axi``, ``scan_out_axi``

The bit assignment of the ports is in the interface specification, and the
partition's ports (``scan_in_core[3:0]``, ``scan_in_rx`` and their outputs) are
on its north edge. Chains do not mix clock domains. The flops are swapped to
scan flops by a script on the layout database after the floorplan, and stitched
by location after the first global placement. A partition's rx chain holds
673 flops (capture, assembly and FIFO storage), and its four core chains
7,465 or 7,466 each. The top's two core chains hold 5,299 flops each and its
axi chain 173. A load at 250 MHz takes about 30 us. The clock of each
SRAM and register bank (FIFO storage, context entries, page links) passes an
ICG whose test enable is ``scan_en``. ``scan_en`` is buffered as a tree,
because it reaches all flops.

Threshold voltages
------------------

SLVT cells may be at most 28% of the cells at each level, to limit leakage on
the line card. Synthesis maps to RVT and LVT cells, and SLVT cells are allowed
only in timing repair after placement. The share is checked after each stage of
the flow. Clock buffers and clock gates are SLVT, about 3% of the partition's
cells.

Verification
------------

The interface specification and a reference model come before the RTL. The
reassembly rules and the context pipeline are model-checked at the smallest
size at which requests collide before the reassembly RTL is written. The
self-checking testbench of ``urt_quad`` is written from the interface
specification by an engineer other than the RTL's author, and it has these
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - workload
     - all four ports at full line rate, printing the lowest port's accepted
       rate (``FIGURE port_gbps``) with no loss, and the activity for power
   * - hec
     - every single and double error position, the parity-bit cases, random
       three-bit errors, and each outcome counter
   * - delineation
     - loss of delineation, a start of allocation during payload, idle and
       empty frames
   * - pages
     - context and page exhaustion, the open-page cap, the reserve under an
       ``fs_ready`` stall
   * - aging
     - a continuation in each slot around the age limit
   * - telemetry
     - back-to-back updates to each lane of one row, register accesses that
       meet updates, the clear after reset
   * - sketch
     - conservative update, swaps and overruns with updates in flight, a key
       set that shares SRAMs, the same frame fragmented in different places
   * - registers
     - each AXI window and SLVERR case, accesses during the clear
   * - resets
     - each reset alone and together at its minimum length, mid-traffic, from a
       random start state, in each cycle of a transfer between clocks, and an
       access in the first cycle after each reset ends

The project's own scripts cover the scan shift through each chain, a short
four-state simulation in which no control output is unknown after reset, flat
timing across the hierarchy (insertion and skew per sink), capture margin and
lane skew per port, and the floorplan and scan targets (utilization, channel
width, keep-outs, pin sides, macro orientation, chains, routing layers and the
SLVT share). The results are recorded in runs/.
