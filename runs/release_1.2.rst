Release 1.2
===========

Release 1.2 holds every net of both levels to a transition of 150 ps, bounds
what crosstalk could cost, and takes the top's hold margin to its cause, with
the function and the RTL unchanged. Its layouts are those of ``06d02d7``,
built by ``make signoff`` from a clean clone of that commit that sits beside
the specification's locked limits, so that each sign-off run compared the
lock. Both levels gave SIGNOFF PASS, and the release runs followed on the
same layouts (run 8).

What changed
------------

- Transition limit: ``set_max_transition 150`` in every mode's constraints of
  both levels and ``max_slew_ns = 0.150`` in both sign-off configurations,
  derived in ``doc/plan.rst``. The fixes at the cause, the attempts on the
  top's cell count and their figures are in ``runs/transition_limit.rst``.
- Crosstalk bound: ``make crosstalk`` and its bad input, a step of ``make
  signoff`` (``runs/crosstalk_bound.rst``). The routed repair keeps 10 ps more
  hold at every SRAM input, where the bound without couplings took up to
  25 ps.
- ``axi_clk`` follows copies of the core tree's trunk buffers to the bridge
  (``flow/clock_balance.tcl``), so the two clocks track at every corner.
- Extraction: the routed repair and the final stage pass the layout as DEF
  to OpenROAD's extraction, the sign-off's engine, and the final stage gives
  its last worst setup and hold from OpenSTA (``tools/README.rst``). The top's
  repair keeps 5 ps of setup and hold in hand (16 ps of hold in 1.1), and
  6 ps more hold at the partitions' pins, which flat timing reads tighter on
  the scan inputs.
- Clock tree: the router settings are read after the tree, and the top's tree
  has no BUFx4 (``runs/insertion_and_wire.rst``). The routed repair sizes
  each clock driver whose loads see more than 140 ps, which took two trunk
  drivers of the top from BUFx8 to BUFx16f.
- The repairs see ``scan_mode`` switch only on the routed layout, where the
  sign-off reads transitions on its tree.
- Pipeline model: the age check follows the RTL's schedule
  (``doc/models.rst``); no counterexample.

Runs
----

1. Flow trials of the transition limit on both levels, each to the final
   stage (``runs/transition_limit.rst``).
2. ``signoff run --only slack,electrical,sdc,power`` on the partition of
   ``23ebed5``: all passed, setup +19.9 ps at SS and hold +5.5 ps at FF
   against the flow's +19.4 and +6.0 ps, 33.55 mW.
3. ``signoff run --only slack,electrical,power,clocks`` on the top of
   ``23ebed5``: slack, power and clocks passed, electrical failed on one pin::

     FAIL  electrical   11 of 13 items passed
       fail slew/func/SS: 1 pins over; worst load_slew100590/A 0.16 ns (at most 0.15)

   The pin lies on the buffer tree of ``scan_mode``, which the constraints
   hold at 0. The router's timer gives a net under case analysis only what its
   cells alone give (82 ps there), while the sign-off reads its transition from
   the port's driver (160 ps). The repairs and the final electrical report now
   run with ``scan_mode`` free (``1a6c848``). The same run read setup at SS as
   +39.1 ps where the router had read +33.8 ps, at a clock gate's enable
   check. On the layouts of ``1a6c848``, OpenSTA on the flow's own extraction
   read +40.25 ps at such a check where the router read +35.37 ps, so the
   final stage now gives its last figures from OpenSTA (``9ac986a``).
4. ``make signoff`` at ``d8a1b43`` and at ``caff897``, each stopped during its
   flow: the first for run 3's finding, the second because ``make
   check-flat`` on the same layouts read flat hold at FF of -0.4 ps, on the
   scan input that runs from the top's pin to the first flop of a
   partition's chain. The top's repair now keeps 6 ps more hold at the
   partition pins, and flat hold reads +0.3 ps.
5. ``make signoff`` at ``f42e608`` from a clean clone beside the locked
   limits, on the layouts of ``9ac986a``: 85 minutes, 21 steps passed, 1
   open and 3 failed::

     SIGNOFF PASS urt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     FAIL  ir           0 of 2 items passed
       fail drop/VDD: 2.1667 % (at most 2), 15.2 mV at clkbuf_11_2__f_core_clk (160.434, 302.67)
       fail drop/VSS: 2.3501 % (at most 2), 16.5 mV at clkbuf_11_2__f_core_clk (160.434, 302.94)
     SIGNOFF FAIL urt_quad (not signed off): 28 passed; failed: ir
     check top insertion u_port0: FAIL (375.8 ps of 350)
     check top insertion u_port2: FAIL (386.2 ps of 350)
     flow gap: FAIL (no file tests/cases/flow_gap_wide/build/final.log)
     21 passed, 1 open, 3 failed

   The worst drop is a clock buffer at the end of a row in the pin channel
   between two sketch SRAMs, in the west leg that the top now packs at 0.70;
   release 1.1 read 1.36% and 1.68% at 0.60 with 5,653 fewer cells. The top's
   own sinks took 600.7 to 633.5 ps (the spine stages latest), and the tree
   balanced the partition pins to them less the partition's 236 ps inside. A
   build of ``2888433``, whose placement came before the repairs saw
   ``scan_mode`` switch, had read 287.0 to 296.1 ps to the pins. The case's
   files lay in a folder named ``build``, which the repository ignores
   (``98a8b9e`` moves them). A first fix of the drop, a cap of 40% on the
   cells in each pin channel, stopped at legalization, because the channels'
   end caps and taps lie under such a blockage; it was not kept.
6. The repairs see ``scan_mode`` switch on the routed layout only
   (``fd4d481``), which gives back the placement of ``2888433``. ``make
   signoff`` at ``fd4d481`` from a clean clone gave SIGNOFF PASS at
   ``urt_port`` (28 checks; setup +19.9 ps at SS, hold +6.0 ps at FF,
   33.55 mW, 0.48% drop) and ended during the top's sign-off, when the
   machine was shut down; the top's flow read setup +34.05 ps and hold
   +5.17 ps, and ``make check-clocks`` read 320.6 to 341.6 ps to the
   partition pins. The flow of ``fd4d481``, built again from scratch on
   another checkout, gave the same layouts and figures. On those layouts::

     signoff run signoff/urt_quad.toml --only power,ir
     PASS  ir (drop items)
       drop/VDD: 1.3897 % (at most 2), 9.73 mV at load_slew84498 (160.569, 305.37)
       drop/VSS: 1.6471 % (at most 2), 11.5 mV at clkbuf_leaf_15_core_clk (160.434, 366.66)
       fail pending/drop/VDD: nothing fails under the pending row urt_quad:ir:drop/VDD: remove the row

     signoff run signoff/urt_quad.toml --only electrical
     FAIL  electrical   9 of 13 items passed
       fail slew/func/SS: 2 pins over; worst axi_clk_track95322/A 0.1586 ns (at most 0.15), clkbuf_3_0_0_core_clk/A 0.1523 ns (at most 0.15)
       fail slew/func/TT: 1 pins over; worst axi_clk_track95322/A 0.152 ns (at most 0.15)

   The drop rows and the insertion row left the pending list (``f7fb278``).
   Both slew misses are one trunk hop of the core tree, about 170 um from a
   BUFx8 to a BUFx16f, and the ``axi_clk`` copy of it; the flow's own final
   electrical report read the same two pins at the same values. The routed
   repair now sizes each clock driver whose loads see more than 140 ps
   (``7420f10``): both drivers went to BUFx16f, and the hops read 141.1 and
   148.7 ps. That moved the top's insertion to the partition pins to 311.0 to
   332.1 ps.
7. ``make signoff`` at ``f7fb278``, stopped in the partition's sign-off once
   run 6's electrical finding was known. No verdict.
8. ``make signoff`` at ``06d02d7`` from a clean clone beside the locked
   limits, with CI running beside it for its first 50 minutes: 153 minutes,
   25 steps passed, 1 open and none failed::

     SIGNOFF PASS urt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS urt_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     open: cells (top_cells  49,749 placed cells at the top ...)
     25 passed, 1 open, 0 failed

   The top's drop read 1.40% (VDD) and 1.66% (VSS), the same worst points as
   run 6, and its worst transition 148.7 ps at ``axi_clk_track95322/A``.
   The release runs followed on the same layouts::

     SIGNOFF PASS urt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS urt_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   The partition's release run took 42 minutes and the top's 83, with CI
   running beside both for part of that time.

Before and after
----------------

Figures of release 1.1 come from its release run (layouts of ``887ea57``),
those of 1.2 from run 8. Transitions are each net's largest input transition
at SS on the flow's parasitics (``runs/transition_limit.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``urt_port`` 1.1
     - ``urt_port`` 1.2
     - ``urt_quad`` 1.1
     - ``urt_quad`` 1.2
   * - Nets over 100 / 150 / 200 / 320 ps
     - 2,313 / 362 / 235 / 50
     - 5 / 0 / 0 / 0
     - 7,107 / 1,245 / 73 / 0
     - 16 / 0 / 0 / 0
   * - Worst transition (ps)
     - 446.6
     - 102.6
     - 304.1
     - 148.7
   * - Placed cells
     - 62,433
     - 66,052
     - 43,256
     - 49,749
   * - Cell area (um2)
     - 13,271.7
     - 13,718.0
     - 6,833.25
     - 7,408.89
   * - Power (mW)
     - 33.90
     - 33.55
     - 192.78 with the partitions
     - 191.86 with the partitions
   * - Wire length (um)
     - 562,378
     - 544,324
     - 825,649
     - 826,706
   * - Setup, SS (ps)
     - +18.6
     - +19.9
     - +43.4
     - +34.0
   * - Hold, FF (ps)
     - +4.8
     - +6.0
     - +3.8
     - +5.2
   * - Hold buffers
     - not recorded
     - 3,261
     - 1,983
     - 473
   * - Top's repair margins, setup and hold (ps)
     -
     -
     - 12 and 16
     - 5 and 5
   * - Crosstalk bound, setup at SS x2 (ps)
     - not run
     - -3.7 (2 endpoints)
     - not run
     - -90.3 (346); flat -127.1 (470)
   * - Static drop, VDD / VSS
     - 0.55% / 0.50%
     - 0.47% / 0.48%
     - 1.36% / 1.68%
     - 1.40% / 1.66%

The crosstalk bound was first run on 1.1's sign-off SPEF, where the flat
quad read -126.0 ps at 363 endpoints (``runs/crosstalk_bound.rst``).

What was not run
----------------

- The crosstalk bound is not brought to zero: no spacing rule or shield was
  applied to the classes that ``doc/integration.rst`` lists, and whether
  their aggressors can switch in each victim's window was not traced.
- The top's placed cells stand over the release 1.1 goal, after four
  attempts; a buffer tree for the sketch's clear select was not tried
  (``runs/transition_limit.rst``).
- The difference between the crosstalk bound's flat session at factor 1 and
  ``make check-flat`` (setup +12.3 against +19.4 ps, hold -0.5 against
  +1.9 ps) was not traced.
- The testbench's run time was measured only with other runs beside it:
  36.9 s in the partition's sign-off run and 40.2 s in the top's (CI beside
  both), and 39.9 s in the partition's release run (CI beside it). The
  README's aim of 40 s is missed in the top's run.
- CI at ``935b60c`` passed 14 of 14 steps in 41 minutes with the release runs
  beside it. Alone, at ``0b29eaa``, it passed in 31 minutes, a minute over
  its 30 minute aim.
