Hand-off views and reports
==========================

The first run of ``make views``, ``make reports`` and ``make capture-table``
on the routed layouts of commit ``32312e5`` (both levels' ``final.*`` and the
partition's abstract and Liberty views for the top, copied unchanged into a
build folder). No stage of the flow ran. It proves the scripts and records how
far the Liberty views agree with the layouts. The figures that the hand-off
will carry are made again from the final layouts by ``make signoff``.

Commands and times
------------------

All runs used four threads per session (``THREADS=4``).

.. list-table::
   :header-rows: 1

   * - Command
     - Sessions
     - Time
   * - ``make -j3 views``
     - 18 (LEF, SDC, Liberty and Liberty check of both levels)
     - 19 s
   * - ``make reports``
     - 18, one at a time
     - 176 s
   * - ``make -j3 reports``
     - 18, three at a time
     - 68 s
   * - ``make -j3 views reports`` from an empty views folder
     - 36
     - 91 s
   * - ``make -j3 views reports`` with nothing to do
     - 0 (hashes only)
     - 1.4 s
   * - ``make capture-table``
     - 2 (flat at SS and FF)
     - 68 s
   * - ``make capture-table-case``
     - 1 (flat at SS with ``rx_data2[7]`` late)
     - 33 s
   * - ``make check-capture-case``
     - 1 (partition at SS with ``rx_data[7]`` late)
     - 4 s

A flat report session takes about 23 s and a session of one level alone 3 to 5
s, so the flat view sets the time.

Liberty views against the layouts
---------------------------------

Each Liberty view was written in a session with only its corner loaded, from
the level's functional constraints without port drivers (the top's
constraints set them in every case, so the views script drops them), with
``scan_mode`` left free. The written constraints of every view hold no
``set_driving_cell``. The partition's three views are the same files, line for
line below the tool's header, as those of ``flow/abstract.tcl``.

The check times the same arcs twice with the same constraints, once on the
routed netlist with its SPEF and once through a wrapper that holds the view as
one cell. An input arc is the setup or hold time at the pin against the clock
pin, the worst over the capture registers. An output arc is the arrival at the
pin after the launching edge. Inputs have no driver, so both see a zero slew,
and outputs carry the 4 fF of the constraints. A selection (all arcs are in
``$(BUILD)/views/arcs.txt``):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Arc
     - Layout (ps)
     - Liberty (ps)
     - Difference (ps)
   * - ``urt_port``, SS
     - ``rx_data[0]`` setup, ``rx_clk`` rising
     - 20.2
     - 20.2
     - 0.0
   * - ``urt_port``, SS
     - ``rx_data[0]`` hold, ``rx_clk`` falling
     - 42.0
     - 42.0
     - 0.0
   * - ``urt_port``, SS
     - ``rb_req`` setup and hold, ``core_clk``
     - 28.9, 111.4
     - 28.9, 111.4
     - 0.0, 0.0
   * - ``urt_port``, SS
     - ``core_clk`` to ``po_valid``, late and early
     - 359.5, 301.5
     - 359.9, 301.4
     - +0.3, -0.2
   * - ``urt_port``, FF
     - ``rx_ctl`` setup and hold, ``rx_clk`` rising
     - 12.1, 15.2
     - 12.1, 15.2
     - 0.0, 0.0
   * - ``urt_quad``, SS
     - ``rx_data0[0]`` setup and hold, ``rx_clk0`` rising
     - -27.3, 81.1
     - -27.3, 81.1
     - 0.0, 0.0
   * - ``urt_quad``, SS
     - ``fs_ready`` setup and hold, ``core_clk``
     - -88.2, 318.4
     - -88.2, 318.4
     - 0.0, 0.0
   * - ``urt_quad``, SS
     - ``core_clk`` to ``fs_valid``, late and early
     - 777.9, 670.7
     - 778.2, 670.3
     - +0.3, -0.4
   * - ``urt_quad``, TT
     - ``axi_clk`` to ``s_axi_rvalid``, late and early
     - 418.0, 365.3
     - 418.3, 365.1
     - +0.3, -0.1
   * - ``urt_quad``, FF
     - ``rx_ctl0`` setup and hold, ``rx_clk0`` falling
     - -29.2, 70.1
     - -29.2, 70.1
     - 0.0, 0.0

Over all 96 arcs (16 for each level and corner) the setup and hold arcs agree
to within 0.05 ps and the clock-to-output arcs to within 0.4 ps, the early
ones always 0.1 to 0.4 ps earlier in the view. At the top the lane arcs pass through the partition's own view,
which is how the top is timed.

Two properties of the views came out of the check and are stated in the
integration notes:

- The delay arcs of a view are stored without the 5% derate. With the
  constraints' derates the wrapper gives the layout's times. With the derates
  set to 1.0, ``core_clk`` to ``po_valid`` at SS reads 342.7 ps late and 317.2
  ps early instead of 359.9 and 301.4 ps, so the chip must time the views with
  the same derates. The setup and hold arcs do not move with the derate.
- The port budgets of the block's constraints count from the mean clock
  arrival at the block's port registers, which the view does not have. Read
  against the view, the functional constraints give ``rb_req`` a hold slack of
  -119.4 ps, because the reference latency is gone while the view's hold arc
  carries the clock insertion. The block's SDC is for timing the block's own
  netlist, and the Liberty view is timed with the chip's constraints.

Every Liberty session warns that ``write_timing_model leaves out path
exceptions with -through or -to: the model may be too tight``. The exceptions
concerned are the cut setup checks to the scan outputs, so those arcs are
timed in the view where the block leaves them out.

Other views
-----------

The top's LEF is the bloated abstract: the bounding box is obstructed on M1 to
M9, which covers the notch on every layer as the floorplan blocks it
(checked against each of the nine obstructions of the database). Its VDD and
VSS pins are the layout's M9 pin shapes, 149 and 150, shape for shape, and the
partition's are its M6 straps, 40 and 40. The kit's extraction rules hold one
process corner, so the three SPEF files of a level are the same extraction.
The SDC files are written with the clock trees propagated and keep the
reference pins of the port budgets.

Reports
-------

No view, mode or corner has a failing endpoint. The worst slacks, in ps:

.. list-table::
   :header-rows: 1

   * - View
     - Setup, func, SS
     - Recovery, func, SS
     - Hold, func, FF
     - Hold, shift, FF
   * - ``urt_port``
     - +12.2
     - +684.8
     - +6.1
     - +6.1
   * - ``urt_quad``
     - +6.7
     - +514.0
     - +6.0
     - +6.0
   * - flat
     - +8.6
     - +118.4
     - +6.0
     - +6.0

No removal check is timed in either mode, because every reset's hold check is
cut. No limit on fanout is set by the constraints or the libraries, so the
fanout check has nothing to compare. Slew and capacitance have no violation.

Capture table
-------------

``doc/capture.rst`` was made by ``make capture-table LAYOUT_COMMIT=32312e5``.
Every port meets its window at both edges at SS and FF, with the spread at
most 4.4 ps of 90. The worst setup margin of each port is set by ``rx_ctlP``
and the worst hold margin by ``rx_dataP[0]``, the lanes at the two ends of the
group. With ``rx_data2[7]`` late, the margin script fails on that lane
(setup -308.9 ps at the rising edge) and the table marks port 2 as missed at
both edges, naming the lane.

Not checked
-----------

The Liberty views were compared at zero input slew and at the constraints'
output load only. The GDS and database copies were not checked again, and no
chip-level tool has read the LEF.

Hand-off constraints for the block as a cell
--------------------------------------------

``make views`` with the scripts of ``569e419`` on the routed layouts of
``a5c756d`` (the release build, linked into a build folder of its own; no
stage of the flow ran).

Until then the SDC of each mode gave every synchronous port budget against a
register clock pin inside the level (``-reference_pin``, from the sign-off's
``at_mean_arrival`` procedure). Read with the level's Liberty view as one cell, the
partition's ``func`` file stopped at its first budget:

::

   [WARNING STA-0347] current_design stays the top module.
   [WARNING STA-0363] pin 'u_context_file.g_entry[41].u_entry.row[92]$_DFF_P_/CLK' not found.
   [ERROR STA-0130] set_input_delay: -reference_pin names nothing.

The views script now reads each mode's constraints twice. The first reading
comes before the clock trees are propagated, so ``at_mean_arrival`` returns the clock
alone and every budget counts from the clock pin. The second is the sign-off
reading, and the two written files must differ in the reference pins and in
nothing else. The first becomes the hand-off SDC, without the current design
and the SRAM library cell derates. Its header gives each clock's mean insertion
to the registers that its budgeted ports reach. A new session of ``make views``
reads every hand-off SDC with the level's LEF and SS view as the one instance
of a wrapper.

.. list-table::
   :header-rows: 1

   * - File
     - Reference pins before
     - After
     - Cell check
   * - ``urt_port.func.sdc``
     - 628
     - 0
     - clean
   * - ``urt_port.shift.sdc``
     - 632
     - 0
     - clean
   * - ``urt_quad.func.sdc``
     - 602
     - 0
     - clean
   * - ``urt_quad.shift.sdc``
     - 644
     - 0
     - clean

The cell check of the top's ``func`` file:

::

   lines naming an object inside the level: 0
   warnings while reading: 0
   note of the first timing: [WARNING STA-3793] tied pins may make gates within a model switch as one, unseen here: u_urt_quad/scan_mode.
   check_setup: clean
   clocks: core_clk, axi_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3

The note comes from ``scan_mode``, which the views leave free and the ``func``
constraints hold at 0 (in ``shift``, from the lanes held at 0). ``make
views-case`` puts the old reference pin back on the two budgets of ``rb_req``
(``tests/cases/views_reference_pin.sed``), and the check fails with two inner
names, the STA-0363 warning and the STA-0130 error.

Mean insertion to the port registers, in ps (the registers' spread in
parentheses), and the early and late arrival of the register that the sign-off
counted from:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
     - Sign-off reference at SS
   * - ``urt_quad``, ``core_clk`` (166 registers)
     - 460.6 (457.5 to 462.8)
     - 364.6
     - 314.9
     - 424.0, 490.3
   * - ``urt_quad``, ``axi_clk`` (116)
     - 451.4 (447.7 to 452.1)
     - 332.3
     - 262.6
     - 423.9, 478.5
   * - ``urt_port``, ``core_clk`` (316)
     - 225.1 (214.7 to 237.2)
     - 175.0
     - 148.7
     - 203.3, 243.5
   * - ``urt_port``, ``rx_clk``, ``func`` (1)
     - 63.2
     - 45.6
     - 35.8
     - 109.6, 134.7
   * - ``urt_port``, ``rx_clk``, ``shift`` (2)
     - 93.2 (63.2 to 123.2)
     - 68.2
     - 54.6
     - 109.6, 134.7

The top has no ``rx_clkP`` register, so its ``rx_clkP`` budgets counted from
the pin in the sign-off as well. The ``rx_clk`` registers of the partition's
scan ports are the lane chain's first flop, on the capture branch, and its last
flop, so their mean says little. Those budgets are 1.0 ns at 250 MHz.

To see how a moved budget compares with the sign-off, the partition's view was
timed in a separate session at SS with the hand-off SDC as written and with the
budgets of four ports moved by 225.1 ps, beside the layout with the sign-off
constraints. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Port, check
     - As written
     - Moved
     - Layout, sign-off
   * - ``rb_req`` setup, hold
     - +311.4, -132.0
     - +86.3, +93.1
     - +67.9, +71.3
   * - ``rb_addr[3]`` setup, hold
     - +313.9, -80.2
     - +88.8, +144.9
     - +84.4, +107.9
   * - ``po_valid`` setup, hold
     - -43.3, +306.0
     - +181.8, +80.9
     - +171.1, +73.2
   * - ``rb_rdata[5]`` setup, hold
     - -131.4, +379.8
     - +93.7, +154.7
     - +82.7, +147.1

Moved budgets are 4 to 37 ps looser than the sign-off. Most of it is the
sign-off's derate on the reference arrival (hold launched at 203.3 ps and setup
at 243.5 ps, against the mean of 225.1 ps). The rest of the 37 ps on
``rb_addr[3]`` is its input driver, 33.0 ps on the layout's port wire. The
integration notes say that the outside clock must carry its own derates.

Derates of the Liberty views
----------------------------

The partition's SS view was written again with every derate removed and
compared with the view of ``make views``. The delay arcs are the same (the
first entry of ``core_clk`` to ``po_valid`` is 310.3 ps in both), while the
setup and hold arcs move (``rb_req`` setup 28.9 ps against 10.2, hold 108.5
against 91.5). The views thus store delays without derate and checks with the
block's derates in them, the SRAMs' 10% included. No port of either level
reaches an SRAM without a register between them. The port paths of the top
reach only the partitions (164 input and 8 output paths), which have views at
every corner. The integration notes give the 5% cell delay derate on the
block's instance and no derate on its checks.

Left unchecked in this run
--------------------------

The cell check reads the SS view only. Its timing of the ``shift`` files runs
through ``func`` arcs. The moved budgets were compared on four ports of the
partition at SS, and not on the top.
