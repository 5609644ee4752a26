Ground bumps and a trunk hop
============================

``make signoff`` at ``d099210`` failed the top on two checks, both new with
the smaller outline and the paired sketch SRAMs:

.. code-block:: text

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst clkbuf_5_1__f_core_clk/A 0.1524 ns (at most 0.15)
  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.0406 % (at most 2), 14.3 mV at clkbuf_11_7__f_core_clk (411.426, 353.7)

Static drop on VSS
------------------

The drop of both rails peaks in the west leg, in the logic channels between
the sketch SRAM pairs at x = 300 to 350 um and 400 to 450 um, north of
y = 275 um. The sketch's read data registers, their clock leaves and the
SRAMs draw most of the top's own current there. VDD read 1.67% and VSS 2.04%
with the same grid, because the bump pattern staggered the rails by row. The
VDD rows stood at y = 22 to 346 um, the last one 16 um from the north edge,
and the VSS rows at y = 55 to 314 um, so no ground bump stood within 40 um of
the north edge of the west leg (480 VSS feed points against 594 VDD).

The fix staggers the rails by column (``a7ede9e``). Both rails now have rows
at y = 22 to 346 um, and the VSS columns stand half a pitch (32.4 um) east of
the VDD columns, so each rail keeps its 64.8 um grid and no two bumps are
closer than before. ``scripts/bumps.py`` writes the new points, 594 for VDD
and 558 for VSS. The grid and the layout are unchanged.

Before the new layout was made, the sign-off's own solver script of the
``d099210`` run was run again with only its sources replaced, one rail at a
time. It gave the figures of the column pattern in the table below. The
partial sign-off run on the new layout (``signoff run signoff/urt_quad.toml
--only power,ir``) confirmed them.

A clock trunk hop
-----------------

At the top, ``clkbuf_4_0_0_core_clk`` drives two loads of the core tree, a
BUFx12f 104 um west and a BUFx6f 190 um east, over 48.5 fF of wire. The
routed repair had already sized the driver to BUFx16f, the largest of the
tree's buffers, and the far load still saw 152.4 ps at SS. The wire, not the
driver, sets that edge.

The routed repair now splits such a hop (``746f828``). When a clock driver at
the largest size still leaves a load over the 140 ps aim, a BUFx16f repeater
is inserted halfway between the driver and those loads, on the net's own
routing rule, and the changed nets are routed again. It placed two repeaters:

.. code-block:: text

  clock hop clknet_4_0_0_core_clk: repeater clock_repeater95086 at (494.2, 222.3) drives 1 loads
  clock hop axi_clk_track91474: repeater clock_repeater95087 at (121.2, 260.4) drives 1 loads

The second is on the ``axi_clk`` copy of the trunk, whose far load read
142.0 ps. The trim of the ``axi_clk`` delay chain that follows took out one
step, as it did before, and left ``axi_clk`` at the bridge 3.4 ps after the
core tree at SS (449.6 against 446.2 ps; before, 455.3 against 447.7 ps).

Figures
-------

Before is ``make signoff`` at ``d099210``. After is the partial sign-off runs
on the layout of ``746f828`` with the bumps of ``a7ede9e`` (placement,
parasitics, electrical, slack and clocks, then power and ir).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Solver, column pattern, old layout
     - After
   * - VDD drop
     - 1.67% (11.7 mV)
     - 1.67% (11.7 mV)
     - 1.661% (11.6 mV)
   * - VSS drop
     - 2.041% (14.3 mV)
     - 1.89% (13.2 mV)
     - 1.877% (13.1 mV)
   * - Worst clock transition, SS
     - 152.4 ps
     -
     - within 150 ps (electrical 13 of 13)
   * - Setup, hold (SS, FF)
     - +24.7 ps, +5.0 ps
     -
     - +24.7 ps, +5.0 ps
   * - Cell area of the top
     - 7,435.8 um2
     -
     - 7,436.4 um2
   * - Top's own power (partial run)
     - 51.55 mW
     -
     - 51.56 mW

The VSS drop now meets the 2% share of the top with 0.12 points in hand, and
the worst point is still a clock buffer in the channel at x = 412 um, midway
between two ground rows. Nothing else was changed for the drop. A denser
bump map or wider M8 straps over the west leg would add margin and were not
tried.

Sign-off
--------

``make signoff`` from a clean clone of ``432e3dd`` gave SIGNOFF PASS at both
levels, 28 checks at ``urt_port`` and 29 at ``urt_quad``. The top's drops
read 1.667% on VDD (11.7 mV at ``clkbuf_leaf_129_core_clk``) and 1.887% on VSS
(13.2 mV at ``clkbuf_12_0__f_core_clk``), and its worst transition 146.9 ps,
at a repair buffer's input. Setup and hold stayed at +24.7 and +5.0 ps. The
repeater on the east branch moved the partitions' clock pins from 277.7 to
297.3 ps to 276.1 to 301.6 ps, and the quad's skew from 65.6 to 71.4 ps,
within their 350 and 120 ps budgets.

The same run failed the project's own power table by cell class: its classes
did not name the repeaters. The cell count failed on them too, and was
reported as the listed miss of the top's placed cells. ``11d6b9a`` puts the
repeaters in the clock tree class and runs the limit as a step of its own,
and both tables passed on that build.
