Full sign-off of both levels
============================

Layouts of commit ``db51f37`` from ``make gds``, then ``signoff run
signoff/urt_port.toml --record`` and ``signoff run signoff/urt_quad.toml
--record``, and the own checks. This pass decided the top's scan port timing,
the grid's via arrays, the flat constraints and the repair margins on the
routed layout.

Between the first route and this pass
-------------------------------------

The first full run of the top (on the layouts of ``c72e331``) failed these
checks, and each was mended before this pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Change
   * - ``drc``
     - 727 M6.W.2, 369 M7.W.2 and 57,435 V6.S.1-2-3 markers in the top's
       stacked vias
     - via arrays of at most 4 x 4 cuts at 78 nm, and the wide-cut M6 to M7
       rule barred, in ``flow/urt_quad.grid.tcl``
   * - ``constrained``
     - 23 scan outputs without an output delay
     - scan ports timed on their chain clocks with setup cut
   * - ``slack``
     - hold in shift mode -27.9 ps from ``scan_in_rx[0]``
     - the same scan port timing lets the flow repair that hold
   * - ``gatesim``
     - the T-CONT queue's assertion fired from random start states before
       reset had acted
     - assertions start at the first reset
   * - ``mutants``
     - the testbench failed on the RTL as synthesis reads it: histogram lanes
       1 to 3 lost
     - the histogram's next row is built with constant selects
   * - ``structure``, ``crossings``
     - unread low address bits, unlisted reset and 2:1 crossings
     - listed with their reasons, ``axi_clk`` and ``core_clk`` related

The own flat timing check also found the lane exceptions empty in the flat
netlist (``get_fanout`` needs ``-flat`` there) and no bound on the
partitions' rx to core crossings when read flat. The flat sessions read
``constraints/urt_quad_flat.*.sdc``, which add the partitions' crossing bounds
to the top's constraints.

Routed repair
-------------

The global-route estimate was kinder than extraction on the bridge's
``axi_clk`` to ``core_clk`` paths:

.. list-table::
   :header-rows: 1

   * - Repair margin (setup, hold)
     - Top setup after extraction
     - Top hold
   * - none (first route)
     - -21.1 ps, 6 endpoints
     - +10.2 ps
   * - 25 ps, 5 ps
     - -4.8 ps, 2 endpoints
     - -5.9 ps, 2 endpoints
   * - 40 ps, 15 ps (this pass)
     - -11.4 ps, 5 endpoints
     - +5.7 ps

The setup miss moves between the same five bridge registers from run to run
and is left open.

Partition
---------

``signoff run signoff/urt_port.toml --record``: 22 checks passed, among them
timing in both modes at SS, TT and FF (setup +32.8 ps, hold +10.0 ps),
clocks (mean latency 310 ps, skew 21.5 ps), routing, DRC, traced LVS,
equivalence, the RTL comparison, crossings, electrical rules, power
(20.7 mW) and IR drop (0.47% against 1.0%). Failed:

- ``bench``: the new ``truncation_rate`` run. After 16 allocations each cut
  after one payload word, the whole 9-byte frame of Port-ID 0x1101 leaves with
  its ninth byte wrong (port 0, 1837 ns). ``coverage``, ``mutants`` and
  ``gatesim`` need every run to pass and fail on the same run.
- ``exceptions``: the four lane exceptions, as in the first route.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift``)
     - 5 partition chains and 3 top chains pass; the broken chain case fails
       as it must
   * - equivalence (``make equiv``)
     - both final netlists proved equal to the RTL
   * - flat timing (``make check-flat``)
     - func SS: setup -11.4 ps (5 bridge endpoints), recovery -80.7 ps (2
       partition reset flops); func FF and shift SS and FF met
   * - capture margin (``make check-capture``)
     - every port and edge inside its window; spread at most 6.5 ps (SS) and
       3.3 ps (FF), worst setup +474.5 ps, worst hold +111.0 ps
   * - clock tree (``make check-clocks``)
     - partition insertion 351.0 ps (280), skew 25.8 ps; top to pins 326.6 to
       336.4 ps (350), total 674.2 ps (650), quad skew 43.9 ps, ``axi_clk``
       +18.0 ps from ``core_clk``
   * - layout targets (``make targets``)
     - partition utilization 66.89% (61.5 to 64.5), SLVT 7.65% and 16.89%,
       channels 10.0 um
   * - four-state reset (``make reset-check``, ``reset-check-netlist``)
     - RTL 7 of 7 pass; final netlists 0 of 7, on the scan outputs only

Not run in this pass: ``make ir-sum`` before the top's run ended, and the
capture and clock checks in shift mode.
