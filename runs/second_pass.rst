Second full pass
================

Layouts of commit ``c66849a`` from ``make gds`` on eight threads, the own
checks on them, and ``signoff run ... --record`` on each level. Trial runs that
decided a change ran from the same scripts in scratch copies of the checkout
at four to six threads; their figures are marked as trials. This pass decided
the hold repair, the leaf slew of the clock trees, the repair on extracted
wires, the capture branch, the partitions' reset, the top's grid and the scan
output gates.

Where the first full pass stood
-------------------------------

A rebuild of ``29df35e`` at the start gave the first pass's figures again:
partition setup +29.6 ps, top -12.5 ps at three ``u_reg_bridge.command_wdata``
endpoints. Its clock check gave 352.8 ps inside the partition, 680.2 ps in
all and ``axi_clk`` 37.4 ps late against ``core_clk``, and the sign-off IR
check gave 2.04% on VDD in the top (VSS met).

Hold buffers and utilization
----------------------------

The partition held 18,784 hold buffers (10,820 from the tree stage, 6,152 from
the routed repair). The router's hold repair pads every end that meets its
margin narrowly, and with margins of 10 and 15 ps that took in most short scan
links. With ``-hold_missed_only`` only the ends that miss are padded, and the
margins are 5 ps at the tree and on global routes, 6 ps on extracted wires.

Routed repair on extracted wires
--------------------------------

The top's failing bridge paths each carried six hold buffers, about 210 ps at
SS, while hold through them had 125 ps to spare at FF once extracted. The
repair had worked on estimates: both the placement and the global-route
estimate read the long core tree 50 to 75 ps later than extraction (bridge
registers at 690 ps on global routes, 614 ps extracted), while the
``axi_clk`` delay chain came out as estimated. The ECO stage now extracts the
routed layout, trims the ``axi_clk`` delay chain by whole buffers to the
extracted core tree (two buffers out in the trial, 24.6 ps each), and repairs
with ``repair_routed_timing``, which extracts and routes each round and undoes
a round that loses. Its last hold figure equals the final report's.

Clock trees
-----------

Leaves aimed at the libraries' 37.5 ps slew, and the partition's tree had 11
levels. At 60 ps (41 ps at TT against the 60 ps limit there) it has 10, and
the tree stage read 293 to 309 ps in the trial against 332 to 347 ps. An aim of
72 ps gave 338 to 366 ps and a slew of 81 ps, and was dropped.
``-clone_clock_gates`` copied no gate and changed nothing, nor did
``-distance_between_buffers 120``. The partition's insertion varies by some
25 ps with small netlist changes: 316.0 ps in the trial, 347.4 ps at
``c66849a``.

The 66 capture flops now hang on one buffer for each edge just above the
``rx_clk`` pin, and the FIFO write side keeps the built tree.

Reset of the partitions
-----------------------

``core_rst_n`` ran from the quad's pin to each partition's synchronizer, and
the flat check found 80.7 ps of recovery missing behind 700 um of spine. The
partitions now take the release of the top's asynchronous pair and
synchronize it again, so the path is an ordinary ``core_clk`` path.

Top grid
--------

The trials ran the sign-off's IR check alone, which counts the top's own
29 mW and leaves the partitions' current out; a whole run counts each
partition at its own run's 18.03 mW (101 mW in all). The trial figures compare
grids, and only the whole runs give the drop.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Worst drop, top alone (trial)
     - Worst drop, whole run
     - ``core_clk`` to the partition pins
   * - 1.6 um, pair every 21.6 um
     - 2.04% (VDD)
     - 2.47% (VDD), 2.60% (VSS) at ``db51f37``
     - 337 to 348 ps
   * - 1.6 um, pair every 10.8 um
     - 1.22% (VDD)
     - not run
     - 378 to 400 ps
   * - M8 1.6 um every 21.6 um, M9 1.6 um every 10.8 um
     - 1.67%
     - not run
     - not measured (tree stage as on the old grid)
   * - M8 0.8 um, M9 1.6 um, pair every 10.8 um
     - 1.36%
     - 2.09% (VDD), 2.22% (VSS) at ``c66849a``, at ``u_port1``
     - 293 to 300 ps
   * - M8 0.8 um every 10.8 um, M9 1.2 um every 5.4 um (kept)
     - 1.30%
     - see the top's run below
     - 277 to 291 ps

With 1.6 um M8 straps at the halved pitch the top's tree came out about
100 ps later. The worst drop of the whole run lies where M9 crosses the
partitions' M6 pins, so the last grid puts an M9 strap over every pin pair.

Scan outputs
------------

The chains ended on data flops that no reset sets, so the final netlists'
scan outputs were unknown after reset. An AND gate with ``scan_mode`` now sits
in front of each scan output's buffer. A first version that put the gate in
place of the buffer failed the sign-off's port buffer rule on the five
partition scan outputs.

Results
-------

The partition's layout is that of ``c66849a``; the top was rebuilt at
``8480a77`` with the last grid and the partition's new views. Flow reports and
own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``29df35e`` rebuilt, or the first pass)
     - Now
   * - Partition routed setup, hold (flow report)
     - +29.6 ps, +8.8 ps
     - +18.4 ps, +6.1 ps
   * - Top routed setup, hold (flow report)
     - -12.5 ps, +11.6 ps
     - +7.2 ps, +6.0 ps
   * - Flat setup, recovery, hold at FF
     - -11.4 ps, -80.7 ps, met
     - +9.4 ps, +125.6 ps, +6.0 ps
   * - Partition hold buffers, utilization
     - 18,784, 66.9%
     - 4,513, 63.58%
   * - Capture margin, partition at SS (setup, hold)
     - +474.5 ps, +111.0 ps
     - +303.2 ps, +308.3 ps
   * - ``core_clk`` insertion: partition, top to pins, total
     - 352.8, 336.7 to 347.5, 680.2 ps
     - 347.4, 277.0 to 291.4, 618.0 ps
   * - ``axi_clk`` against ``core_clk``
     - +37.4 ps
     - -24.9 ps
   * - Four-state reset check of the netlists
     - 0 of 7
     - 7 of 7

Sign-off runs
-------------

Partition, layouts of ``c66849a``: 23 checks passed, among them timing in both
modes at SS, TT and FF (setup +27.9 ps, hold +3.4 ps at FF), clocks, routing,
DRC, traced LVS, equivalence, crossings, electrical rules, utilization 63.6%,
power 18.03 mW and IR drop 0.50%. The run failed on three rows of
``signoff/pending`` that no longer applied (coverage, gate-level simulation,
mutants), since removed; ``exceptions`` stays open on the four lane
exceptions. ``--only bench,coverage,mutants,gatesim`` at ``3a12a9b``, with the
testbench of ``bf5cc42``: all four pass (lines and branches 100%, mutants 28
of 30 and 19 of 20).

Top, layouts of ``8480a77`` at ``8625784``: 25 checks passed, among them
setup +6.1 ps at SS, hold +3.9 ps at FF, DRC 0, traced LVS, power, clocks,
``sdc``, ``constrained``, coverage (99.8% of lines, 98.8% of branches) and
mutants (27 of 30, 18 of 20). ``crossings`` failed on the scan output entry,
which the new views leave without a path; without it, ``--only crossings`` at
``7cf71a5`` passes. ``electrical`` (port buffers) and ``exceptions`` stay open
on faults of the command, and ``levels`` on the partition's run. This run did
not take the partitions' power from their own run, which was made on the
earlier views: its power (28.9 mW) and IR drop (1.30%) count the top's own
cells alone. The configuration now states each partition's 18.03 mW.

Report excerpts
---------------

Verdict and checks of the partition's whole run at ``c66849a`` (before its stale pending rows were removed):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  lvs          7 of 7 items passed, 352 s
   PASS  crossings    9 of 9 items passed, 562 s
   FAIL  coverage     3 of 4 items passed, 614 s
   PASS  bench        15 of 15 items passed, 704 s
   PASS  parasitics   3 of 3 items passed, 749 s
   PASS  electrical   13 of 13 items passed, 749 s
   PASS  slack        39 of 39 items passed, 753 s
   PASS  corners      11 of 11 items passed, 753 s
   PASS  rtl          7 of 7 items passed, 781 s
   PASS  power        4 of 4 items passed, 1490 s
   PASS  macros       15 of 15 items passed, 1562 s
   OPEN  exceptions   2 of 3 items passed, 1562 s
   PASS  constrained  19 of 19 items passed, 1562 s
   PASS  clocks       16 of 16 items passed, 1563 s
   PASS  sdc          23 of 23 items passed, 1563 s
   PASS  routing      6 of 6 items passed, 1605 s
   FAIL  gatesim      22 of 24 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 1712 s
   PASS  drc          3 of 3 items passed, 1799 s
   FAIL  mutants      2 of 3 items passed, 1987 s
   SIGNOFF FAIL urt_port (not signed off): 23 passed; failed: coverage, mutants, gatesim; open: exceptions; not applicable: frozen, antenna, rebuilt, levels, go

The top's whole run at ``8625784``, its crossings alone at ``7cf71a5`` and its IR drop alone at ``2a9183d``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  rtl          6 of 6 items passed, 109 s
   PASS  bench        19 of 19 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  placement    4 of 4 items passed, 298 s
   PASS  gatesim      22 of 22 items passed, 315 s
   PASS  grid         7 of 7 items passed, 473 s
   FAIL  crossings    6 of 7 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 1175 s
   PASS  macros       11 of 11 items passed, 1558 s
   PASS  power        8 of 8 items passed, 1564 s
   PASS  lvs          7 of 7 items passed, 1797 s
   PASS  parasitics   3 of 3 items passed, 2128 s
   OPEN  electrical   12 of 13 items passed, 2128 s
   PASS  slack        39 of 39 items passed, 2129 s
   PASS  corners      11 of 11 items passed, 2129 s
   PASS  ir           2 of 2 items passed, 2343 s
   PASS  constrained  19 of 19 items passed, 3120 s
   OPEN  exceptions   2 of 3 items passed, 3120 s
   PASS  clocks       16 of 16 items passed, 3120 s
   PASS  sdc          27 of 27 items passed, 3121 s
   PASS  routing      6 of 6 items passed, 3473 s
   PASS  drc          3 of 3 items passed, 3885 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL urt_quad (not signed off): 25 passed; failed: crossings; open: electrical, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults,
   PASS  crossings    6 of 6 items passed, 184 s
   FAIL  ir           0 of 2 items passed, 916 s
   fail drop/VDD: 2.0629 % (at most 2), 14.4 mV at u_port1 (303.792, 109.424)
   fail drop/VSS: 2.2333 % (at most 2), 15.6 mV at u_port1 (303.792, 109.04)
