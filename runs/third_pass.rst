Third pass
==========

Layouts of commit ``e91c8da`` from ``make gds`` on eight threads, the own
checks on them, and ``make signoff`` (``signoff run ... --record`` on each
level, then the own checks). Trials ran from the same scripts in a scratch
copy of the checkout at four threads. The trial of the last scripts gave the
same routed timing reports as the final build at eight threads. This pass decided the clock cells, the lane exceptions, the bump
model of the IR analysis, the port buffers and the reset release in flat
timing.

Clock cells
-----------

The partition's latest register sat behind a context entry's clock gate. Its
clock path at SS on the layout of ``5a55c35``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Arrival (ps)
   * - root buffer beside the pin
     - BUFx16f LVT
     - 46.3
   * - two tree levels
     - BUFx8, BUFx12f LVT
     - 157.4
   * - leaf ahead of the gate
     - BUFx12f LVT
     - 195.7
   * - clock gate
     - ICGx1 RVT
     - 233.8
   * - gated branch driver, 73 um from its leaves
     - BUFx16f LVT
     - 273.3
   * - leaf, 36 registers
     - BUFx12f LVT
     - 340.4
   * - register clock pin
     -
     - 347.4

The tree pads every free branch to the gated ones, so the gate's 38 ps and the
extra level behind it set the whole partition's insertion. The RTL
instantiates the kit's smallest RVT gate. Trials of the tree stage alone on the
placed partition of ``5a55c35`` (latency as the tree builder reports it, before
routing):

.. list-table::
   :header-rows: 1

   * - Buffers
     - Clock gates
     - Latency (ps)
     - Tree buffers
   * - LVT (before)
     - ICGx1 RVT
     - 319.8 to 344.8
     - 1,881
   * - SLVT
     - ICGx1 RVT
     - 275.4 to 304.7
     - 1,984
   * - LVT
     - ICGx3 LVT
     - 323.0 to 333.7
     - 2,329
   * - SLVT
     - ICGx2 SLVT
     - 226.3 to 253.5
     - 1,178
   * - SLVT (kept)
     - ICGx3 SLVT
     - 218.5 to 250.4
     - 1,162
   * - SLVT
     - ICGx5 SLVT
     - 214.2 to 245.3
     - 1,319

With SLVT buffers and gates together, the gated branches drive their leaves
directly and the tree needs 700 fewer buffers. The flow now sizes every gate
to ICGx3 SLVT before the tree is built, at both levels, and the netlist reset
check models that cell as it does the RTL's. The SLVT share rose from 5.7% to
7.6% in the partition and from 17.9% to 19.4% in the top.

DDR lane exceptions
-------------------

The sign-off command, run again on the lane exceptions alone, reported the
same four as matching no path. They cut the same-edge setup and the
opposite-edge hold checks, which count from the edge a half period further
away than the checks that bind, so no reported slack depended on them. They
are gone, every edge pair is timed, and the sign-off's ``exceptions`` check
passes at both levels. The capture-margin check names the binding edge pairs
itself, so it reads the same checks as before.

Bump model
----------

The IR analysis fed each bump into one M9 strap at three points. A 16 um pad
above M9 reaches the three straps of its rail beneath it, so each bump now
feeds three points on each of those straps. On the layout of ``5a55c35``, with
each partition at 18.03 mW, ``--only ir`` read 1.74% in the top against 2.23%
before.

Port buffers
------------

The partition's first whole run on the new trees failed ``electrical`` on
``po_ready``: setup repair at placement had removed 48 of its 86 input
buffers, and that port met an OR gate directly. The port buffers are now kept
through every repair. At the top, the same run listed 166 ports against the
161 that pass straight to a partition pin.

Reset release in flat timing
----------------------------

On the trial layout with kept port buffers, flat timing at FF failed the
removal check at the partitions' reset synchronizers by 18.5 ps. The top's
synchronized release enters each partition's own synchronizer, which the
partition's constraints take as asynchronous at its pin. The flat constraints
now do the same, with the recovery bound kept (+118.4 ps at SS). A release that
misses removal is taken one edge later, and the partition still leaves reset
after the top.

SRAM power in the IR analysis
-----------------------------

After the whole runs, the configuration was found to count the SRAMs at their
typical views' power, about 0.25 mW for a 256x128 SRAM, where the plan's IR
analysis counts each at no less than the specification's estimate (1.8, 1.1
and 0.7 mW). Each SRAM now counts with the estimate added. The partition's
whole run again at ``4d8ef86`` gave SIGNOFF PASS with 33.9 mW and the same
drop (0.55%), since the memories' current reaches the partition's pins
through the M5 and M6 straps above them. The top's whole run again at
``a60ab66`` (SIGNOFF OPEN, 27 checks passed, power 193.1 mW, ``levels`` on the
new partition run) read the same drop as ``--only ir`` before it, on the
layouts of ``e91c8da``:
::

   fail drop/VDD: 3.0826 % (at most 2), 21.6 mV at u_port1 (303.792, 109.424)
   fail drop/VSS: 3.2627 % (at most 2), 22.8 mV at u_port0 (99.36, 109.04)

.. list-table::
   :header-rows: 1

   * - Worst drop, VDD and VSS (mV)
     - Nodes of the four partitions
     - Top cells in the partition row
     - All top cells
   * - SRAMs at their Liberty power (whole run)
     - 3.5 to 11.5, 3.1 to 11.9
     - 3.9, 4.7
     - 8.1, 9.0
   * - SRAMs at the estimates (``--only ir``)
     - 6.6 to 21.6, 5.9 to 22.8
     - 4.1, 5.6
     - 12.4, 14.0

The worst points are the single nodes where each partition's current enters
the top's grid, and they differ by a factor of three between four equal
partitions, while the top's own cells beside the partitions stay low. Both
rails and the sum over both levels (3.63% and 3.76%) are listed as misses.

Results
-------

Flow reports and own checks on the layouts of ``e91c8da``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (``c66849a``, ``8480a77``)
     - Now
   * - Partition routed setup, hold (flow report)
     - +18.4 ps, +6.1 ps
     - +12.2 ps, +6.1 ps
   * - Top routed setup, hold (flow report)
     - +7.2 ps, +6.0 ps
     - +6.7 ps, +6.0 ps
   * - Flat setup and recovery at SS, hold at FF
     - +9.4 ps, +125.6 ps, +6.0 ps
     - +8.6 ps, +118.4 ps, +6.0 ps
   * - ``core_clk`` insertion: partition, top to pins, total
     - 347.4, 277.0 to 291.4, 618.0 ps
     - 262.4, 234.3 to 251.0, 503.0 ps
   * - ``core_clk`` skew: partition, quad
     - 29.0, 61.0 ps
     - 35.7, 56.1 ps
   * - ``axi_clk`` against ``core_clk``
     - -24.9 ps
     - -12.0 ps
   * - Capture, partition at SS (setup, hold, spread)
     - +303.2 ps, +308.3 ps, 3.0 ps
     - +318.5 ps, +292.8 ps, 4.4 ps
   * - Partition utilization, SLVT share
     - 63.58%, 5.7%
     - 62.92%, 7.6%
   * - Top SLVT share, channels
     - 17.9%, 10.0 um
     - 19.4%, 10.0 um
   * - Static IR drop, top (sign-off), sum of both levels, SRAMs at their
       Liberty power
     - 2.06% and 2.23%, 2.57% and 2.71%
     - 1.64% and 1.70%, 2.19% and 2.20%

The partition's insertion still moves by some 15 ps with the netlist: 248.3
ps in a trial before the port buffers were kept, 262.4 ps now.

Sign-off runs
-------------

Partition at ``e91c8da``: SIGNOFF PASS, 27 checks passed. Setup +18.6 ps at
SS, hold +4.8 ps at FF, coverage 100% of lines and branches, mutants 28 of 30
and 19 of 20, power 17.70 mW, IR drop 0.55%, utilization 62.9%, DRC 0 and
traced LVS. The earlier run of this pass, before the port buffers were kept,
failed only ``electrical`` on ``po_ready``.

Top at ``e91c8da``: SIGNOFF OPEN, 28 checks passed, among them ``levels`` on
the partition's PASS, setup +0.2 ps at SS, hold +4.0 ps at FF, exceptions,
crossings, clocks, DRC 0, traced LVS, power 99.5 mW with the four
partitions, IR drop 1.64% on VDD and 1.70% on VSS, coverage 99.8% and 98.8%,
and mutants 27 of 30 and 18 of 20. ``electrical`` stays open on the port buffer
rule for the 136 lane and lane reset ports, listed as a fault of the command.
``make signoff`` took 66 minutes, and its 13 steps passed, the own checks
with their bad inputs included.

Report excerpts
---------------

Checks of the partition's run at ``e91c8da``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  bench        15 of 15 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  crossings    9 of 9 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  corners      11 of 11 items passed, 348 s
   PASS  slack        39 of 39 items passed, 350 s
   PASS  rtl          7 of 7 items passed, 456 s
   PASS  macros       15 of 15 items passed, 564 s
   PASS  gatesim      22 of 22 items passed, 696 s
   PASS  routing      6 of 6 items passed, 714 s
   PASS  constrained  19 of 19 items passed, 736 s
   PASS  exceptions   3 of 3 items passed, 736 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  sdc          23 of 23 items passed, 736 s
   PASS  drc          3 of 3 items passed, 738 s
   PASS  mutants      2 of 2 items passed, 788 s
   PASS  power        4 of 4 items passed, 864 s
   PASS  ir           2 of 2 items passed, 980 s
   SIGNOFF PASS urt_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Checks of the top's run at ``e91c8da``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  rtl          6 of 6 items passed, 62 s
   PASS  bench        19 of 19 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  gatesim      22 of 22 items passed, 232 s
   PASS  grid         7 of 7 items passed, 296 s
   PASS  placement    4 of 4 items passed, 434 s
   PASS  macros       11 of 11 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  parasitics   3 of 3 items passed, 1238 s
   OPEN  electrical   12 of 13 items passed, 1239 s
           fail port_buffers: 136 ports meet logic with no buffer or pad between: rx_ctl0, rx_ctl1, rx_ctl2, rx_ctl3, rx_data0[0] and 131 more [open: tool: ...]
   PASS  slack        39 of 39 items passed, 1240 s
   PASS  corners      11 of 11 items passed, 1244 s
   PASS  power        8 of 8 items passed, 1350 s
   PASS  crossings    6 of 6 items passed, 1381 s
   PASS  lvs          7 of 7 items passed, 1532 s
   PASS  exceptions   3 of 3 items passed, 1959 s
   PASS  constrained  19 of 19 items passed, 1960 s
   PASS  clocks       16 of 16 items passed, 1960 s
   PASS  sdc          27 of 27 items passed, 1960 s
   PASS  ir           2 of 2 items passed, 2330 s
   PASS  routing      6 of 6 items passed, 2516 s
   PASS  drc          3 of 3 items passed, 2716 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN urt_quad (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
