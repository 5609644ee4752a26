First placement of both levels
==============================

The unit RTL was placed at full size for the first time, with ``CONTEXTS`` at
48, through synthesis, floorplan, grid, scan swap and timing-driven placement
at the slow corner. Clocks are ideal and wires are estimated from the
placement, so hold, the clock tree and routing are not covered here.

Synthesis
---------

The first synthesis of ``urt_port`` gave 50,489 cells, 22,790 of them
registers, and 21,790.7 um2 with the macros (9,618.6 um2 of standard cells).
The plan expected about 55,000 cells, of them about 17,500 registers. The
register count is 30% over the plan, and it sets the size, because each flop
grows by 0.073 um2 at the scan swap. Keeping the reset synchronizer whole (see
below) and the later RTL gave 49,654 cells. The top synthesized to 30,285 cells, 9,487 of them
registers.

Synthesis met the clock by its own estimate of the layout, with 1 ps to spare.

The SLVT share is 3.6% of the synthesized cells and 4.7% (partition) and 15.4%
(top) of the placed cells, against the limit of 28%.

Partition outline
-----------------

The first outline took 12% of growth over the scan netlist for repair and the
clock tree. The placed partition measured less:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after synthesis, with the scan swap
     - 11,280
   * - Standard cells after placement and repair
     - 11,895 (+5.4%)
   * - Taps and end caps
     - 161 (1.4% of the cells)
   * - Macros
     - 12,172

The outline was redrawn with the measured growth and 2% more for the clock
tree, which is expected to bring the utilization to 63% after the tree.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Placed utilization
   * - First, 12% growth
     - 194.40 x 213.84
     - 59.5%
   * - Redrawn, 5.4% and 2% growth
     - 191.16 x 210.06
     - 61.4%

The outline is 15 um wider and 16 um taller than the plan's 176 x 194 um,
because of the extra registers. The top grows with it to 798.98 x 363.42 um.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Path group
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - ``urt_port``
     - ``core_clk``
     - +10.7
     - 0
     - 0
   * - ``urt_port``
     - ``rx_clk``
     - +249.4
     - 0
     - 0
   * - ``urt_port``
     - crossings and resets (``set_max_delay``)
     - +61.5
     - 0
     - 0
   * - ``urt_quad``
     - ``core_clk``
     - -231.0
     - -4,389.4
     - 70
   * - ``urt_quad``
     - ``axi_clk``
     - -247.2
     - -737.5
     - 3
   * - ``urt_quad``
     - ``rx_clk0`` to ``rx_clk3``
     - +247.3
     - 0
     - 0
   * - ``urt_quad``
     - resets (``set_max_delay``)
     - -449.5
     - -1,711.3
     - 7

The top's misses come from the RTL and from the partition's timing view:

- ``u_flow_sketch.r5_new`` and ``r2_data`` to ``u_flow_sketch.r3_first`` and
  ``r3_sum``: 25 cells of logic in one core cycle (-231 ps at the worst end).
- ``u_reg_bridge.core_in_reset`` to ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready``: a ``core_clk`` register drives the outputs through two
  gates. Launched by the ``core_clk`` edge in the middle of the AXI period, it
  has 709 - 780 - 28 ps left before the output budget, so no placement can meet
  it (-247 ps). ``axi_rst_n`` reaches the same outputs within its 709 ps bound
  and misses by 215 ps.
- ``core_rst_n`` to the four partitions: the partition's view asks for the
  reset about 640 ps before ``core_clk``. Synthesis builds the scan_mode mux of
  the reset synchronizer with a consensus term for a glitch-free mux, which
  leaves a path from ``core_rst_n`` to about 1,600 register inputs that case
  analysis cannot cut. Keeping the synchronizer as its own module did not
  remove the term. ``u_port3`` misses by 450 ps.

At the first top placement the lane ports got the usual port buffers, which
could only stand outside the partition row, and ``rx_clk0`` missed by 13 ps.
The lane nets of the top are now plain wires to the partition pins right
above them, and every lane has 247 ps of setup slack at the pins.

Not checked
-----------

Hold, clock insertion and skew, capture margin and lane skew, routing, IR drop
and the scan chains (the flops are swapped, the chains are not stitched) wait
for the later stages.
