Integration notes
=================

``urt_quad`` is delivered as one hardened block for each quad of the chip. Its
outline is an L shape in a bounding box of about 760 x 345 um, with a notch of
304 x 121 um in the northeast corner that belongs to the downstream framer. The
four port partitions sit in a row along the south edge, and the lane pins of
each port are on the south edge directly below its partition. Every other
signal pin is on the west edge. The block has one VDD/VSS pair, which it takes
on its M8 and M9 straps. Port behaviour, the register map and the resets are
given in the interface specification, and these notes cover what you need to
place, connect and constrain the block.

Views
-----

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The full layout of ``urt_quad``, with the four ``urt_port`` instances
       and all 56 SRAMs merged in
   * - LEF
     - The L outline, the pins with their layers, obstructions on M1 to M7,
       and the VDD and VSS straps on M8 and M9
   * - Liberty
     - One file for each corner, slow (SS, 0.63 V, 100 C) and fast (FF,
       0.77 V, 0 C). The arcs count from the block's clock pins and include
       its own clock insertion.
   * - Netlist
     - The routed netlist of ``urt_quad`` with the partitions as instances,
       and the routed netlist of ``urt_port``
   * - SPEF
     - Parasitics of each level at each corner. The partition's file applies
       to each of ``u_port0`` to ``u_port3``.
   * - SDC
     - One for each mode, ``func`` and ``shift``, with the port budgets below

Every pin is registered inside the block, so no SRAM path reaches a pin and the
SRAMs' typical-only timing models do not enter the Liberty arcs.

Pins
----

Coordinates are measured from the southwest corner of the bounding box. The LEF
gives the exact positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Layer
   * - South
     - Four groups, port 0 at the west. Group P holds, from west to east,
       ``rx_dataP[0]`` to ``rx_dataP[15]``, ``rx_clkP``, ``rx_dataP[16]`` to
       ``rx_dataP[31]``, ``rx_ctlP`` and ``rx_rst_nP`` at a pitch of about
       1.15 um, with ``rx_clkP`` at about x = 98 + 188 P um.
     - 4 x 35 = 140
     - M5
   * - West, from y = 194 um to the north corner, south to north
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, then
       ``fs_*`` (160), ``s_axi_*`` (122) and the scan ports (48)
     - 334
     - M4, M6
   * - North, east and the notch's edges
     - none
     - 0
     -

The notch
---------

The notch spans x = 456 to 760 um and y = 224 to 345 um. The block places no
cell, pin, wire or power strap in it on any layer, and its LEF outline leaves
it out. The framer may use every layer in the notch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - What you must provide
   * - ``core_clk``
     - 1.41 GHz
     - chip PLL
     - the clock at the west pin
   * - ``axi_clk``
     - 705 MHz
     - chip PLL, ``core_clk`` divided by two
     - its own pin, with its rising edges aligned to those of ``core_clk`` at
       the pins
   * - ``rx_clk0`` to ``rx_clk3``
     - 388.8 MHz
     - forwarded by the PHY quad with its lanes
     - each port's clock in its own lane group, asynchronous to the others

The block times the paths between ``axi_clk`` and ``core_clk`` as synchronous,
and its own trees keep the two within 30 ps of each other. Any offset between
the two at the pins comes out of the margin of those paths, so you must include
it when you time the block in the chip. The ``rx_clk`` pins feed a dedicated
capture branch inside each partition, and must not be buffered apart from their
data between the PHY and the block.

Resets
------

``core_rst_n``, ``axi_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are active
low. You may assert and release them at any time, because each is synchronized
inside the block. What each one clears, its minimum length and what is lost
around it are given in the interface specification. Every clock that a reset
clears must be running for the whole of its minimum length. ``core_rst_n`` also
clears both halves of each lane FIFO, so it needs the four ``rx_clk`` running
as well as ``core_clk`` and ``axi_clk``.

A typical start-up runs as follows.

1. Start ``core_clk``, ``axi_clk`` and the PHY clocks, with every reset
   asserted.
2. Hold each reset for at least its minimum length, then release them in any
   order.
3. Wait for the hardware clear after ``core_rst_n`` (256 ``core_clk`` cycles).
   Register accesses to the cleared memories are held until it ends, and
   software need not poll for the end.
4. Program the GEM table. Until an entry is valid, every fragment of its
   Port-ID is dropped and counted as unknown.

If a PHY clock stops, or was not running through ``core_rst_n``, assert that
port's ``rx_rst_nP`` for its minimum length once the clock runs again. The
other ports and their frames are not affected. While ``axi_rst_n`` or
``core_rst_n`` is asserted the AXI ready signals stay low, and a transfer cut
off by a core reset is answered with SLVERR.

Power
-----

Connect VDD and VSS to the block's M9 straps, which run north-south over the
whole L except the notch, above the block's M8 straps. The block's IR analysis
feeds the grid from bump locations on M9 (16 um pads on a 64.8 um grid for
each rail, each reaching the three straps of its rail beneath it), and it holds the static drop from
those points to any cell within 3% of the supply on each rail. Your own drop to
the M9 straps is outside that budget. The SRAMs draw about 93.6 mW in all
(est.). The logic's power comes from the workload run, and the figures are
recorded in runs/.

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
     - test mode, which takes every reset straight from its pin
   * - ``scan_in_core``, ``scan_out_core``
     - 18
     - ``core_clk`` chains, bits 4P+3 to 4P for port P and bits 17:16 for the
       top
   * - ``scan_in_rx``, ``scan_out_rx``
     - 4
     - one ``rx_clkP`` chain for each port
   * - ``scan_in_axi``, ``scan_out_axi``
     - 1
     - the ``axi_clk`` chain

In the functional mode both ``scan_en`` and ``scan_mode`` must be 0. In the
shift mode both are 1 and ``core_clk``, ``axi_clk`` and every ``rx_clkP`` run
at 250 MHz. The PHY cannot shift, so you must be able to drive each ``rx_clkP``
from the test clock. The shift SDC allows the tester 1.0 ns of the 4.0 ns
period on every input and output. Chains never mix clock domains, and the SRAMs
are not in the chains. Only the functional and shift modes are constrained.

Constraints outside the block
-----------------------------

**PHY lanes.** At the block's pins every ``rx_dataP`` and ``rx_ctlP`` bit must
be stable from 380 ps before to 380 ps after each edge of ``rx_clkP``, at SS
and at FF. The block's SDC states this as input delays of -max 0.906 and -min
0.380 ns on both edges, against the clock pin. Of each 1,286 ps half period,
760 ps is that window, so the PHY's launch skew and jitter and the mismatch of
the 34 wires of a group must fit in the remaining 526 ps. Route each group as a
matched bundle from the PHY quad to the south edge.

**Frame stream.** ``fs_*`` has an input and output budget of 250 ps of the 709
ps ``core_clk`` period outside the block, counted from the mean clock arrival
at the block's port registers. That leaves room only for a short wire. The
packet buffer must be placed adjacent to the west edge, and its capture clock
must be balanced to the block's ``core_clk`` arrival.

**AXI.** ``s_axi_*`` leaves 780 ps of the 1,418 ps ``axi_clk`` period outside
the block in each direction, for the path to the distant register fabric.

Known limitations
-----------------

- A lost middle fragment cannot be seen in XGEM. Its frame is delivered short,
  and the downstream FCS check finds it.
- The sketch takes 705 M updates/s for identical keys and 604 M/s for the
  colliding key set of ``doc/interface.rst``, against up to 778 M records/s
  offered on average. A key set that keeps hitting the same SRAMs can lose
  records, which are counted in ``SK_DROPS`` and flag the epoch as incomplete.
- An ``fs_ready`` stall longer than about 1.3 us at full line rate, or one that
  fills a port's queue of 64 frames, makes that port drop arriving frames. The
  block never holds the PHY.
- The SRAMs' sizes, timing and power come from an abstract model with a typical
  corner only, and the figures that rest on them are estimates.
