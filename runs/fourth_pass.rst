Fourth pass: lane buffers, the top's IR drop and setup margin
==============================================================

This pass closes the two classes that kept the top from signing off at
``32312e5``: the port buffer rule on the 136 lane and lane reset ports, and
the static IR drop with every SRAM at the specification's power estimate. It
also finds why the top's setup slack read 6.5 ps worse at sign-off than in the
flow. The figures of the final layouts come from ``make signoff`` at
``a5c756d`` from a clean checkout (see the last section).

Static IR drop at the top
-------------------------

The top's whole run at ``a60ab66`` read 3.08% on VDD and 3.26% on VSS, worst
at a node in the middle of each partition. The command's current file
(``ir/VDD.current.csv``) shows how each partition's current enters the grid.
Each partition's VDD pin had 40 shapes, one per M6 strap, and the analysis
ties the partition's current to one node at the middle of each shape, all at
one x (for ``u_port1`` at x = 303.79 um)::

  M6,303.4430,4.0070,M6,303.7920,4.1240,3.889e-04
  M6,303.7920,4.1240,M6,308.8430,4.0070,6.769e-04
  M6,303.7920,4.1240,M7,303.5600,4.1240,6.550e-05

So about 1.1 mA per strap entered at one column and spread along a 0.288 um
M6 strap (0.38 ohm a square) to the stacks on either side, and then along M8
and M9 to the bump columns 27 to 38 um away. The four partitions read 21.6,
21.6, 13.5 and 6.6 mV in the order of their distance from the nearest VDD bump
column (x = 6.56 + 64.8 k um), and the top's own cells above ``u_port1`` were
pulled down with them (12.4 mV VDD, 14.0 mV VSS).

Within the partition the current reaches each M6 strap through its own M5
mesh, one strap every 5.4 um. The partition's LEF now gives each M6 supply
strap as abutting segments, one around each M5 strap of its net (1,440 shapes
a rail instead of 40, ``flow/abstract.tcl``). The metal is unchanged. The
analysis then feeds each partition's current where its mesh delivers it. No
change to the top's grid was needed, and the bump model is unchanged
(``doc/integration.rst`` states it as a requirement on the chip).

Worst static drop by region, ``--only ir`` with the partitions at 33.9 mW and
every SRAM at its estimate (before: the whole run at ``a60ab66``; after: the
same layouts with the new abstract, at ``ef24c28``):

.. list-table::
   :header-rows: 1

   * - Region
     - VDD before (mV)
     - VDD after (mV)
     - VSS before (mV)
     - VSS after (mV)
   * - Partitions' current nodes
     - 21.6
     - 1.3
     - 22.8
     - 1.4
   * - Top cells in the partition row
     - 12.3
     - 4.5
     - 13.9
     - 5.6
   * - Top cells in the west leg (x < 330 um)
     - 12.4
     - 8.9
     - 14.0
     - 9.8
   * - Top cells east of it
     - 7.5
     - 5.3
     - 10.2
     - 7.4
   * - Whole top (the command's figure)
     - 3.08%
     - 1.28%
     - 3.26%
     - 1.41%

The worst points are now the sketch's registers in the west leg
(``u_flow_sketch.r5_data[118]``, 8.93 mV; ``r7_data[118]``, 9.85 mV on VSS),
where the top's own current is densest.

Port buffers at the top
-----------------------

Each lane, ``rx_clk`` and lane reset port of the top now drives a BUFx4 RVT
buffer in R0 in the lowest row, right under the partition pin that it drives
(``flow/lane_buffers.tcl``, 140 buffers). The partitions moved nine rows
(2.43 um) north, and the floorplan runs the lowest row again under them after
the rows are cut, with taps placed at a 1 um vertical keep-out so that the row
stays. The outline is unchanged (811.94 x 369.09 um, 299,680 um2 against the
304,400 um2 goal). The buffers and their nets are dont_touch, so neither repair
nor the clock tree changes them. Two first tries failed: the lane buffers found
no free site because cutting the rows had taken the partitions' whole columns
out of the lowest row, and after the floorplan restored it the tap insertion
cut it again with its default keep-out.

The floorplan check (``make check``) now checks the row: one buffer per lane
port, one cell and orientation for all, in the lowest row within 0.6 um of its
pin, in lane order, and driving only the partition's pin. It refuses
``tests/cases/check_lane_buffer_moved.sed``, which moves one buffer of
``u_port2``.

The clock and its 33 lanes now each pass one equal buffer, where the clock
alone passed the tree's BUFx16f root before. Capture at the top's pins, flat
(before: ``doc/capture.rst`` at ``32312e5``; after: ``doc/capture.rst`` at ``a5c756d``). Port 0 is shown, and ports 1 to 3
read the same within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Edge, corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
     - Clock minus data before (ps)
     - Clock minus data after (ps)
     - Spread before / after (ps)
   * - rising, SS
     - +379.1
     - +307.8
     - +244.2
     - +323.2
     - 68.7 to 72.8
     - 26.9 to 31.0
     - 4.1 / 4.1
   * - falling, SS
     - +375.9
     - +304.2
     - +229.6
     - +294.9
     - 74.0 to 78.4
     - 31.4 to 35.8
     - 4.4 / 4.4
   * - rising, FF
     - +360.1
     - +314.6
     - +291.3
     - +340.6
     - 50.7 to 53.8
     - 15.4 to 18.5
     - 3.1 / 3.1
   * - falling, FF
     - +363.2
     - +314.2
     - +281.6
     - +332.9
     - 55.8 to 58.6
     - 16.3 to 19.2
     - 2.9 / 2.9

The clock now reaches the capture flops about 42 ps less ahead of the data,
because the lanes gained the same buffer as the clock, so setup and hold
margins are nearer each other. The spread over the 33 inputs is unchanged.

Setup at the top
----------------

The sign-off's worst setup path and the flow's were the same class before and
after: a partition's register read data into the spine stage of ``u_port3``,
whose spine registers sit far west of its pins, so the path crosses about
400 um behind a chain of repair buffers.

.. list-table::
   :header-rows: 1

   * - Layouts
     - Worst path at sign-off (func, SS)
     - Sign-off
     - Flow report
   * - ``32312e5``
     - ``u_port3/rb_rdata[5]`` to ``g_spine[3].u_spine.ack[38]``
     - +0.2 ps
     - +6.7 ps
   * - ``8e6f65d`` (lane buffers)
     - ``u_port3/rb_rdata[1]`` to ``g_spine[3].u_spine.ack[34]``
     - +12.2 ps
     - +18.7 ps

The gap is the extraction. Timed in one router session with one corner, the
same path reads +18.7 ps on the flow's SPEF and +12.2 ps on the sign-off's
SS SPEF, exactly the sign-off's figure, so the libraries, derates and the
partition's view are the same in both. The sign-off extracts with the same
rules file in OpenROAD and reads 10 to 13% more capacitance on the top's clock
and spine nets (``clknet_4_0_0_core_clk``: 40.1 fF against 35.5 fF), which
makes ``u_port3/core_clk`` 17.8 ps later and the data later by more than the
capture clock. The top's routed repair now keeps 12 ps of setup in hand
instead of 5 (``flow/eco.tcl``), so a sign-off reading 6.5 ps worse still
leaves at least 5 ps. The partition keeps 5 ps, because its sign-off reads
better than its flow (+18.6 ps against +12.2 ps).

Cell accounting
---------------

``runs/cell_accounting.rst`` breaks both levels down by class and stage. The
top's growth is repair on long wires, not hold buffers (552). Its spine stages
of ``u_port3`` stand up to 400 um west of the partition's pins, and the sketch's
write row fans out to 2,048 SRAM data pins; the two account for 87% of the
top's repair cells. With the lane buffers the top came out at 57,611 placed cells (from 59,895),
most of the difference in repair. Placing the spine stages next to their
partitions is left for a later pass.

Sign-off run
------------

``make signoff`` ran from a clean clone of ``a5c756d`` in 102 minutes, and all
21 of its steps passed. Its layouts are identical to those of the runs above
(the same ``final.def`` at both levels).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``urt_port``
     - ``urt_quad``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks, levels included
   * - Setup, func, SS
     - +18.6 ps
     - +12.2 ps
   * - Hold, FF
     - +4.8 ps
     - +4.1 ps
   * - Static IR drop, VDD / VSS
     - 0.55% / 0.50%
     - 1.45% / 1.68% (worst at ``clkbuf_9_0__f_core_clk`` in the west leg)
   * - Power (TT, workload run)
     - 33.9 mW
     - 193.5 mW
   * - Placed cells (synthesized)
     - 62,433 (53,217)
     - 57,611 (34,825)
   * - Die area (goal)
     - 41,570 um2 (41,600)
     - 299,680 um2 (304,400)

Own checks: flat setup +12.2 ps, recovery +188.2 ps and hold +6.1 ps (FF);
capture met at every port and edge; insertion 262.4 ps in the partition, 249.8
to 268.6 ps from the top to the pins, 520.1 ps in all; skew 35.7 ps and
56.0 ps; ``axi_clk`` -10.8 ps from ``core_clk``; SLVT 7.6% and 15.4%; channels
10.0 um; IR sum 2.00% (VDD) and 2.18% (VSS); scan shift, equivalence, the
reset check, the floorplan check and the cell accounting pass, and each bad
input is refused. The lock was not compared there, because the clean clone
had no copy of the specification's limits beside it; the release runs below
compared it.

Report lines::

  SIGNOFF PASS urt_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS urt_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  ir drop/VDD pass 1.4496 % (at most 2), 10.1 mV at clkbuf_9_0__f_core_clk (167.184, 297.27)
  ir drop/VSS pass 1.6821 % (at most 2), 11.8 mV at clkbuf_9_0__f_core_clk (167.184, 297)
  electrical port_buffers pass 0 ports meet logic with no buffer or pad between
  goals die_area_um2 pass 2.9968e+05 (at most 3.044e+05)

Not run or not checked in this pass: the spine placement change above, and
an IR analysis with a current model other than the command's. The IR table
above comes from ``--only ir`` runs before the lane buffers; the final whole
run reads 1.45% and 1.68%, with the partitions nine rows further north.
