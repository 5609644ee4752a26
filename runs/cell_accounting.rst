Cell accounting
===============

This record breaks the final cell count of each level into classes and gives
every class the stage of the flow that added it. It counts the layouts of
commit ``32312e5``, the build behind the README's 53,217 synthesized and
62,433 placed cells of ``urt_port`` and 34,825 and 59,895 of ``urt_quad``. The
tables of the two level sections are the output of ``scripts/cell_classes.py
--rst`` on those layouts. ``make cell-classes`` runs the script on ``build/``,
and ``CELL_BUILD`` names another build folder. Timing and trials ran with the
router on copies of those layouts and the scripts of ``32312e5``, on four
threads.

Counting
--------

The script reads ``synth.v`` and the DEF of every stage. A final cell belongs
to the earliest stage from which it stays in every later layout. A cell of the
netlist that stays throughout is synthesized logic, however often it was
resized. Every other cell falls in exactly one class by its name or master:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Taps and end caps
     - ``TAP_*``, ``PHY_EDGE_ROW_*``
   * - Port buffers
     - ``input<n>``, ``output<n>``
   * - Tie cells
     - ``TIEHI`` and ``TIELO`` added after synthesis
   * - Gated scan outputs
     - ``scan_out_gate_*``
   * - Placement buffers
     - ``rebuffer<n>`` inserted by the timing-driven global placement
   * - Slew, load and wire repair
     - ``load_slew<n>``, ``max_length<n>``, ``wire<n>``
   * - Setup repair buffers
     - ``rebuffer<n>`` inserted by ``repair_timing``
   * - Setup repair, rebuilt logic
     - ``remap<n>``, the gates of logic cones that setup repair rewrote
   * - Clock tree cells
     - ``clkbuf_*``, ``rx_capture_buf_*``, ``axi_clk_delay<n>``
   * - Hold buffers
     - ``hold<n>``

Global placement and setup repair both name their buffers ``rebuffer<n>``. The
router numbers the cells that one session adds from one counter, and the
placement stage runs global placement before its repairs. A ``rebuffer`` of
that stage numbered below the first slew repair cell or tie cell of the stage
therefore came from the placement. A replay of ``flow/place.tcl`` on a copy of
the top's ``3_scan`` layout, with a DEF written after each step, confirmed the
split for the top. It gave the stored ``4_place`` layout exactly:

.. list-table::
   :header-rows: 1

   * - Step of the top's placement stage
     - Added
     - Removed
     - Resized
   * - ``buffer_ports``
     - 321
     -
     -
   * - timing-driven ``global_placement``
     - 16,751 buffers
     -
     - 6,743
   * - scan stitching, ``repair_design`` and tie cells
     - 600 (588 buffers, 9 tie cells, 3 scan output gates)
     -
     - 32
   * - ``repair_timing -setup``
     - 3,398 (327 rebuilt gates)
     - 2,939
     - 12,990

The 14,315 placement buffers that remain at the end of the stage are numbered
322 to 24,102, below the first tie cell of the repair (24,103). The partition
was not replayed.

Swapped flops and sized clock gates keep their names and count as the cells
that they were. The stage tables list them. Fillers, the SRAMs and the
partitions are left out, and the fillers are given per stage. Taps and end
caps are a class, but the README's placed counts leave them out, and so does
the line under each table. A cell that no class takes stops the script with a
failure, and so does a missing layout or an unparsed line. ``make
cell-classes-cases`` shows a stray buffer refused
(``tests/cases/cell_classes_stray``).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Grid
     - Placement
     - Clock tree
     - Routing
     - ECO
     - Final
   * - Synthesized logic
     - 52,134
     -
     -
     -
     -
     -
     - 52,134
   * - Taps and end caps
     -
     - 5,534
     -
     -
     -
     -
     - 5,534
   * - Port buffers
     -
     -
     - 338
     -
     -
     -
     - 338
   * - Tie cells
     -
     -
     - 107
     -
     -
     -
     - 107
   * - Gated scan outputs
     -
     -
     - 5
     -
     -
     -
     - 5
   * - Placement buffers
     -
     -
     - 3,858
     -
     -
     -
     - 3,858
   * - Slew, load and wire repair
     -
     -
     - 14
     - 4
     - 12
     -
     - 30
   * - Setup repair buffers
     -
     -
     - 366
     - 170
     - 105
     -
     - 641
   * - Setup repair, rebuilt logic
     -
     -
     - 374
     - 631
     - 53
     -
     - 1,058
   * - Clock tree cells
     -
     -
     -
     - 1,341
     -
     -
     - 1,341
   * - Hold buffers
     -
     -
     -
     - 1,926
     - 574
     - 421
     - 2,921
   * - Total
     - 52,134
     - 5,534
     - 5,062
     - 4,072
     - 744
     - 421
     - 67,967

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells after
     - Added
     - Removed
     - Resized
     - Swapped or sized
     - Fillers
   * - Floorplan
     - 53,217
     -
     -
     -
     -
     -
   * - Grid
     - 58,751
     - 5,534
     -
     -
     -
     -
   * - Scan swap
     - 58,751
     -
     -
     -
     - 24,767 flops to scan flops
     -
   * - Placement
     - 63,941
     - 5,815
     - 625
     - 5,717
     -
     -
   * - Clock tree
     - 67,039
     - 4,138
     - 1,040
     - 4,480
     - 492 clock gates
     -
   * - Routing
     - 67,546
     - 744
     - 237
     - 3,507
     -
     - 437,552
   * - ECO
     - 67,967
     - 421
     -
     - 4
     -
     - 436,540
   * - Final
     - 67,967
     -
     -
     -
     -
     - 436,540

That is 67,967 cells, 62,433 without taps and end caps, from 53,217
synthesized. The partition grows by 9,216 cells (17%). Of the synthesized
cells 52,134 remain, and setup repair removed or rewrote the other 1,083. The
largest additions are the placement buffers (3,858), the hold buffers (2,921,
of them 1,926 at the clock tree stage) and the clock tree (1,341 cells, with
its 492 clock gates sized to ``ICGx3``). The partition's hold buffers were not
traced to their paths.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Grid
     - Placement
     - Clock tree
     - Routing
     - ECO
     - Final
   * - Synthesized logic
     - 34,212
     -
     -
     -
     -
     -
     - 34,212
   * - Taps and end caps
     -
     - 14,206
     -
     -
     -
     -
     - 14,206
   * - Port buffers
     -
     -
     - 321
     -
     -
     -
     - 321
   * - Tie cells
     -
     -
     - 9
     -
     -
     -
     - 9
   * - Gated scan outputs
     -
     -
     - 3
     -
     -
     -
     - 3
   * - Placement buffers
     -
     -
     - 13,079
     -
     -
     -
     - 13,079
   * - Slew, load and wire repair
     -
     -
     - 389
     - 4
     - 6,183
     - 283
     - 6,859
   * - Setup repair buffers
     -
     -
     - 2,459
     - 1,058
     -
     -
     - 3,517
   * - Setup repair, rebuilt logic
     -
     -
     - 234
     - 389
     - 97
     -
     - 720
   * - Clock tree cells
     -
     -
     -
     - 623
     -
     -
     - 623
   * - Hold buffers
     -
     -
     -
     - 480
     - 25
     - 47
     - 552
   * - Total
     - 34,212
     - 14,206
     - 16,494
     - 2,554
     - 6,305
     - 330
     - 74,101

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells after
     - Added
     - Removed
     - Resized
     - Swapped or sized
     - Fillers
   * - Floorplan
     - 34,825
     -
     -
     -
     -
     -
   * - Grid
     - 49,031
     - 14,206
     -
     -
     -
     -
   * - Scan swap
     - 49,031
     -
     -
     -
     - 10,737 flops to scan flops
     -
   * - Placement
     - 67,162
     - 18,454
     - 323
     - 5,127
     -
     -
   * - Clock tree
     - 67,592
     - 2,561
     - 2,131
     - 11,195
     - 48 clock gates
     -
   * - Routing
     - 73,773
     - 6,305
     - 124
     - 6,092
     -
     - 1,544,655
   * - ECO
     - 74,101
     - 330
     - 2
     - 38
     -
     - 1,543,206
   * - Final
     - 74,101
     -
     -
     -
     -
     - 1,543,206

That is 74,101 cells, 59,895 without taps and end caps, from 34,825
synthesized. The top grows by 25,070 cells (72%):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Share of the growth
   * - Placement buffers
     - 13,079
     - 52%
   * - Slew, load and wire repair
     - 6,859
     - 27%
   * - Setup repair buffers and rebuilt logic
     - 4,237
     - 17%
   * - Clock tree cells
     - 623
     - 2%
   * - Hold buffers
     - 552
     - 2%
   * - Port buffers, tie cells, gated scan outputs
     - 333
     - 1%
   * - Synthesized cells taken out by repair
     - -613
     - -2%

Repair adds 24,175 of the 25,683 cells that the flow adds, and hold buffers
only 552, so the cause below is traced for the repair.

Cause of the top's growth
-------------------------

Each of the top's 24,727 repair cells (placement, slew, setup, rebuilt logic
and hold) was given the worst path through its output on the routed top, by
setup at SS, and hold buffers by the earliest hold path. The timer read the
top's final database and ``final.spef`` with the partition's SS view. The
paths fall into these groups by their start and end points:

.. list-table::
   :header-rows: 1

   * - Path group
     - Cells
     - Placement
     - Slew
     - Setup
     - Hold
   * - Partition outputs (``po_*``, ``sk_*``, ``rb_*``) to the first spine
       stage
     - 6,264
     - 1,878
     - 3,162
     - 1,224
     - 0
   * - From a spine stage to the next stage, the merge, the sketch queues,
       the bridge and the partition inputs
     - 3,810
     - 2,198
     - 1,125
     - 442
     - 45
   * - Bridge and resets into the spine and the partitions
     - 859
     - 392
     - 401
     - 41
     - 25
   * - Sketch writes into its SRAMs
     - 4,612
     - 3,449
     - 412
     - 751
     - 0
   * - SRAM read data into the sketch
     - 1,164
     - 202
     - 541
     - 421
     - 0
   * - Sketch logic and record queues
     - 4,838
     - 3,062
     - 496
     - 966
     - 314
   * - Register port (AXI slave, bridge)
     - 1,051
     - 595
     - 135
     - 162
     - 159
   * - Frame stream to the west pins
     - 538
     - 154
     - 299
     - 85
     - 0
   * - Other ports and resets
     - 70
     - 35
     - 3
     - 23
     - 9
   * - No timed path (``scan_en`` tree, scan ports)
     - 1,521
     - 1,114
     - 285
     - 122
     - 0
   * - Total
     - 24,727
     - 13,079
     - 6,859
     - 4,237
     - 552

**Spine.** The first three groups, 10,933 cells or 44%, are the spine. The
cells follow the distance that each signal crosses, at about one cell per
25 um, and the spine's stages are not spread along the spine. The placer
draws all three stages of ``g_spine[3]`` to x = 246 to 432 um (stage 0, 1 and
2 at a mean x of 387, 331 and 301 um), while the north pins of ``u_port3`` lie
at x = 615 to 810 um. Each output of ``u_port3`` thus crosses up to 400 um
to its first stage in one cycle, and the next stages sit only about 50 um
apart. ``u_port1``, whose stage lies right above its pins, needs no repair
cell:

.. list-table::
   :header-rows: 1

   * - Partition outputs (``po_*``)
     - Pin to first stage, median (um)
     - Largest (um)
     - Repair cells on a path, median
     - Worst setup slack (ps)
   * - ``u_port0``
     - 152
     - 205
     - 7
     - +9.2
   * - ``u_port1``
     - 10
     - 71
     - 0
     - +91.2
   * - ``u_port2``
     - 140
     - 182
     - 6
     - +7.6
   * - ``u_port3``
     - 291
     - 349
     - 11
     - +8.5

The worst path of ``u_port3``, ``u_port3/po_eop`` to
``g_spine[3].u_spine.g_stage[0].main_beat[26]`` (setup slack +8.5 ps),
spends 442 ps of the 709 ps cycle between the pin and the register:

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
     - Arrival (ps)
   * - ``u_port3/po_eop``, pin at x = 705 um
     - partition
     - 641.9
   * - 3 wire and 2 slew buffers within 11 um of the pin (routing, ECO)
     - ``BUFx2``
     - 779.9
   * - 9 placement buffers, about 31 um apart, to x = 443 um
     - ``BUFx2``, ``BUFx3``
     - 1,021.7
   * - two gates of the stage's input mux
     - ``AO32x1``
     - 1,083.9
   * - ``main_beat[26]`` at x = 411 um, required
     - ``SDFHx1``
     - 1,092.4

**Sketch.** The next three groups, 10,614 cells or 43%, are the sketch. Its 16
SRAMs stand in one row 392 um long (x = 92 to 484 um), and the write row of an
update reaches all of them from one register bank. ``r6_new`` and
``r6_index`` alone start 3,787 of the 4,612 cells on the way to the 2,048
``wd_in`` pins. These paths carry a median of 6 repair cells (at most 19) and
keep at least 44.5 ps of slack, so the cells serve slew and load more than
time. The sketch's 512-bit data stages (``r2_data`` to ``r7_data``) follow the
SRAMs across x = 155 to 417 um, and the logic between them and the read data
are buffered in the same way. A typical write, ``r6_new[116]`` to ``wd_in[20]``
of copy 1, row 3, half 1, passes 11 repair cells and 4 gates and arrives at
998.3 ps with +63.0 ps of slack.

**Routing.** The routing and ECO stages add 6,466 slew, load and wire cells
once the global routes are known. The repair at routing found 4,230 long wires
and 4,588 nets into or over the partitions and SRAMs that need sharper edges,
against 713 and 1 at placement. Half of these cells (3,285) stand within 10 um
of the partitions' north edge, stacked at the partition pins as in the path
above.

**Hold.** Of the 552 hold buffers, 380 sit on scan links into ``SI`` pins, 289
of them inside the sketch's record queues, and 136 on the AXI data and address
inputs, whose registers see ``axi_clk`` at 449.2 ps against the 397.5 ps mean
arrival that the input delays count from. No group points at skew between the
``axi_clk`` and ``core_clk`` trees or at SRAM hold.

Trial with the placement's buffers left out
-------------------------------------------

The whole top flow was replayed from the stored ``3_scan`` layout with
``global_placement -timing_driven -keep_resize_below_overflow 0``, so that the
placer leaves the netlist alone and the repairs buffer the final placement.
The flow's own final reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``32312e5``
     - Trial
   * - Cells without taps and end caps
     - 59,895
     - 59,303
   * - Placement buffers
     - 13,079
     - 0
   * - Slew, load and wire repair
     - 6,859
     - 15,537
   * - Setup repair buffers and rebuilt logic
     - 4,237
     - 8,150
   * - Hold buffers
     - 552
     - 965
   * - Clock tree cells
     - 623
     - 501
   * - Setup WNS ``core_clk``, ``axi_clk`` (ps)
     - +6.7, +133.1
     - +9.0, +96.0
   * - Hold WNS ``core_clk``, SS and FF (ps)
     - +6.0
     - +6.1

The count moves by 1%. The buffers follow the distances of the layout and not
the placer's early repair, so keeping that repair is not the cause. The trial
was not signed off.

Cause and fix
-------------

The top grows because its repairs buffer long wires, not because of hold. The
spine carries the partitions' 304 outputs and inputs each from the partition
row to the west leg, up to 400 um in the first cycle, and the sketch spreads
its write rows over a 392 um row of SRAMs. Both are buffered at a pitch of
about 25 to 31 um with ``BUFx2`` and ``BUFx3`` cells, and routing adds stacks
of buffers at the partition pins. The top's count stays under its locked limit,
which holds the synthesized count (34,825) under 60,000, and the plan takes
about 59,900 placed cells for the top. These changes would shrink it, and none
was tried:

- Place the spine's stages along the spine, stage 0 of each partition at its
  own pins and the later stages at even steps toward the west leg. That keeps
  every hop within one cycle without setup repair (1,224 setup cells in the
  first group), though the repeaters for the distance remain.
- Give the partition's output pins a stronger buffer inside the partition, so
  that the top's routed repair needs no stack at each pin (about 3,300 cells).
- Allow the repairs a longer repeater pitch with larger buffers on the spine
  and sketch nets, and compare cell count and area.
- Register the sketch's write row once for each SRAM pair, beside the pair.
  That cuts the fan-out of ``r6_new`` and ``r6_index`` across the row, but it
  changes the frozen RTL and needs a reason under the freeze.

Not checked
-----------

The partition's 2,921 hold buffers were not traced, and its placement stage
was not replayed, so its split between placement and setup buffers rests on
the numbering alone. A repair cell on paths of several groups counts once,
under its worst path. Sign-off was not run on these layouts for this record.

Limit of the top
----------------

Release 1.1 holds the top to 45,000 cells without taps and end caps. The
layouts of ``a5c756d``, from which release 1.0 was signed off, hold 57,611.
``make cell-classes`` prints the top's count beside the limit and the 1.0
figure and fails above the limit, so it fails on those layouts::

  urt_quad: 57,611 cells without taps and end caps, limit 45,000 (release 1.0: 57,611): FAIL

The top's final cells by class in the two builds, from ``make cell-classes``:

.. list-table::
   :header-rows: 1

   * - Class
     - ``32312e5``
     - ``a5c756d``
   * - Synthesized logic
     - 34,212
     - 34,231
   * - Taps and end caps
     - 14,206
     - 14,126
   * - Port buffers
     - 321
     - 461
   * - Tie cells and gated scan outputs
     - 12
     - 12
   * - Placement buffers
     - 13,079
     - 12,642
   * - Slew, load and wire repair
     - 6,859
     - 5,462
   * - Setup repair buffers
     - 3,517
     - 2,866
   * - Setup repair, rebuilt logic
     - 720
     - 663
   * - Clock tree cells
     - 623
     - 424
   * - Hold buffers
     - 552
     - 850
   * - Without taps and end caps
     - 59,895
     - 57,611

``make cell-classes-cases`` also refuses a crowded top of 45,003 cells. Its
layouts are written by ``tests/cases/cell_classes_crowded.py`` into
``CELL_CASES`` (``build/cell_cases`` unless you set it), because 45,000 cells
in every stage's layout are too large to keep in the repository.

Power by class
--------------

The top's power is split by the same classes. ``scripts/power_classes.py``
reads the per-instance power table of the sign-off's power check
(``signoff/urt_quad/power/instances.tsv`` in the build folder, at TT on the
workload run in the func mode) and the level's layouts, and gives each
instance the class that the cell accounting gives it. Synthesized cells are
split by their cell name into flops and clock gates and the remaining logic.
The partitions appear in the table without power, so each one is counted with
the ``power_mw`` of the partition's own sign-off run. Each SRAM is counted with
the estimate ``power.macro_mw`` of ``signoff/urt_quad.toml`` on top of its
Liberty power, as the sign-off counts it, and the sum then equals the top's
``power_mw``. ``make power-classes`` runs the script on ``CELL_BUILD``. For
the tables below, run it directly with ``--rst``. A missing file, an unparsed
line, an instance that no class takes and a table whose cells differ from the
final layout stop the script with a failure. ``make power-classes-cases``
shows a stray instance refused (``tests/cases/power_classes_stray``).

The tables are the output of ``scripts/power_classes.py --rst`` on the clean
build of ``a5c756d`` behind release 1.0: its layouts, the power table of its
sign-off run and the partition's 33.902 mW from the same run. The sign-off
reported 193.5 mW for the top.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock tree cells
     - 424
     - 2.056
     - 4.533
     - 0.015
     - 6.604
   * - Synthesized flops and clock gates
     - 10,789
     - 14.458
     - 0.065
     - 0.006
     - 14.530
   * - Synthesized logic
     - 23,442
     - 0.136
     - 0.155
     - 0.016
     - 0.307
   * - Port buffers
     - 461
     - 0.043
     - 0.148
     - 0.005
     - 0.197
   * - Tie cells
     - 9
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Gated scan outputs
     - 3
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Placement buffers
     - 12,642
     - 0.139
     - 0.288
     - 0.082
     - 0.508
   * - Slew, load and wire repair
     - 5,462
     - 0.092
     - 0.160
     - 0.027
     - 0.279
   * - Setup repair buffers
     - 2,866
     - 0.037
     - 0.065
     - 0.019
     - 0.121
   * - Setup repair, rebuilt logic
     - 663
     - 0.002
     - 0.003
     - 0.002
     - 0.007
   * - Hold buffers
     - 850
     - 0.013
     - 0.003
     - 0.000
     - 0.017
   * - Taps, end caps and fillers
     - 1,502,794
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - SRAM macros, Liberty
     - 16
     - 4.418
     - 0.000
     - 2.062
     - 6.480
   * - SRAM estimates
     - 16
     -
     -
     -
     - 28.800
   * - Partitions, their own runs
     - 4
     -
     -
     -
     - 135.609
   * - Total
     -
     -
     -
     -
     - 193.459

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share of the top's own
   * - Clock tree
     - 6.604
     - 11.4 %
   * - Registers and logic
     - 15.034
     - 26.0 %
   * - Repair cells
     - 0.932
     - 1.6 %
   * - SRAMs, Liberty and estimates
     - 35.280
     - 61.0 %
   * - Taps, end caps and fillers
     - 0.000
     - 0.0 %
   * - Top's own
     - 57.850
     - 100.0 %
   * - Partitions
     - 135.609
     -
   * - Total
     - 193.459
     -

The top's own cells and SRAMs draw 57.850 mW, 30% of the total, and the four
partitions the other 135.609 mW. The SRAMs take 61% of the top's share, and
28.800 mW of it is the estimate rather than the memories' views. The 10,737
scan flops draw 14.477 mW, nearly all of it internal power at their clock
pins, and the clock tree 6.604 mW. The 22,483 repair cells draw only
0.932 mW, 1.6% of the top's share and 0.5% of the total. If the 12,611 cells
that the 45,000 limit asks for come out of the repair classes, they save well
under 1 mW. The top's power follows its flops, clock tree and SRAMs, not its
buffers.

The split was made for the layouts of ``a5c756d`` alone. The release 1.1
layouts have not been signed off, so no figures after the change are given
here. The activity of the sign-off's power check comes from a simulation
without cell delays, so glitch power is missing from every class, and the
SRAM figures are estimates.
