Outline and top goals
=====================

The output queue of 192 descriptors took both outlines past their goals
(41,600 um2 for the partition, 304,400 um2 for the top) and the top past its
cell area and power goals (7,450 um2 and 193.5 mW). These runs looked for the
room in what the partition stores and in how the top is built. Each trial
below was laid out in full, with the figures of the flow's own reports and of
``signoff run --only placement,goals`` where named.

Partition outline
-----------------

The outline script sizes the core from the synthesized netlist at 63%
utilization (``doc/plan.rst``, Floorplan), so each trial was judged by the
outline that it draws.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outline (um)
     - Area (um2)
   * - Repair (``e706582``)
     - queue of 192 descriptors, 56 contexts with their partly filled rows
     - 205.20 x 225.72
     - 46,318
   * - Fewer contexts
     - ``CONTEXTS`` = 48
     - 200.88 x 220.86
     - 44,366
   * - Shorter descriptor
     - the descriptor without its byte count, read from the frame instead
     - 199.80 x 219.78
     - 43,912
   * - Row in the buffer (``1e6f3b4``)
     - each open frame's partly filled 128-bit row kept in the fragment
       buffer, not in its context
     - 193.32 x 212.76
     - 41,131

The partly filled rows took 56 x 120 = 6,720 flops, more than the queue's
growth. Every fragment now writes its last row whole, and a fragment that
continues an open frame reads that row back as its first word arrives
(``doc/plan.rst``, Reassembly and pages). The read takes one cycle from the
page walk, and a row write waits one cycle for the walk. The first form let
row writes take the walk's bank, and a frame of 16,383 bytes held the stream
for 1,105 cycles while its port received. ``merge_open`` failed on it with
``DROP_PAGE`` on port 1 and passes on ``1e6f3b4``. The other two trials were
not laid out: neither reached the goal, and fewer contexts would also have
cut the open frames that a port can hold. The top's outline follows from the
partition row, 807.62 x 367.20 um (296,559 um2).

The read-back of ``1e6f3b4`` still took a walk cycle: the row was read with
the fragment's first data word, whatever bank the walk read, so a port
receiving continued fragments slowed its own frame on the stream. ``merge_fetch`` (port 1 as in ``merge_open``, port 0 sending frames of
15,871 bytes with 176 continued fragments of 8 open frames behind each)
failed on it::

  [16086.146 ns] BENCH FAIL merge_fetch: merge_fetch: port 1 DROP_QUEUE reads 22, expected 0

and a probe read 1,150 cycles on the stream for a frame of 992 beats. The row
is now read back as the fragment's header commits, in a cycle in which the
walk reads another bank, and loaded into the packer, so the walk gives no
cycle to it. ``merge_fetch`` passes, as do ``row_offsets`` (every byte offset
of a row, on all four ports) and ``walk_boundary`` (row writes held at frame
boundaries), added with it. ``walk_boundary`` is the only run
that reaches a held write at a frame boundary, and the bench case
``bench_walk_held.sed`` shows it.

Top's cell area and placed cells
--------------------------------

All trials ran on the partition of ``1b53db8`` and the flow of the same
commit with the changes named, each from the top's synthesis or floorplan to
the final report. Cell area and cells leave out taps and fillers, as the
sign-off counts them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cell area (um2)
     - Cells
     - Setup SS, hold FF (ps)
   * - Start (``1b53db8``)
     - none
     - 7,618.5
     - 50,754
     - +37.9, +5.1 (router's extraction)
   * - Power recovery
     - ``repair_timing -recover_power 100`` after setup repair at placement
     - unchanged (no cell resized)
     -
     -
   * - Paired by copy
     - sketch SRAMs paired by row and copy, halves facing
     - 7,547.4
     - 50,584
     - +25.6, +5.2
   * - Paired, density 0.80
     - as above, placement density 0.80
     - 7,528.8
     - 50,404
     - +33.2, +5.0
   * - Paired, density 0.85
     - as above, placement density 0.85
     - 7,703.3
     - 50,863
     - +26.0, +4.7
   * - Clear select by row
     - paired, 0.70, one clear select register for each row of a copy
     - 7,504.0
     - 49,443
     - +19.5, +4.7
   * - Select by row, 0.80
     - as above, density 0.80
     - 7,492.8
     - 48,795
     - +30.2, +5.1
   * - High effort
     - as above, the top synthesized at high effort
     - 7,478.3
     - 49,049
     - +30.1, +5.1
   * - Spine clock gates (``5d38c71``)
     - as above, each spine stage's words clocked only when they move
     - 7,469.0
     - 47,620
     - +40.1, +5.0
   * - Read-back at the header (``bacb02f``)
     - as above, with the partition whose read-back no longer takes a walk
       cycle; no file of the top changed
     - 7,435.8
     - 47,898
     - +24.7, +5.0

**Cause.** At the start, setup repair at placement began at -735.6 ps on
2,437 endpoints, led by the sketch SRAMs' data pins, and about 2,650 repair
cells ended at those pins. The select of a zero write, one function of the
frozen state, gated 1,024 data gates along the whole SRAM row, and each
copy's data net ran 45 um to the next pair. Timed before setup repair, the
paired layout still had 1,303 of its 2,599 failing endpoints behind that
select::

          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -640.406 |  -338605.1 |   2599 | u_flow_sketch.g_copy\[1\].g_row\[3\].g_half\[1\].u_sram.u_macro/wd_in[68]

With the pairs and the row registers the start fell to -281.1 ps at 1,564
endpoints. Placement density 0.85 crowded the west leg and cost 175 um2.
Power recovery found nothing to resize, because the router's setup repair
already sizes every cell for area where it meets timing.

The last layout meets the goal of 7,450 um2 with 7,435.8 um2. Its top is
built from the same files as the one before, and only the partition's timing
view changed, so the 33 um2 between the two is the spread that the same top
shows between layouts, more than twice its margin. What remains is mostly
fixed: 10,783 scan flops take 3,959.6 um2 (53%), and slew and setup repair
take 1,018 um2 on the spine hops of up to 122 um, the sketch's read data and
the SRAM pins. The gated spine saved about 100 um2 of logic, but its clock
gates and their tree cost 42 um2 and the hold padding at the SRAM data pins,
now driven from beside them, 34 um2. The top's 47,898 placed cells stay over
the project's limit of 45,000 in ``signoff/pending``.

Top's power
-----------

The quad's workload power counts each partition's own run. With the partition
at 35.40 mW (``1b53db8``) and the top's own 57.41 mW (select by row, 0.80),
the sum was 199.0 mW against the goal of 193.5. The spine's clock gates cut
the top's own power to 51.10 mW (clock 6.24 to 5.08 mW, sequential 14.69 to
9.74 mW), which brings the sum to 192.71 mW. On the final layouts
(``bacb02f``) the partition draws 34.998 mW and the top 51.546 mW, 191.54 mW
in all, from partial runs (``signoff run --only bench,power``) of each level.

Not run: a layout without the port buffers, which would save 28 um2 but
leave every top port to drive the logic behind it directly.

Sign-off
--------

``make signoff`` from a clean clone of ``d099210`` took 136 minutes and built
the same layouts as the runs above (``final.def`` of both levels byte for
byte against the working build). ``urt_port`` gave SIGNOFF PASS (28 checks),
and ``urt_quad`` SIGNOFF FAIL with its goals met and two checks failed::

  fail slew/func/SS: 1 pins over; worst clkbuf_5_1__f_core_clk/A 0.1524 ns (at most 0.15)
  fail drop/VSS: 2.0406 % (at most 2), 14.3 mV at clkbuf_11_7__f_core_clk (411.426, 353.7)
  SIGNOFF FAIL urt_quad (not signed off): 27 passed; failed: ir, electrical

Both are new with this top. The drop's worst point is a core clock buffer in
the sketch SRAM row, where the gated spine and the paired SRAMs moved the
tree's branches, and the transition is at the input of a buffer of the core
tree's fifth level. Neither was traced further, and no layout was made to
mend them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair (``e706582``)
     - Now (``d099210``)
   * - Partition outline
     - 205.20 x 225.72 um, 46,318 um2
     - 193.32 x 212.76 um, 41,131 um2 (goal 41,600)
   * - Top outline
     - 855.14 x 388.80 um, 332,478 um2
     - 807.62 x 367.20 um, 296,559 um2 (goal 304,400)
   * - Top's cell area and placed cells
     - 7,604.8 um2, 52,047
     - 7,435.8 um2 (goal 7,450), 47,898 (limit 45,000, open)
   * - Quad's workload power
     - 197.86 mW
     - 191.54 mW (goal 193.5)
   * - Setup SS, partition and top (sign-off)
     - +43.4 and +23.3 ps
     - +25.0 and +24.7 ps
   * - Hold FF, partition and top (sign-off)
     - +6.0 and +5.1 ps
     - +5.9 and +5.0 ps
   * - Static drop at the top, VDD and VSS
     - 1.31% and 1.36% (later bumps)
     - 1.67% and 2.04% (VSS over)
