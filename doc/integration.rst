Integration notes
=================

``urt_quad`` is delivered as one hardened block for each quad of the chip. It
contains four instances of the port partition ``urt_port`` (``u_port0`` to
``u_port3``) in a row along its south edge, and the frame merge, the sketch and
the register port of the quad between and above them. The lane pins of each
port are on the south edge under their partition, and every other signal pin
is on the west edge. The block takes one VDD/VSS pair on its M9 straps. Port
behaviour, the register map and the resets are given in the interface
specification (``doc/interface.rst``), and these notes cover what you need to
place, connect, power and constrain the block.

Outline
-------

The outline is an L shape in a rectangular bounding box of width to height
2.2:1. The downstream framer holds a notch in the northeast corner, 40% of the
width by 35% of the height, and the block places no cell, pin, wire or power
strap in it. The floorplan blocks the notch for placement and puts a routing
obstruction over it on every layer from M1 to M9. The rows under the notch end
a core margin short of it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``urt_quad``
   * - Bounding box
     - 807.624 x 367.200 um
   * - Notch
     - x from 484.596 um to the east edge, y from 238.680 um to the north
       edge (323.028 x 128.520 um)
   * - Core margin inside the die edge
     - 2.16 um
   * - Partitions
     - four, R0, 193.32 x 212.76 um each, 10 um apart

The figures are those of the routed layouts, measured on the layout
database. Take positions from the LEF of
the release that you integrate, not from this table.

The LEF gives the bounding box as the block's size and obstructs the whole box,
the notch included, on M1 to M9. It carries no shape that marks the notch as
free, so your floorplan must let the framer overlap the block's box in the
notch. Do not route over the block on any layer up to M9.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - South
     - Four groups of 35 lane pins, port 0 at the west end, each group under
       its own partition
     - 140
     - M5
   * - West
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``fs_*``
       (160), ``s_axi_*`` (122), ``scan_en``, ``scan_mode`` and the scan
       ports, above the partition row
     - 334
     - M4
   * - North, east and the notch's edges
     - none
     - 0
     -

Each lane group holds, from west to east, ``rx_dataP[0]`` to
``rx_dataP[15]``, ``rx_clkP``, ``rx_dataP[16]`` to ``rx_dataP[31]``,
``rx_ctlP`` and ``rx_rst_nP``, at the 1.152 um pitch of the partition's own
lane pins, each right below the partition pin that it feeds. On the west edge
the buses ``fs_data``, ``fs_port_id``, ``s_axi_awaddr``, ``s_axi_wdata``,
``s_axi_araddr`` and ``s_axi_rdata`` each stand together in bit order, bit 0
at the south end. The positions of the other west pins are chosen by the pin
placer for the shortest wires inside the block. ``make views`` lists every pin
by edge, in order along it, with its layer and centre
(``views/urt_quad/urt_quad.pins.txt``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - What you must provide
   * - ``core_clk``
     - 1.41 GHz (709 ps)
     - chip PLL
     - the clock at the west pin
   * - ``axi_clk``
     - 705 MHz (1,418 ps)
     - chip PLL, ``core_clk`` divided by two
     - its own pin, with its rising edges aligned to those of ``core_clk`` at
       the pins
   * - ``rx_clk0`` to ``rx_clk3``
     - 388.8 MHz (2,572 ps)
     - forwarded by the PHY quad with its lanes
     - each port's clock in its own lane group, asynchronous to the others

The block times the paths between ``axi_clk`` and ``core_clk`` as synchronous,
and its clock trees are built to keep the two within 30 ps of each other at
the registers. Any offset between the two at the pins comes out of the margin
of those paths, so you must include it when you time the block in the chip.
Each ``rx_clkP`` pin feeds a dedicated capture branch inside its partition, so
it must not be buffered apart from its data between the PHY and the block. All
other clock pairs are asynchronous and cross through synchronizers inside the
block.

The block's constraints use a setup uncertainty of 21 ps on ``core_clk``,
28 ps on ``axi_clk`` and 60 ps on each ``rx_clkP``, a hold uncertainty of 8 ps,
and a 5% derate (late 1.05, early 0.95) at every corner.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer inside the block, so you may assert and release it at any time.
Every clock that a reset clears must run for the whole of its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Clocks that must run
   * - ``core_rst_n``
     - all ``core_clk`` logic, both halves of each lane FIFO and the core half
       of the register bridge
     - 32 ``core_clk`` cycles
     - ``core_clk``, ``axi_clk`` and the four ``rx_clkP``
   * - ``axi_rst_n``
     - the AXI slave and both halves of the register bridge
     - 256 ``axi_clk`` cycles
     - ``axi_clk`` and ``core_clk``
   * - ``rx_rst_nP``
     - port P's lane capture and both halves of its lane FIFO
     - 16 ``rx_clkP`` cycles
     - ``rx_clkP`` and ``core_clk``

A typical start-up runs as follows.

1. Start ``core_clk``, ``axi_clk`` and the PHY clocks with every reset
   asserted.
2. Hold each reset for at least its minimum length, then release them in any
   order.
3. Wait for the hardware clear after ``core_rst_n`` (256 ``core_clk``
   cycles). Register accesses to the cleared memories are held until it ends,
   so software need not poll for the end.
4. Program the GEM table. Until an entry is valid, every fragment of its
   Port-ID is dropped and counted as unknown.

Hold a port's ``rx_rst_nP`` asserted for as long as its PHY clock does not
run, from power-up on, and release it no sooner than its minimum length after
the clock runs again. The port then ignores its lanes, and the other ports are
not affected. If ``rx_rst_nP`` is released while the clock does not run, the
write half of the port's lane FIFO keeps its power-up state, and the port can
take words that never arrived. Words that arrive on the lanes while
a port's rx reset or the core reset is asserted, or within 16 ``rx_clkP``
cycles after both end, may be lost. The AXI ready signals go low shortly
after ``axi_rst_n`` or ``core_rst_n`` falls, at the ``axi_clk`` edge that the
interface specification gives under Resets, and stay low while either is
asserted. A transfer cut off by a core reset is answered with SLVERR.

Port budgets
------------

The block is constrained in two modes, ``func`` with ``scan_en`` and
``scan_mode`` at 0 and ``shift`` with both at 1. The budgets below are what the
block leaves to the chip. Except on the lanes, they count from the mean clock
arrival at the block's port registers, so the capture and launch clocks
outside must be balanced to that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``: outside the block
     - ``shift``: outside the block
   * - ``rx_dataP``, ``rx_ctlP``
     - ``rx_clkP``, both edges
     - stable from 380 ps before to 380 ps after each edge at the pins
       (input delays of 906 ps max and 380 ps min on both edges, against the
       clock pin)
     - held still by the tester, not timed
   * - ``fs_*``
     - ``core_clk``
     - 250 ps in and out
     - 1.0 ns in and out
   * - ``s_axi_*``
     - ``axi_clk``
     - 780 ps in and out
     - 1.0 ns in and out
   * - ``core_rst_n``, ``axi_rst_n``, ``rx_rst_nP``
     - asynchronous
     - the release reaches the synchronizers within 709 ps, no hold check
     - 1.0 ns, against the clock of the logic that each clears. The budget
       reaches no register, because ``scan_mode`` holds the synchronizers'
       asynchronous clear off
   * - ``scan_in_*``, ``scan_out_*``
     - the chain's clock
     - hold only, with no budget outside (setup is timed in ``shift``)
     - 1.0 ns in and out; ``scan_in_rx`` against the falling edge

The hand-off SDC gives every budget against the clock pin that it names,
because a chip that reads the block as a cell has no register inside it to
count from. The sign-off timed the block with these budgets counted from the
mean clock arrival at its port registers, which comes later than the edge at
the pin by the insertion below. To place a budget as the sign-off timed it,
add the insertion of its clock and corner to an input delay and subtract it
from an output delay. The 250 ps output budget of ``fs_valid`` at SS, for example, is
250 - 524.8 = -274.8 ps against the ``core_clk`` pin. Every other budget,
those of the lanes and of the resets in ``func`` among them, was timed
against the pin as written.

.. list-table::
   :header-rows: 1

   * - Clock
     - Ports counted from the registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - ``fs_*``, ``scan_in_core``, ``scan_out_core``
     - 524.8
     - 422.2
     - 366.5
   * - ``axi_clk``
     - ``s_axi_*``, ``scan_in_axi``, ``scan_out_axi``
     - 534.5
     - 442.9
     - 393.6
   * - ``rx_clkP``
     - none, because the top has no ``rx_clkP`` register of its own
     -
     -
     -

Each figure is the mean, over the registers that the ports reach at the top,
of the clock's arrival midway between early and late, measured on the routed
layout of ``06d02d7`` (release 1.2) by ``make views``. The two clocks now
stay within 28 ps of each other at every corner (9.7, 20.7 and 27.1 ps at SS,
TT and FF), where the layout of
``887ea57`` had them 0.5, 25.9 and 48.1 ps apart at SS, TT and FF. On the layouts of ``a5c756d`` those
registers lay within 6 ps of each other. The same table heads each SDC file, with the ports
of each clock. The scan ports of the partitions are reached through the
partitions and are not counted.

The block's sign-off derated the arrival that it counted from, like any clock
path (on the layouts of ``a5c756d``, ``core_clk`` at SS arrived at 424.0 ps
early and 490.3 ps late), so a budget moved by the mean insertion was up to
37 ps looser than the sign-off at SS there. Time your
side of each interface with your own derates on the outside clock, not with the
moved budget alone.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints, every
output loads 4 fF and the ``s_axi_*`` outputs 8 fF. In ``shift`` every clock
runs at 250 MHz (4.0 ns), and 1.0 ns is a quarter of that period.

**PHY lanes.** Of each 1,286 ps half period of ``rx_clkP``, 760 ps is the
window at the pins, so the PHY's launch skew and jitter and the mismatch of the
34 wires of a group must fit in the remaining 526 ps. Route each group as a
matched bundle from the PHY quad to the south edge. The margin that the block
leaves inside the window at each port, edge and corner is given in
``doc/capture.rst``.

**Frame stream.** 250 ps of the 709 ps period leaves room only for a short
wire. Place the packet buffer against the west edge and balance its capture
clock to the block's ``core_clk`` arrival.

**AXI.** 780 ps of the 1,418 ps period is left for the path to the distant
register fabric in each direction.

Power
-----

The block has one VDD/VSS pair. A partition has rails on M1 and M2 and straps
on M5 and M6, and its supply pins are its M6 straps. The top has the same
rails and M5 straps over its own rows, and straps on M8 and M9 over the whole
L except the notch. The M8 straps are 0.8 um wide, a VDD and VSS pair every
10.8 um. The M9 straps run north to south, 1.2 um wide with a pair every
5.4 um, and are the block's supply pins. Stacked vias join them to the
partitions' M6 pins. Signals route on M1 to M7 in the top and on M1 to M6 in a
partition, and M8 and M9 carry only power.

Connect VDD and VSS to the M9 straps from bumps. The block's IR analysis
assumes the following pattern, which ``scripts/bumps.py`` generates from the
routed layout.

- Each rail's bumps stand on a 64.8 um grid, on the M9 straps of that rail, and
  the VSS columns are half a pitch (32.4 um) east of the VDD columns. Both
  rails therefore have rows at the same heights, the last one along the north
  edge of the west leg, where the sketch SRAMs and their logic draw most of the
  top's own current.
- Each bump's 16 um pad sits above M9 and feeds every strap of its own rail
  under its footprint (three straps 5.4 um apart, two at the west edge), each
  at three points 6 um apart along the strap.

This pattern is a requirement on the chip: its bump map must give each rail
at least this density over the block's outline. The pitch is twelve times the
5.4 um pitch of one rail's M9 straps, so every bump lands centred on a strap
of its own rail, and a 16 um pad spans three of them (1.2 um straps at 5.4 um).
Over the outline, notch excluded, that is about 66 VDD bumps (594 feed points)
and 62 VSS bumps (558), so each bump carries about 4.2 to 4.5 mA at the
block's 193 mW. A sparser map, or pads that reach only one strap, raises the drop
above the figures below.

The static IR drop from the top's M9 to any cell must stay within 3% of the
supply on each rail. A cell in a partition sees the top's drop to the
partition's pins plus the partition's own drop, so the limit is shared out as
1% inside a partition and 2% in the top. Your own drop from the bumps to the
M9 straps is outside that budget. The measured drops, and the runs that made
them, are given in the README and in ``runs/``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - test mode, which holds the reset synchronizers' asynchronous clear
       off, so that the reset pins reach no register. Each domain's reset then
       comes from the retiming flops of its synchronizer, which are on that
       domain's chain
   * - ``scan_in_core``, ``scan_out_core``
     - 18
     - ``core_clk`` chains, bits 4P+3 to 4P for port P and bits 17:16 for the
       top
   * - ``scan_in_rx``, ``scan_out_rx``
     - 4
     - one ``rx_clkP`` chain for each port, bit P
   * - ``scan_in_axi``, ``scan_out_axi``
     - 1
     - the ``axi_clk`` chain

Chains never mix clock domains, and the SRAMs are not in them. The PHY cannot
shift, so you must be able to drive each ``rx_clkP`` from the test clock. Each
level's chains, with their lengths and whether a chain inverts its data, are
listed in ``views/LEVEL/LEVEL.scan_chains.txt``. A partition's
four core chains hold 7,465 or 7,466 flops and its rx chain 673, the top's two
core chains 5,299 each and its axi chain 173. Core chains 0 and 1 and the rx
chain of each partition, and the top's axi chain, invert their data.

Views
-----

``make views`` builds every view from the routed layouts in ``$(BUILD)``
(``build/`` unless you set ``BUILD``), after ``make gds``. It reads the routed
files by their content and never starts a stage of the flow. Each view lands in
``$(BUILD)/views/urt_quad/`` for the block and ``$(BUILD)/views/urt_port/``
for the partition, named after its level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Database
     - ``urt_quad.odb``
     - the routed database
   * - GDS
     - ``urt_quad.gds``
     - the full layout, with the four partitions and every standard cell
       merged in; the SRAM cells are left empty, because the kit gives them
       as abstracts only
   * - LEF
     - ``urt_quad.lef``
     - the bounding box, the signal pins, the VDD and VSS pins shape for shape
       as the layout draws them (M9 at the top, M6 in the partition), and
       obstructions over the whole box on every layer that the level uses
   * - Pin list
     - ``urt_quad.pins.txt``
     - every signal pin by edge, in order, with its layer and centre
   * - Netlist
     - ``urt_quad.v``
     - the routed netlist, with the partitions as instances of ``urt_port``
   * - SPEF
     - ``urt_quad_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the level's own wires. The kit's extraction rules have
       one process corner, so the three files hold the same extraction. The
       partition's file applies to each of ``u_port0`` to ``u_port3``
       (``read_spef -path``).
   * - SDC
     - ``urt_quad.func.sdc``, ``urt_quad.shift.sdc``
     - the constraints of each mode for the block read as a cell, with the
       clock trees propagated and every budget against the block's own clock
       pins. The header gives the insertion of each clock at each corner and
       the ports that it applies to. Times are in ps.
   * - Liberty
     - ``urt_quad_SS.lib``, ``_TT``, ``_FF``
     - a timing view of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - Scan chains
     - ``urt_quad.scan_chains.txt``
     - the level's own chains

The Liberty views are written one corner to a session, from the level's
functional constraints without port drivers, so that their arcs start at the
pins. The arcs count from the block's clock pins and include its clock
insertion. Time them with the derates given below. ``scan_mode`` is left free in them, so the scan
outputs keep their arcs, with an arc from ``scan_mode`` to each. The
constraints cut the setup checks to the scan outputs, which the views do not
carry, so those arcs are timed there. Only the ``func`` mode has a view.
``make views`` times a few arcs of each view beside the layout at its corner
(``$(BUILD)/views/arcs.txt``), and ``runs/views.rst`` records the comparison.

The SDC files name no pin, cell or net inside the block, so you can read them
with the Liberty view in place of the block's netlist. ``make views`` reads
each one in a session that holds only the standard cells, the block's LEF and
Liberty view at SS and a wrapper with the block as its one instance, and fails
on any warning while reading, on any object inside the block that a line names
and on any gap that ``check_setup`` finds
(``views/urt_quad/check/urt_quad.MODE.cell.txt``). The files leave out the
current design and the 10% derates of the SRAM cells, which would name nothing
there. Their effect is already in the view's setup and hold arcs. The shift
SDC is checked against the ``func`` view, which proves its names and its
coverage but not shift timing. The constraints as the sign-off read them,
with the budgets counted from a register clock pin inside it, are kept for the
block's own netlist and SPEF in ``views/urt_quad/check/urt_quad.MODE.signoff.sdc``.

Derates
-------

The sign-off timed the block with a derate of 0.95 early and 1.05 late on
every cell and net delay, and 0.90 and 1.10 on the SRAM cells, which have a typical
view only. When you read the block as a cell, give its instance the 5% derate
on cell delays (``u_quad`` stands for your instance)::

   set_timing_derate -cell_delay -early 0.95 [get_cells u_quad]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_quad]

To cover every quad at once, set the same derates on the library cell
(``get_lib_cells urt_quad_SS/urt_quad``, and the TT and FF libraries alike). An
instance or library cell derate takes precedence over a global one, so the
block keeps its 5% where your own cells take less.

The derate is needed because the views store their delay arcs, from a clock
pin to an output, without it. A view written with the block's derates has the
same delay arcs as one written without them (``core_clk`` to ``po_valid`` in the
partition's SS view starts at 310.3 ps in both), so the 5% on the layout's
clock-to-output times is there only when you set it. Do not derate the checks of the
instance (``-cell_check``). The setup and hold arcs of the views were made
with the block's derates in place, the SRAMs' 10% included, so a second derate
would count them twice. At SS the setup arc from ``rb_req`` is 28.9 ps in the
partition's view and would be 10.2 ps without the block's derates. The 10% rule
applies to no instance of the block as a whole, because every view has SS, TT
and FF corners and no port of either level reaches an SRAM without a register
between them. The nets between your cells and the block's pins are yours and
take your own net derate.

``make reports`` writes the block's timing in ``$(BUILD)/reports``, for each
level alone and flat across the levels, in each mode at SS, TT and FF: the
setup, hold, recovery and removal summary of each clock group, the worst paths
of each group, and the slew, capacitance and fanout checks. ``make -j3
reports`` runs three sessions at a time. ``make capture-table`` remakes
``doc/capture.rst`` from flat timing, naming the commit of the layouts
(``LAYOUT_COMMIT``, by default the checked-out commit). ``make signoff`` runs
all three after the flow.

Transitions and crosstalk
-------------------------

Every net of both levels meets a transition of 150 ps at SS in both modes, set
by ``set_max_transition`` in each mode's constraints and held by the sign-off.
The clock trees' leaves aim at 60 ps, and the routed repair sizes the
trunk's drivers to keep the long trunk hops under the limit (142.6 ps at worst
in the top, on a repair buffer's input). The derivation is in ``doc/plan.rst``. If your
flow holds blocks to a tighter limit, time the block's views against it, since
the views were written with 150 ps.

The block has no crosstalk analysis, and the router's own crosstalk repair is
off at the top. In its place ``make crosstalk`` times each level and the flat
quad on the routed layouts with every coupling capacitance doubled, for setup
at SS, and with every coupling capacitance removed, for hold at FF, clocks
included, in both modes. This bound takes every neighbour as switching at the
worst moment. It is an estimate, not a sign-off check, and it is pessimistic
for most nets, but not for the bits of one bus that leave their registers on
one edge and run side by side, which can switch together in the window of
each other's paths. The figures below are those of the layouts of
``d099210`` (``make signoff``), and the classes after them those of
``06d02d7`` (``runs/crosstalk_bound.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Setup at SS, couplings doubled (ps)
     - Failing endpoints
     - Hold at FF, couplings removed (ps)
   * - ``urt_port``
     - -5.6 (+24.4 as extracted)
     - 5
     - +0.6 (+6.1)
   * - ``urt_quad``
     - -74.6 (+24.7)
     - 207
     - -4.9 at 3 endpoints (+5.0)
   * - flat quad
     - -74.6 (+24.4)
     - 246
     - -4.9 at 3 endpoints (+5.0)

In the partition, hold holds under the bound by 0.6 ps, the repair's margin
at FF less the cost of the couplings on short scan links. At the top it misses
by 4.9 ps at the address pins of one sketch SRAM, whose drivers now stand
beside the SRAMs in their pin channels, where the bound took 22.6 ps against
17.7 ps of hold. Setup does not hold, in these classes, each a bus whose bits leave their registers on
one edge and run side by side:

.. list-table::
   :header-rows: 1

   * - Class
     - Where
     - Worst under the bound (ps)
     - Cost of the bound on the path (ps)
   * - Frame stream outputs (``fs_data``, ``fs_port_id``)
     - from the merge to the west pins, beside the core tree's trunk
     - -127.1
     - 98 to 139
   * - Sketch SRAM write data (``wd_in`` of ``u_flow_sketch``)
     - the west leg, into the SRAMs' pin channels
     - -90.3
     - 163 to 170
   * - Register requests into ``u_port2`` and ``u_port3``
       (``u_port_regs.request_wdata``, ``request_addr``, ``request_tag``)
     - the spine hops and the partitions' north edge
     - -85.1
     - 156 to 181

Over the 20 worst flat paths the cost falls mostly on the paths' own data
nets: on the frame stream outputs 94 to 131 ps on data nets and about 72 ps
on the launch clock, of which the capture clock gives about 64 ps back; on
the write data 85 to 90 ps on logic nets and 62 to 65 ps on the write data
nets; on the register requests 135 to 161 ps on spine nets. The nets that
couple most to these paths are the core tree's trunk and leaves (up to
17.4 fF on ``clknet_3_0_0_core_clk``). Whether each aggressor can switch in
its victim's window was not traced. The cost on these paths is 1.7 to 10
times their setup slack, so no repair margin covers it. Spacing or shielding the spine's
request buses, the sketch's write data and the frame stream outputs by a
non-default rule is the fix that the layout would need if your analysis
confirms them. It was not applied.

Estimates
---------

The SRAMs come from an abstract model with a typical corner only, and the
figures that rest on it are estimates.

- Timing. The SRAM cells take a 10% derate (late 1.10, early 0.90) at every
  corner in place of slow and fast views.
- Power. Each SRAM is counted at no less than the specification's estimate:
  1.8 mW for a 256x128, 1.1 mW for a 256x64 and 0.7 mW for a 64x64. That is
  8 x 1.8 + 1.1 + 0.7 = 16.2 mW in each partition and 16 x 1.8 = 28.8 mW in
  the top, 93.6 mW in the quad. The static IR drop rests on these figures.
- Layout. The SRAM cells are empty in the GDS.

Known limitations
-----------------

- A lost middle fragment cannot be seen in XGEM. Its frame is delivered short,
  and the downstream FCS check finds it.
- The sketch takes 705 M updates/s for identical keys and 604 M/s for the
  colliding key set of ``doc/interface.rst``, against up to 778 M records/s
  offered on average. A key set that keeps hitting the same SRAMs can lose
  records, which are counted in ``SK_DROPS`` and flag the epoch as incomplete.
- An ``fs_ready`` stall longer than the reserve of 64 pages covers at full
  line rate (0.8 us for the worst frame length, 1.3 us for frames that fill
  their pages, 0.33 us for frames of two words, ``doc/interface.rst``) makes
  that port drop arriving frames. The
  block never holds the PHY.
- A frame of 16,321 bytes or more takes all 256 pages of its port and frees
  them only as it leaves, at the earliest about 30 core cycles after its last
  lane word. A frame that needs its first page before then is dropped and
  counted in ``DROP_PAGE``. The gap between the two must be 16 lane words
  more than the long frame's whole wait for the stream. That wait follows from
  the merge's order under Frame stream in the interface specification, and
  covers the frame on the stream and every frame that the merge serves ahead
  of the long frame. With ``fs_ready`` high, 16 idle lane words are enough
  when no other port has a frame waiting, and 299 when one frame of another
  port (of up to 16,383 bytes) is ahead. A third port's long frame, or a port
  with more frames waiting, lengthens the wait, and no longest wait is given.
- No crosstalk analysis was run on the block. The bound below shows where
  your chip's analysis must look first.
