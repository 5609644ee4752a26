First route of both levels
==========================

Run at commit ``c72e331`` with ``make gds THREADS=8``, then
``signoff run signoff/urt_port.toml --record``. Both levels went from
synthesis to GDS in about 15 minutes. This run decided the clock tree
settings, the gap between stacked banks, the axi_clk root delay and the
repair on the routed layout.

Memory banks
------------

The first detailed route of the partition left four M4 spacing faults, one at
each lower bank of the fragment buffer and histogram columns::

    violation type: Metal Spacing
        srcs: net:_024892_ inst:u_frag_buffer.g_bank\[0\].u_sram.u_macro
        bbox = (17.7760, 85.1040) - (17.8000, 85.1520) on Layer M4

The upper bank stood right on the lower one, and its lowest pin (``rd_out[0]``)
lies 48 nm above its edge, so no wire could reach it clear of the lower bank's
obstruction. The banks of a column are now 1.08 um apart, and the partition
routes with no violation.

Clock trees
-----------

Three tree settings were tried on the same placement of the partition:

.. list-table::
   :header-rows: 1

   * - Setting
     - Latency (ps)
     - Skew by the timer (ps)
     - ``core_clk`` WNS (ps)
   * - BUFx4 to BUFx12f, skew bound 30 ps
     - 327 to 345
     - 73.7
     - +18.4
   * - the same, 30 sinks a cluster
     - 328 to 352
     - 77.2
     - +1.3
   * - BUFx8 to BUFx24, 40 sinks a cluster, slew 60 ps
     - 331 to 379
     - 102.7
     - +3.1

The first setting was kept. Clock gate cloning changed nothing. The gated
branches set the latency: the tree reaches a clock gate about 160 ps before
its last register, and every other branch is balanced to them, so the
partition's insertion stays above its 280 ps share (signoff reads a mean
arrival of 287 ps at SS).

At the top, the core tree follows the partitions' own latency from their
timing views, so the top's registers sit near 620 to 680 ps, while axi_clk's
own tree ended at about 120 ps. Every 2:1 path then carried 500 ps of skew.
Hold repair filled the bridge paths with up to 30 buffers each, and setup
failed by 240 ps:

.. code-block:: text

    core_clk   -239.7 ps   101 endpoints   u_reg_bridge.axi_phase -> u_reg_bridge.core_phase
    axi_clk    -142.9 ps    41 endpoints   u_reg_bridge.done_rdata -> u_axi_slave.s_axi_rdata

``flow/clock_balance.tcl`` now delays the root of axi_clk with LVT buffers
until its registers meet the mean core_clk arrival at the bridge's core
registers (24 buffers in this run, 694 ps against 684 ps).

Routed results
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - ``core_clk`` setup (ps)
     - Hold (ps)
     - Router violations
   * - ``urt_port``
     - placement, tree, extracted route
     - +18.5, +19.0, +13.9
     - +7.2, +10.0, +7.2
     - 0
   * - ``urt_quad``
     - placement, tree, extracted route
     - +37.7, +5.0, -21.1 (6 endpoints)
     - +31.5, +10.0, +10.2
     - 0

The top lost 26 ps between the tree and extraction on the bridge's axi to core
paths, where the global-route estimate was kinder than extraction. A repair
stage on the routed layout (``flow/eco.tcl``: incremental global route,
setup repair aiming 25 ps further, hold repair, detailed route of the changed
nets) took the same layout to +13.1 ps with no router violation, and now runs
between routing and the final reports.

Sign-off of the partition
-------------------------

``signoff run signoff/urt_port.toml --record`` on this layout passed 25
checks, among them timing in both modes at SS, TT and FF (setup +20.4 ps, hold
+6.7 ps), clocks (skew 19 ps), routing, DRC, equivalence, gate simulation,
coverage (100% of lines and branches) and IR drop (0.51% against 1.0%). Two
failed:

- ``mutants``: the testbench fails on the RTL as synthesis reads it, before
  any mutant is drawn (histogram reads return 0). Under investigation.
- ``exceptions``: the four lane exceptions of the DDR capture (the same-edge
  setup and opposite-edge hold cuts) are reported as matching no path,
  because they remove only checks that are never the worst at their flop.
  Listed as a fault of the command in ``signoff/pending``.

Not checked in this run: the top's sign-off, flat timing across the levels,
the capture-margin table and the project's other own checks.
