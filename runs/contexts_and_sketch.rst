Contexts at 56, sketch pipeline and reset wrapper
=================================================

This run placed both levels from commit ``01e145d`` with ``make place`` at the
slow corner, 5% derates and ideal clocks. It decided the size parameter and
checked three RTL fixes that the first placement called for.

Size
----

At 48 contexts the partition synthesized to 49,654 cells and placed at 59,393
instances. Each context costs about 450 cells, so the largest accepted value,
56, was tried. It gave 53,265 cells (24,771 registers) and 63,519 placed
instances at 61.8% utilization, with the outline redrawn by the floorplan
script. That is the nearest the accepted range comes to the planned 72,000
placed cells; the plan's figure is to be corrected from the routed count.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - Synthesized cells
     - Placed instances
     - ``core_clk`` WNS (ps)
   * - 48
     - 49,654
     - 59,393
     - +10.7
   * - 56
     - 53,265
     - 63,519
     - +11.2

Top
---

The first placement of the top missed ``core_clk`` by 231 ps in the sketch
(25 cells of logic from the row forward into the sum), ``axi_clk`` by 247 ps
at the AXI ready outputs, and the reset bound into the partitions by 450 ps.
Three changes followed:

- The sketch pipeline went from five to six cycles from read to write, with no
  stage holding more than a 16-bit carry tree. Placed alone against the old
  netlist of the rest, its worst stage came to +45.8 ps.
- The core reset seen by the AXI slave is now an ``axi_clk`` register, so the
  ready outputs start at an ``axi_clk`` edge. ``axi_clk`` went from -247.2 ps to
  +242.5 ps.
- The reset synchronizer no longer muxes the pin reset in test mode. The
  consensus term of that mux had left a path from the reset pin to about 1,600
  flops.

.. list-table::
   :header-rows: 1

   * - Group
     - First placement (ps)
     - This run (ps)
   * - ``core_clk``
     - -231.0 (70 endpoints)
     - -93.6 (53 endpoints)
   * - ``axi_clk``
     - -247.2
     - +242.5
   * - reset bound
     - -449.5
     - -203.2

What is still open
------------------

In this run the whole top was synthesized again, and the sketch's register
read path (``u_flow_sketch.reg_rdata``, 42 endpoints in the copy rows) and the
east spine stage (``g_spine[3].u_spine.request``) miss by up to 93.6 ps.
Synthesis relaxes every path of a clock when one path is out of reach, so the
sketch's margins moved by about 50 ps between runs. The reset bound into
``u_port3`` still misses by 203.2 ps, because ``core_rst_n`` reaches the far
partition unbuffered across the top. Hold, the clock tree and routing were not
run.
