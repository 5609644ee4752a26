Runs
====

Each row is one run of the flow at full size. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates. Up to placement the clocks are ideal and
the wires estimated; routed rows are timed on extracted wires with propagated
clocks, hold at SS and FF. Overflow counts global-route edges over their
adjusted capacity (all with free tracks left).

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
   * - `first route <first_route.rst>`_
     - ``urt_port``
     - GDS, full sign-off
     - 53,040
     - +13.9 (``core_clk``)
     - 0
     - +7.2
     - 9 edges
     - 0
     - 194.40 x 213.84
     - 65.1%
   * - `first route <first_route.rst>`_
     - ``urt_quad``
     - GDS
     - 35,399
     - -21.1 (``core_clk``), +13.1 after the routed repair
     - -74.2
     - +10.2
     - 207 edges
     - 0
     - 811.94 x 369.09
     - 67%
   * - `full sign-off <full_signoff.rst>`_
     - ``urt_port``
     - GDS, full sign-off
     - 53,203
     - +32.8 (``core_clk``, sign-off)
     - 0
     - +10.0 (FF)
     - not recorded
     - 0
     - 194.40 x 213.84
     - 66.9%
   * - `full sign-off <full_signoff.rst>`_
     - ``urt_quad``
     - GDS, full sign-off
     - 34,918
     - -11.4 (``core_clk``, 5 endpoints)
     - -33.6
     - +5.7
     - not recorded
     - 0
     - 811.94 x 369.09
     - 67%
   * - `second pass <second_pass.rst>`_
     - ``urt_port``
     - GDS, full sign-off
     - 52,994
     - +27.9 (``core_clk``, sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - not recorded
     - 0
     - 194.40 x 213.84
     - 63.6% (sign-off), 64.23% (own check)
   * - `second pass <second_pass.rst>`_
     - ``urt_quad``
     - GDS, full sign-off
     - 34,825
     - +6.1 (``core_clk``, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - not recorded
     - 0
     - 811.94 x 369.09
     - 67.0%
   * - `third pass <third_pass.rst>`_
     - ``urt_port``
     - GDS, SIGNOFF PASS
     - 53,217
     - +18.6 (``core_clk``, sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - not recorded
     - 0
     - 194.40 x 213.84
     - 62.9%
   * - `third pass <third_pass.rst>`_
     - ``urt_quad``
     - GDS, full sign-off (OPEN)
     - 34,825
     - +0.2 (``core_clk``, sign-off)
     - 0
     - +4.0 (FF, sign-off)
     - not recorded
     - 0
     - 811.94 x 369.09
     - 67.1%
   * - `cell accounting <cell_accounting.rst>`_, layouts of ``32312e5``
     - ``urt_port``
     - final, cells counted (62,433 placed)
     - 53,217
     - +12.2 (``core_clk``, flow report)
     - 0
     - +6.1
     - not recorded
     - not run
     - 194.40 x 213.84
     - 63% (flow report)
   * - `cell accounting <cell_accounting.rst>`_, layouts of ``32312e5``
     - ``urt_quad``
     - final, cells counted (59,895 placed)
     - 34,825
     - +6.7 (``core_clk``, flow report)
     - 0
     - +6.0
     - not recorded
     - not run
     - 811.94 x 369.09
     - 67% (flow report)
   * - `cell accounting <cell_accounting.rst>`_, trial without the
       placement's buffers
     - ``urt_quad``
     - final (59,303 placed), not signed off
     - 34,825
     - +9.0 (``core_clk``, flow report)
     - 0
     - +6.1
     - not recorded
     - not run
     - 811.94 x 369.09
     - 67% (flow report)
   * - `fourth pass <fourth_pass.rst>`_, partition pins per mesh cell (``--only ir``)
     - ``urt_quad``
     - final, IR drop only
     - 34,825
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - 811.94 x 369.09
     - 67.1%
   * - `fourth pass <fourth_pass.rst>`_, lane buffers (``--only timing,ir,levels,grid``)
     - ``urt_quad``
     - GDS, partial sign-off
     - 34,825
     - +12.2 (``core_clk``, sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - not recorded
     - not run
     - 811.94 x 369.09
     - 67.0%
   * - `fourth pass <fourth_pass.rst>`_, ``make signoff`` at ``a5c756d``
     - ``urt_port``
     - GDS, full sign-off (PASS)
     - 53,217
     - +18.6 (``core_clk``, sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - not recorded
     - 0
     - 194.40 x 213.84
     - 62.9%
   * - `fourth pass <fourth_pass.rst>`_, ``make signoff`` at ``a5c756d``
     - ``urt_quad``
     - GDS, full sign-off (PASS)
     - 34,825
     - +12.2 (``core_clk``, sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - not recorded
     - 0
     - 811.94 x 369.09
     - 67.0%
   * - `area trials <top_area_trials.rst>`_, spine and sketch regions
     - ``urt_quad``
     - routing, flow timing
     - 34,825
     - +13.9 (``core_clk``, flow)
     - 0
     - +6.1 (flow)
     - 1,498
     - not recorded
     - 811.94 x 369.09
     - not recorded
   * - `area trials <top_area_trials.rst>`_, estimates from the rules
     - ``urt_quad``
     - routing, flow timing
     - 34,825
     - +12.6 (``core_clk``, flow)
     - 0
     - +6.0 (flow)
     - 98
     - not recorded
     - 811.94 x 369.09
     - not recorded
   * - `area trials <top_area_trials.rst>`_, table aim
     - ``urt_quad``
     - routing, flow timing
     - 34,825
     - +28.4 (``core_clk``, flow)
     - 0
     - +6.1 (flow)
     - 47
     - not recorded
     - 811.94 x 369.09
     - not recorded
   * - `area trials <top_area_trials.rst>`_, noise cures off
     - ``urt_quad``
     - routing, flow timing
     - 34,825
     - +32.6 (``core_clk``, flow)
     - 0
     - +6.1 (flow)
     - 1,156
     - not recorded
     - 811.94 x 369.09
     - not recorded
   * - `area trials <top_area_trials.rst>`_, noise cures off, spine regions
     - ``urt_quad``
     - routing, flow timing
     - 34,825
     - +41.5 (``core_clk``, flow)
     - 0
     - +6.1 (flow)
     - 229
     - not recorded
     - 811.94 x 369.09
     - not recorded
   * - `transition limit <transition_limit.rst>`_, trial 1, the limit alone
     - ``urt_quad``
     - final, flow timing
     - 35,566
     - +37.7 (``core_clk``, flow)
     - 0
     - +16.1 (flow)
     - not recorded
     - 0
     - 811.94 x 369.09
     - not recorded
   * - `transition limit <transition_limit.rst>`_, trial 2, the placer's early
       repairs off
     - ``urt_quad``
     - final, flow timing
     - 35,566
     - +19.1 (``core_clk``, flow)
     - 0
     - +16.1 (flow)
     - not recorded
     - 0
     - 811.94 x 369.09
     - not recorded
   * - `transition limit <transition_limit.rst>`_, trial 3, output buffers at
       their pins, the repair on the sign-off's extraction
     - ``urt_quad``
     - final, flow timing
     - 35,566
     - +35.4 (``core_clk``, flow)
     - 0
     - +5.3 (flow)
     - not recorded
     - 0
     - 811.94 x 369.09
     - not recorded
   * - `transition limit <transition_limit.rst>`_, trial 4, density 0.70
     - ``urt_quad``
     - final, flow timing
     - 35,566
     - +22.4 (``core_clk``, flow)
     - 0
     - +5.2 (flow)
     - not recorded
     - 0
     - 811.94 x 369.09
     - not recorded
   * - `release 1.2 <release_1.2.rst>`_, layouts of ``9ac986a``
     - ``urt_port``
     - GDS, SIGNOFF PASS
     - 53,778
     - +35.7 (``core_clk``, sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - not recorded
     - 0
     - 194.40 x 213.84
     - 63.8%
   * - `release 1.2 <release_1.2.rst>`_, layouts of ``9ac986a``
     - ``urt_quad``
     - GDS, SIGNOFF FAIL (static drop)
     - 35,566
     - +40.3 (``core_clk``, sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - not recorded
     - 0
     - 811.94 x 369.09
     - not recorded
   * - `release 1.2 <release_1.2.rst>`_, layouts of ``06d02d7``
     - ``urt_port``
     - GDS, SIGNOFF PASS
     - 53,778
     - +19.9 (``core_clk``, sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - not recorded
     - 0
     - 194.40 x 213.84
     - 64.0%
   * - `release 1.2 <release_1.2.rst>`_, layouts of ``06d02d7``
     - ``urt_quad``
     - GDS, SIGNOFF PASS
     - 35,566
     - +34.0 (``core_clk``, sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - not recorded
     - 0
     - 811.94 x 369.09
     - 66.7%
   * - `output queue <output_queue.rst>`_, run 1
     - ``urt_port``
     - GDS
     - 62,218
     - +36.6 (``core_clk``)
     - 0
     - +6.1 (FF)
     - 17
     - 0
     - 205.20 x 225.72
     - 63.5%
   * - `output queue <output_queue.rst>`_, run 1
     - ``urt_quad``
     - GDS
     - 35,762
     - -100.9 (``core_clk``, ``lead_port``)
     - -222.9
     - +5.2 (FF)
     - not recorded
     - 0
     - 855.14 x 388.80
     - not recorded
   * - `output queue <output_queue.rst>`_, run 2
     - ``urt_quad``
     - GDS
     - 36,583
     - +32.7 (``core_clk``)
     - 0
     - +5.0 (FF)
     - not recorded
     - 0
     - 855.14 x 388.80
     - not recorded
   * - `output queue <output_queue.rst>`_, run 3 and ``make signoff`` at ``e706582``
     - ``urt_port``
     - GDS, SIGNOFF OPEN (outline goal)
     - 62,208
     - +43.4 (``core_clk``, sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - 17
     - 0
     - 205.20 x 225.72
     - 63.5%
   * - `output queue <output_queue.rst>`_, run 3 and ``make signoff`` at ``e706582``
     - ``urt_quad``
     - GDS, SIGNOFF FAIL (ir, sdc)
     - 36,455
     - +23.3 (``core_clk``, sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 1,245
     - 0
     - 855.14 x 388.80
     - 66.0%
   * - `outline goals <outline_goals.rst>`_, row in the buffer (``1b53db8``)
     - ``urt_port``
     - GDS
     - 53,724
     - +36.7 (``core_clk``)
     - 0
     - +6.1 (FF)
     - not recorded
     - 0
     - 193.32 x 212.76
     - 64.2%
   * - `outline goals <outline_goals.rst>`_, top start (``1b53db8``)
     - ``urt_quad``
     - GDS
     - 36,455
     - +37.9 (``core_clk``, router's extraction)
     - 0
     - +5.1 (FF, router's extraction)
     - not recorded
     - 0
     - 807.62 x 367.20
     - 66.9%
   * - `outline goals <outline_goals.rst>`_, top SRAMs paired by copy
     - ``urt_quad``
     - GDS
     - 36,455
     - +25.6 (``core_clk``)
     - 0
     - +5.2 (FF)
     - not recorded
     - not recorded
     - 807.62 x 367.20
     - not recorded
   * - `outline goals <outline_goals.rst>`_, top paired, density 0.80
     - ``urt_quad``
     - GDS
     - 36,455
     - +33.2 (``core_clk``)
     - 0
     - +5.0 (FF)
     - not recorded
     - not recorded
     - 807.62 x 367.20
     - not recorded
   * - `outline goals <outline_goals.rst>`_, top paired, density 0.85
     - ``urt_quad``
     - GDS
     - 36,455
     - +26.0 (``core_clk``)
     - 0
     - +4.7 (FF)
     - not recorded
     - not recorded
     - 807.62 x 367.20
     - not recorded
   * - `outline goals <outline_goals.rst>`_, top clear select by row
     - ``urt_quad``
     - GDS
     - 35,939
     - +19.5 (``core_clk``)
     - 0
     - +4.7 (FF)
     - not recorded
     - not recorded
     - 807.62 x 367.20
     - not recorded
   * - `outline goals <outline_goals.rst>`_, top select by row, density 0.80
     - ``urt_quad``
     - GDS
     - 35,939
     - +30.2 (``core_clk``)
     - 0
     - +5.1 (FF)
     - not recorded
     - not recorded
     - 807.62 x 367.20
     - not recorded
   * - `outline goals <outline_goals.rst>`_, top high synthesis effort
     - ``urt_quad``
     - GDS
     - 35,256
     - +30.1 (``core_clk``)
     - 0
     - +5.1 (FF)
     - not recorded
     - not recorded
     - 807.62 x 367.20
     - not recorded
   * - `outline goals <outline_goals.rst>`_, top spine clock gates (``5d38c71``)
     - ``urt_quad``
     - GDS
     - 33,297
     - +40.1 (``core_clk``)
     - 0
     - +5.0 (FF)
     - not recorded
     - not recorded
     - 807.62 x 367.20
     - not recorded
   * - `outline goals <outline_goals.rst>`_, ``make signoff`` at ``d099210``
     - ``urt_port``
     - GDS, SIGNOFF PASS
     - 53,807
     - +25.0 (``core_clk``, sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - not recorded
     - 0
     - 193.32 x 212.76
     - 63.9%
   * - `outline goals <outline_goals.rst>`_, ``make signoff`` at ``d099210``
     - ``urt_quad``
     - GDS, SIGNOFF FAIL (ir, electrical)
     - 33,297
     - +24.7 (``core_clk``, sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not recorded
     - 0
     - 807.62 x 367.20
     - 66.8%
   * - `ground bumps and a trunk hop <bumps_and_clock_hop.rst>`_, ``make signoff`` at ``432e3dd``
     - ``urt_port``
     - GDS, SIGNOFF PASS
     - 53,807
     - +25.0 (``core_clk``, sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - not recorded
     - 0
     - 193.32 x 212.76
     - 63.9%
   * - `ground bumps and a trunk hop <bumps_and_clock_hop.rst>`_, ``make signoff`` at ``432e3dd``
     - ``urt_quad``
     - GDS, SIGNOFF PASS
     - 33,297
     - +24.7 (``core_clk``, sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not recorded
     - 0
     - 807.62 x 367.20
     - 66.8%
   * - ``make signoff`` at ``45c27b9`` (layouts equal to those of ``432e3dd``)
     - ``urt_port``
     - GDS, SIGNOFF PASS
     - 53,807
     - +25.0 (``core_clk``, sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - not recorded
     - 0
     - 193.32 x 212.76
     - 63.9%
   * - ``make signoff`` at ``45c27b9`` (layouts equal to those of ``432e3dd``)
     - ``urt_quad``
     - GDS, SIGNOFF PASS
     - 33,297
     - +24.7 (``core_clk``, sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not recorded
     - 0
     - 807.62 x 367.20
     - 66.8%

Runs that read the routed layouts without a stage of the flow have records of
their own: `hand-off views and reports <views.rst>`_ (layouts of ``32312e5``), `cell accounting <cell_accounting.rst>`_,
`release 1.0 <release_1.0.rst>`_ (the release bars on the layouts of ``a5c756d``),
`parasitics <parasitics.rst>`_, `release 1.1 <release_1.1.rst>`_,
`insertion and wire <insertion_and_wire.rst>`_,
`crosstalk bound <crosstalk_bound.rst>`_, `CI time <ci_time.rst>`_ and
`transition limit <transition_limit.rst>`_.
