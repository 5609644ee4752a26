Area trials at the top
======================

Release 1.0 left the top with 57,611 placed cells of its own, 22,483 of them
added by repair (``runs/cell_accounting.rst``), against release 1.1's targets
of 45,000 cells and 7,450 um2 of cell area. These trials looked for the cause
in the layout and in the flow's settings. Every trial ran the top's stages
from placement to the final report on the top's scan layout of ``a5c756d``,
with the partition of ``a5c756d`` and the router at three or four threads.
The figures are the flow's own: cells without taps and end caps, repair cells
(``rebuffer``, ``load_slew``, ``max_length``, ``wire``, ``hold``, ``remap``),
and the worst setup and hold slack of ``core_clk`` from ``flow/final.tcl``.
None of the trials was signed off; the chosen one was then built and signed
off by ``make signoff`` (``runs/release_1.1.rst``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Cells after placement
     - Final cells
     - Repair cells
     - Setup, hold (ps)
     - Global-route overflow (edges)
   * - 1.0
     - as ``a5c756d``
     - 52,646
     - 57,611
     - 22,483
     - +18.7, +6.3
     - 104
   * - regions
     - spine stages in 30 x 12 um boxes, sketch write registers in 40 x 8 um
       boxes, estimates from the rules
     - 54,471
     - 60,617
     - 26,183
     - +13.9, +6.1
     - 1,498
   * - regions, taller
     - as above with 20 um tall spine boxes
     - 54,194
     - 61,054
     - 26,440
     - +13.6, +6.1
     - 334
   * - regions, stock estimates
     - both kinds of box, platform's wire values
     - 54,645
     - 63,821
     - 29,063
     - +12.4, +6.2
     - 1,580
   * - spine regions
     - spine boxes only, estimates from the rules
     - 54,382
     - 60,916
     - 26,424
     - +26.8, +6.1
     - 223
   * - spine bounds
     - spine boxes as wide as a hop, estimates from the rules
     - 55,871
     - stopped at routing
     - 
     - -291.9 after the clock tree
     - 11,653 edges short
   * - sketch boxes
     - write registers only, estimates from the rules
     - 52,837
     - 57,069
     - 22,247
     - +12.4, +6.1
     - 81
   * - rules
     - estimates from the extraction rules
     - 52,717
     - 56,729
     - 21,648
     - +12.6, +6.0
     - 98
   * - table aim
     - rules, and repair aimed at a sign-off by tables without crosstalk
     - 52,942
     - 55,998
     - 21,413
     - +28.4, +6.1
     - 47
   * - table aim, no early repair
     - as above, no repair inside global placement
     - 51,051
     - 56,718
     - 21,566
     - +12.8, +6.1
     - 1,153
   * - table aim, plain placement
     - as above, global placement not timing driven
     - 51,305
     - 56,467
     - 21,299
     - +16.1, +6.2
     - 1,601
   * - no noise cures
     - rules, noise cures off
     - 41,214
     - 42,123
     - 6,909
     - +32.6, +6.1
     - 1,156
   * - no noise cures, table aim
     - rules, noise cures off, table aim
     - 41,214
     - 42,262
     - 6,706
     - +18.0, +6.2
     - 1,187
   * - no noise cures, spine regions
     - rules, noise cures off, spine boxes
     - 40,507
     - 41,735
     - 6,982
     - +41.5, +6.1
     - 229
   * - no noise cures, sketch boxes
     - rules, noise cures off, write register boxes
     - 41,412
     - 42,319
     - 7,060
     - +26.9, +6.1
     - 1,217
   * - no noise cures, both boxes
     - rules, noise cures off, spine and write register boxes
     - 41,098
     - 42,053
     - 6,922
     - +13.9, +6.2
     - 284
   * - no noise cures, spine bounds
     - rules, noise cures off, spine boxes as wide as a hop
     - 41,154
     - stopped at routing
     -
     - -74.3 after the clock tree
     - congestion (``GRT-0116``)

Three more placements priced area against period in the placer
(``-spend_slack 1``, ``-area_per_period 0.3``, both) with both kinds of box
and stock estimates. They ended placement with 54,664, 54,521 and 54,472 cells
against 54,645, so the placer's price of area is not the cause. A first
placement that put each sketch row's data stages (811 registers a row) in a
box under its SRAMs missed setup by 219.8 ps at placement, because the
sketch's shared logic (queues, arbiter, register reads) was pushed out of the
boxes, and was not routed.

Cause
-----

The repair cells follow the router's noise cures. With them on, every net
into or over a hardened block (a partition or a sketch SRAM) is buffered until
its edges are sharper than about 71 ps. The routing stage of 1.0 reported::

  [INFO RSZ-9972] Found 4979 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 6549 buffers in 6130 nets.
  [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires
  with edges over 71.263. 308 pin(s) have such: ...

and the placer's own repair buffered the same nets for the same reason. That
puts a buffer every 30 to 40 um along the spine and one or two at every SRAM
data pin. The sign-off has no crosstalk analysis and asks only for Liberty's
slew, load and fanout limits, which the repair still keeps with the cures off.
The table aim (``set_signoff_aim -placed``) removes the router's buffering of
long nets but not the cures, which is why it saved only about 1,000 cells.

With the cures on, the spine boxes cost cells: the stages then sit in a
narrow channel that every repeater of the spine must share (overflow up to
1,498 edges), and each net is still cut by its length. With the cures off,
the boxes shorten the longest hop and save 388 cells and 8.9 ps of setup
slack over the same settings without them. The write register boxes of the
sketch save nothing in either case, because the data stages of each row
already stand under its SRAMs and the write registers follow them once the
cures no longer buffer the 2,048 data pins.

Where the repair cells end, by the first register or macro pin behind each
one (1.0 against the chosen trial, final layouts):

.. list-table::
   :header-rows: 1

   * - Last pin of the repaired path
     - 1.0
     - No noise cures, spine regions
   * - Spine stages (``skid_beat``, ``main_beat``)
     - 4,643
     - 714
   * - Sketch SRAM data pins (``wd_in``)
     - 2,711
     - 191
   * - Spine records, answers and requests
     - 3,062
     - 649
   * - Sketch queues (``stored_record``)
     - 1,064
     - 316
   * - All repair cells
     - 21,820
     - 5,954

Spine paths of the first placement
----------------------------------

Bit 70 of each port's beat (``po_data[42]``), bit 19 of its record and bit 3 of
its register answer, from the partition's pin to each register that follows,
after placement. Length is the Manhattan distance between the pin or
register and the next register; repair cells and gates are those on the path.

.. list-table::
   :header-rows: 1

   * - Hop
     - 1.0 length (um)
     - 1.0 repair cells
     - Regions length (um)
     - Regions repair cells
   * - ``u_port3`` pins to stage 0
     - 292.3
     - 6
     - 83.9
     - 0
   * - ``u_port3`` stage 0 to 1
     - 51.0
     - 1
     - 140.7
     - 2
   * - ``u_port3`` stage 1 to 2
     - 13.0
     - 0
     - 124.4
     - 0
   * - ``u_port3`` stage 2 to the merge
     - 93.7
     - 3
     - 92.9
     - 1
   * - ``u_port3`` pins to record stage 1
     - 269.4
     - 5
     - 122.8
     - 0
   * - ``u_port3`` last record stage to its sketch queue
     - 57.2
     - 2
     - 27.1
     - 0
   * - ``u_port3`` pins to answer stage 1
     - 280.9
     - 9
     - 189.4
     - 3
   * - ``u_port3`` last answer stage to the bridge
     - 130.9
     - 3
     - 127.0
     - 2
   * - ``u_port2`` pins to stage 0
     - 140.9
     - 2
     - 74.9
     - 0
   * - ``u_port2`` stage 0 to 1
     - 10.9
     - 0
     - 87.4
     - 0
   * - ``u_port2`` stage 1 to the merge
     - 92.1
     - 3
     - 77.9
     - 1
   * - ``u_port1`` pins to stage 0
     - 34.2
     - 0
     - 20.9
     - 0
   * - ``u_port0`` pins to stage 0
     - 171.9
     - 4
     - 120.3
     - 0
   * - ``u_port0`` stage 0 to the merge
     - 10.5
     - 0
     - 73.9
     - 0

The placer still pulls the answer registers (``ack``) of a stage toward the
bridge inside the box's width, which is why the answer's first hop stays
longer than the beat's. The 1.0 figures are from its placement with the noise
cures on; the regions figures from the chosen trial's placement.

Sketch writes
-------------

The netlist gives the sketch one write bank per row: ``r6_base[r]``,
``r6_new[r]`` and ``r6_index[r]`` drive the data and address pins of that
row's four SRAMs (copy A and B of both halves, two MY/R0 pairs side by side),
and only ``r6_valid`` and ``r6_copy`` reach all sixteen. No bank drives all
sixteen SRAMs, so the RTL keeps one bank per row. In 1.0 the data stages of
each row (``r2_data`` to ``r7_data``) already stood under their SRAMs (mean
x of 165, 244, 323 and 401 um against SRAM pairs centred at 131, 229, 328 and
427 um), while ``r6_new`` and ``r6_index`` sat near the middle (x of 257 to
303 um). The write register boxes that would pull them under their rows
gained nothing once the noise cures were off (last two trials above).

Not checked
-----------

The trials were timed by the flow only, and the cell area above is not the
sign-off's figure. Hold was read at the flow's SS and FF corners. The two
trials that stopped at routing were not pursued. No trial changed the
partition.
