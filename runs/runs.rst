Runs
====

Each row is one run of the flow at full size. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and ideal clocks, on wires estimated from
the placement. Hold, routing overflow and DRC are not reached before the clock
tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Die (um)
     - Utilization
   * - `first placement <first_placement.rst>`_
     - ``urt_port``
     - placement
     - 50,489
     - +34.4 (``core_clk``)
     - 0
     - not run
     - not run
     - not run
     - 194.40 x 213.84
     - 59.5%
   * - `first placement <first_placement.rst>`_, outline redrawn
     - ``urt_port``
     - placement
     - 49,654
     - +10.7 (``core_clk``)
     - 0
     - not run
     - not run
     - not run
     - 191.16 x 210.06
     - 61.4%
   * - `first placement <first_placement.rst>`_
     - ``urt_quad``
     - placement
     - 30,285
     - -449.5 (reset bound), -247.2 (``axi_clk``), -231.0 (``core_clk``)
     - -1,711.3, -737.5, -4,389.4
     - not run
     - not run
     - not run
     - 798.98 x 363.42
     - 66.7%
   * - `contexts and sketch <contexts_and_sketch.rst>`_
     - ``urt_port``
     - placement
     - 53,265
     - +11.2 (``core_clk``)
     - 0
     - not run
     - not run
     - not run
     - core 40,693 um2
     - 61.8%
   * - `contexts and sketch <contexts_and_sketch.rst>`_
     - ``urt_quad``
     - placement
     - not recorded
     - -93.6 (``core_clk``), -203.2 (reset bound)
     - -1,343.1, -255.0
     - not run
     - not run
     - not run
     - 798.98 x 363.42
     - 66.9%
