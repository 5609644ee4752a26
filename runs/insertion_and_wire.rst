Clock insertion and wire length of the top, 1.0 against 1.1
============================================================

The quad top ``urt_quad`` takes ``core_clk`` in on its west edge and carries
it through a chain of repeaters to the middle of the top near x = 420 um,
where the tree branches to the four partition pins and to the 10,566
registers and 16 SRAMs of the top. With the partition unchanged, release 1.1 (layouts
of ``887ea57``) reaches the partition pins about 50 ps later than release 1.0
(layouts of ``a5c756d``), and its routed wire is 7% longer. This record gives
the cause of each change, the trials that confirm them and the fix.

The 1.0 layout was rebuilt from a clean clone of ``a5c756d`` with the
partition of ``887ea57``'s build copied in, by ``make THREADS=4
urt_quad.final``. Its ``final.def`` is byte for byte the one that release 1.0
signed off (the same sha256 as in that sign-off's inputs). The partition's layouts and views are identical in every build
below.

Figures come from router sessions on each build's ``final.odb`` and
``final.spef`` at SS with the partition's ``urt_port_SS.lib``, which follow
``core_clk`` from its port through every cell of the tree and read the late
rising arrival at each cell and sink. These read about 0.3 ps below the flat
clock check (``checks/clock_tree.tcl``), which gave 311.1 to 318.0 ps for 1.1.
Wire figures come from the routed segments of each ``final.def``. Their sums
equal the sign-off's ``wire_length_um`` of both releases. Nets joined by
buffers that the flow added are taken as one connection and classed by the
cells at its ends: clock nets first, then ``g_spine*``, then
``u_flow_sketch*``, then the rest. Each connection's route is compared with
the bounding box of its ends. Cell counts are those of
``scripts/cell_classes.py`` at ``887ea57``, without taps and end caps.

Clock insertion
---------------

Every build reaches each partition pin through seven cells. These are the
buffer at the port, four repeaters of one load each (hops of 95 to 136 um
along y = 220 to 255 um), a branch buffer and a leaf buffer. The hops and
their routes are alike in both releases, and none of the tree's nets with one
load is routed more than 20 um over its bounding box. What changed is the size of the four repeaters, and the
partition pins follow them.

.. list-table:: Partition pins at SS, 1.0 against 1.1
   :header-rows: 1

   * - Pin
     - Arrival 1.0 (ps)
     - Arrival 1.1 (ps)
     - Cell delay 1.0, 1.1 (ps)
     - Wire delay 1.0, 1.1 (ps)
   * - ``u_port0/core_clk``
     - 268.3
     - 317.7
     - 169.5, 192.9
     - 87.9, 111.6
   * - ``u_port1/core_clk``
     - 249.5
     - 314.2
     - 166.4, 201.5
     - 72.2, 99.5
   * - ``u_port2/core_clk``
     - 264.3
     - 310.8
     - 168.8, 199.4
     - 84.6, 98.2
   * - ``u_port3/core_clk``
     - 265.5
     - 311.0
     - 169.0, 199.4
     - 85.6, 98.4

.. list-table:: The tree, 1.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Repeaters from the port
     - BUFx12f, BUFx12f, BUFx12f, BUFx16f
     - BUFx6f, BUFx6f, BUFx8, BUFx12f
   * - Arrival at the branch buffers
     - 187.8 to 202.3 ps
     - 230.7 to 240.9 ps
   * - Net from the last repeater to the branches
     - 295.5 um
     - 372.4 um
   * - Cells on a top register's path
     - 12 to 15
     - 14 to 16
   * - Top registers' arrival, mean
     - 468.2 to 501.6 ps, 489.5 ps
     - 561.5 to 574.9 ps, 568.7 ps
   * - Cells that drive registers, and their mean load
     - 295, 35.8 registers
     - 451, 23.4 registers
   * - Clock tree cells, clock wire
     - 424, 22,245 um
     - 603, 20,937 um

The weaker repeaters cost about 41 ps before the branches, and the cells
below them about 10 ps more. The top's own registers sit one level deeper and come 79 ps
later. Along their paths the cells take 412 ps against 349 ps and the wires
143 ps against 130 ps. The tree is therefore later in its cells, not in its
routes.

The tree builder chose these cells from its inputs, and two of them changed
in 1.1. The spine stages stand in boxes (``flow/urt_quad.regions.tcl``), and
the estimates read the extraction rules (``tools/router_settings.tcl``).
``flow/cts.tcl`` sets the clock wire to M5's values for the tree and then
sources the router settings again, which puts the rules back in force before
``clock_tree_synthesis`` runs. At the top the tree is therefore built on the
rules and not on the values that ``cts.tcl`` states, as ``5_cts.log`` of
``887ea57`` shows. Each of the two changes alone gives 1.0's repeaters and
256 to 272 ps at the pins (trials below). With both, the builder weakens the
repeaters and adds a level.

The clock tree stage alone was rerun on fixed placements, to see which input
moves the repeaters. These runs stopped at ``5_cts`` and were not routed.

.. list-table:: Clock tree stage on fixed placements
   :header-rows: 1

   * - Placement
     - Settings at the tree
     - Tree buffers
     - Levels
     - Repeaters
   * - ``887ea57``
     - as built (rules, noise cures off)
     - 572
     - 16
     - x6f, x6f, x8, x12f
   * - ``887ea57``
     - M5 values of ``cts.tcl``
     - 476
     - 15
     - x12f, x12f, x12f, x16f
   * - ``887ea57``
     - rules, noise cures on
     - 579
     - 18
     - x12f, x12f, x12f, x12f
   * - ``a5c756d``
     - as built (M5 values, noise cures on)
     - 396
     - 15
     - x12f, x12f, x12f, x16f
   * - ``a5c756d``
     - rules
     - 514
     - 15
     - x12f, x12f, x12f, x12f
   * - ``a5c756d``
     - noise cures off
     - 396
     - 15
     - x12f, x12f, x12f, x16f

Wire length
-----------

.. list-table:: Routed wire by class (um)
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - Change
   * - Clock
     - 22,245
     - 20,937
     - -1,308
   * - Spine
     - 153,039
     - 196,115
     - +43,076
   * - Sketch
     - 298,366
     - 284,433
     - -13,933
   * - Others
     - 299,923
     - 324,164
     - +24,241
   * - All
     - 773,573
     - 825,649
     - +52,076

.. list-table:: Routed wire by layer (um)
   :header-rows: 1

   * - Layer
     - 1.0
     - 1.1
     - 1.1 without spine boxes
   * - M2
     - 165,720
     - 132,289
     - 135,215
   * - M3
     - 104,820
     - 103,830
     - 104,294
   * - M4
     - 215,975
     - 228,882
     - 227,673
   * - M5
     - 69,259
     - 94,626
     - 85,818
   * - M6
     - 194,900
     - 226,464
     - 210,189
   * - M7
     - 22,898
     - 39,557
     - 39,947

The growth lies in where the ends stand, not in the routes. The bounding
boxes of all connections grew from 702,574 to 737,311 um, and the route over
them from 70,999 to 88,338 um (9.2% and 10.7% of the wire). Two-pin nets
routed more than 20 um over their box went from 17 (467 um in all) to 102
(3,168 um).

Three causes add up to the change, and none is a fault of the router.

- The spine boxes add 22,513 um (trial without them), which is 29,082 um
  more on the spine and a little less elsewhere. The spine nets at the partition pins stayed at 59,292 and 56,010 um,
  while those between stages and on to the merge, the sketch queues and the
  bridge grew from 93,746 to 140,105 um with their boxes from 90,739 to
  128,611 um. The boxes space the stages at equal hops, where 1.0 had the
  later stages of a port close together, and these longer hops run on M5 and
  M6.
- The router settings add the rest, about 28,500 um, mostly outside the
  spine. Without the noise cures' buffers, long nets run unbroken on M4 to M7
  in place of short pieces on M2 (M2 -30,505 um, M4 to M7 +60,595 um from 1.0
  to the trial without boxes), and the vias fall by 11% (sign-off). Leaving
  the cures off does not lengthen the wire, since turning them back on adds
  21,217 um. The lengthening therefore comes with the estimates from the
  extraction rules, which no trial took out alone.
- The 16 ps hold margin adds 1,036 um (trial at 6 ps).

Trials
------

Each trial is a build of ``887ea57``'s top (``make THREADS=4
urt_quad.final``) with one change undone and the partition of ``887ea57``.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Clock tree cells
     - Setup, hold (flow, ps)
     - Top to pins (ps)
     - Top registers, mean (ps)
     - Wire (um)
   * - 1.0 (``a5c756d``)
     - 57,611
     - 424
     - +18.7, +6.3
     - 249.5 to 268.3
     - 489.5
     - 773,573
   * - 1.1 (``887ea57``)
     - 43,256
     - 603
     - +41.5, +16.0
     - 310.8 to 317.7
     - 568.7
     - 825,649
   * - Tree on the M5 values: ``cts.tcl`` sources the router settings after
       ``clock_tree_synthesis``
     - 42,733
     - 505
     - +35.6, +16.0
     - 256.0 to 264.2
     - 471.2
     - 822,790
   * - No spine boxes
     - 43,889
     - 609
     - +13.9, +16.1
     - 265.3 to 272.0
     - 502.0
     - 803,136
   * - Noise cures on, estimates from the rules kept
     - 61,908
     - 382
     - +26.8, +16.0
     - 389.5 to 412.0
     - 683.5
     - 846,866
   * - Hold margin 6 ps
     - 41,735
     - 603
     - +41.5, +6.1
     - 310.8 to 317.7
     - 568.7
     - 824,613

The trial at 6 ps has the same tree as 1.1, because the margin acts only in
the routed repair, and it repeats the area trial "no noise cures, spine
regions" of ``runs/top_area_trials.rst`` to the cell. With the noise cures on,
the repeaters go down to BUFx4 and the pins reach 390 to 412 ps, over the
350 ps share.

Faults and fix
--------------

The insertion is a fault of the flow, although it passes its limits.
``cts.tcl`` builds the tree on M5's values for a stated reason, and at the
top the router settings, which are meant for the estimates of signal wires,
replace them unseen. The result is 50 ps of the 350 ps share and about 100
clock cells for nothing in return. The fix is to source the router settings
in ``flow/cts.tcl`` after ``clock_tree_synthesis``, before the capture branch
and the ``axi_clk`` match, so that the tree is built on M5's values and the
balance and repair that follow keep the estimates from the rules. The first
trial above is that fix. It gives 256.0 to 264.2 ps to the pins and 42,733
cells, and costs 5.9 ps of the flow's setup figure. Its quad skew comes to about 64 ps
against 45 ps in 1.1 (limit 120 ps), from the partition's inside latency as
the flat check of 1.1 measured it.

The wire growth is not a fault. The spine boxes buy 27.6 ps of the flow's
setup figure and 633 cells for their 22,513 um, and the router settings are
what took the top from 57,611 to 43,256 cells (``runs/top_area_trials.rst``).
The wire length is a recorded figure with no limit.

Not checked
-----------

No trial was signed off, and none ran the crosstalk bound or the flat checks,
so the trials' skew and total insertion are estimates. The estimates from the
rules were not taken out alone, so their part of the wire is found by
difference. The trials do not add exactly, since each one changes the
placement that the others see. Power was not compared.

Make reaches the partition's stage stamps through ``views.hash`` even with the
partition's views named old (``-o``). The stamps hash the shared flow
scripts, so a stage of ``urt_port`` whose script a trial had edited reran in
the scratch build. Its layout came out byte for byte the same, and nothing
after it reran. A second ``make`` in the clone of ``a5c756d`` began to rebuild
the partition, because ``flow/open.tcl`` differs between the two commits, and
was stopped. The 1.0 layout above comes from the first run, which ran no stage
of the partition.

Release 1.2
-----------

``flow/cts.tcl`` reads the router settings after the tree since ``8e1e497``.
Under the transition limit that alone did not hold the trunk: on the layouts
of ``1a6c848`` the builder chose BUFx4 repeaters about 110 um apart on the way
to the partitions, and flat timing on the sign-off's extraction read 325.9 to
351.7 ps from the top's pin to the four partition pins, over the 350 ps share
at ``u_port3``. The top now builds its tree without BUFx4 (``2888433``). On a
build of that commit the pins read 287.0 to 296.1 ps, the total insertion
542.7 ps and the quad skew 54.9 ps (``make check-clocks``). Release 1.2's own
figures are in ``runs/release_1.2.rst``. These figures come from the
sign-off's extraction, which reads the trunks 8 to 14% higher than the
router's extraction that gave 1.1's 311 to 318 ps.
