Transition limit
================

Release 1.2 holds every net of both levels to a transition of 150 ps at SS in
both modes (``set_max_transition`` in each mode's constraints, ``max_slew_ns``
in ``signoff/NAME.toml``), as ``doc/plan.rst`` derives. Before the limit the
constraints set none, and the kit's own did not bind: the SIMPLE libraries
carry a default of 4,000 ps and no pin limit, and the SRAM views' 227 ps is
not applied to their pins. Neither the router's timer nor the sign-off's
electrical check reported a single net.

Transitions before and after
----------------------------

Each net counts once, with the largest ``slew_max`` over its input pins, read
at SS on the flow's routed layout and parasitics (``final.odb`` and
``final.spef``, functional constraints). Before is release 1.1 (layouts of
``887ea57``, the router's own extraction); after is release 1.2 (layouts of
``9ac986a``, OpenROAD's extraction, as the flow now writes it).

.. list-table::
   :header-rows: 1

   * - Level
     - Layouts
     - Nets over 100 ps
     - over 150 ps
     - over 200 ps
     - over 320 ps
     - Worst
   * - ``urt_port``
     - ``887ea57``
     - 2,313
     - 362
     - 235
     - 50
     - 446.6 ps at ``u_frag_buffer.g_bank[2]`` ``wd_in[59]``
   * - ``urt_port``
     - ``9ac986a``
     - 1
     - 0
     - 0
     - 0
     - 102.7 ps at a logic gate of the context file
   * - ``urt_port``
     - ``06d02d7``
     - 5
     - 0
     - 0
     - 0
     - 102.6 ps at a logic gate
   * - ``urt_quad``
     - ``887ea57``
     - 7,107
     - 1,245
     - 73
     - 0
     - 304.1 ps on ``u_port2/rb_rdata[3]``
   * - ``urt_quad``
     - ``06d02d7``
     - 16
     - 0
     - 0
     - 0
     - 148.7 ps on the ``axi_clk`` trunk copy ``axi_clk_track95083``
       (a clock net)

The rows of ``06d02d7``, the release layouts, come from ``make slew-bands``
(``checks/slew_bands.tcl``), which reads each level's ``final.v`` and
``final.spef`` at SS with the functional constraints, the top with the
partition's timing view. The earlier rows were read the same way from
``final.odb``.

Before the routed repair sized clock drivers by their edges (``7420f10``), the
top's layouts of ``fd4d481`` had two clock nets over the limit, a hop of about 170 um
from a BUFx8 to a BUFx16f in the core tree (152.3 ps) and its ``axi_clk``
copy (158.6 ps); the sign-off's electrical check failed on both. Sized to
BUFx16f, they read 141.1 and 148.7 ps. The leaves keep their 60 ps aim.

Classes fixed at their cause
----------------------------

**Fragment buffer write data.** One gate drove the same bit of all four banks,
whose two rows stand 85 um apart, through about 51 fF, and reached 446 ps at
the SRAM pins. ``flow/urt_port.write_data.tcl`` now drives each row of banks
from its own BUFx4 beside the inner bank's pins, so each net spans one row and
its two pins. That costs 256 cells, and no SRAM write data pin of the
fragment buffer sees more than 80 ps.

**Partition outputs.** The placer put every output port buffer by the logic
that feeds it. ``rb_rdata[15]`` of the partition left its BUFx3 at 106 um
above the south edge and ran 108 um inside the partition to its pin, and at
the top the same buffer drove the hop to the spine, so the register read data
reached their loads at 215 to 304 ps with no repeater. ``flow/place.tcl`` now
moves each output port buffer to its pin after global placement, at both
levels, and repair buffers the way to it inside. It costs no cell at the top;
the 220 output buffers of the top (``fs_*``, ``s_axi_*``, scan outputs), which
had stood up to 600 ps from their west pins, moved to them too.

**Registers that drive long hops at the top.** 1,128 of the top's nets over the
limit at placement were driven by the swap's one-times scan flop, which repair
could not size because every scan flop was barred. The top now lets repair
size the rising-edge scan flops (one site more for SDFHx2, against seven for a
BUFx4). The partition keeps them barred, so that its 66 capture flops stay
alike.

What the limit costs at the top
-------------------------------

At the first legal placement of the top, 4,424 nets of 30 um and more broke
the limit. Most have fewer than five loads and span 50 to 150 um, and they are
driven by one- and two-times inverters (1,913), scan flops (1,128), AO32 gates
(403) and AND2 gates (300). Nearly all (5,952 of 6,556 slew buffers and 5,085
of 5,632 setup buffers at the trial of ``51ab5cf``) stand in the west leg,
where the sketch's logic spreads between the SRAM row and the spine. By
source, the buffers of that trial served logic outputs (5,419), the sketch
SRAMs' write data (1,815), register outputs (1,377), nets to the partitions
(1,310) and spine stage outputs (1,043). Repair buffers these nets and then
sizes and buffers again for the setup time that the slew buffers cost.

The release 1.1 goal of at most 45,000 placed cells at the top was attempted
in these steps, each a full flow of both levels to the final stage. Cells
leave out taps and end caps (``scripts/cell_classes.py``), and the area is the
cells' area from the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top cells
     - Top area (um2)
     - Top setup, flow (ps)
     - Partition cells
   * - ``887ea57`` (release 1.1)
     - no transition limit
     - 43,256
     - 6,833.25
     - +41.5
     - 62,433
   * - trial 1
     - the limit alone
     - 52,249
     - not kept
     - +37.7
     - 67,611
   * - trial 2
     - the placer's own early repairs off (``-keep_resize_below_overflow 0``):
       they buffered every net that was long while the cells still stood far
       from their places
     - 50,916
     - not kept
     - +19.1
     - 66,203
   * - trial 3
     - output port buffers at their pins, scan flops sized at the top,
       ``axi_clk`` along the core trunk, the routed repair on the sign-off's
       extraction with 5 ps margins
     - 49,102
     - not kept
     - +35.4
     - 64,638
   * - trial 3, variants
     - two- and three-times buffers barred in the placement's repair;
       repair choosing among all buffers
     - 49,487; 49,445
     - not kept
     - +34.5; +17.3
     - 63,690; 65,633
   * - trial 4
     - placement density 0.70 at the top in place of 0.60, which shortens the
       west leg's nets (5,250 placement violations fall to 4,665)
     - 48,342
     - 7,376.58
     - +22.4
     - 64,638
   * - trial 5, ``9ac986a`` (the layouts of the first release attempt)
     - all of the above, with the write data by row, the clock tree settings
       read after the tree, the top's tree without BUFx4, more hold in hand at
       the SRAM inputs and partition pins, and the repairs seeing ``scan_mode``
       switch
     - 48,909
     - 7,406.84
     - +40.3 (OpenSTA), +35.4 (router)
     - 65,386
   * - release 1.2, ``06d02d7``
     - the repairs seeing ``scan_mode`` switch on the routed layout only,
       which gives back the placement of ``2888433``, and clock
       drivers sized by their routed edges
     - 49,749
     - 7,408.89
     - +34.0 (sign-off and OpenSTA)
     - 66,052

A probe of the release's first legal placement (the flow of ``fd4d481``,
whose placement ``06d02d7`` keeps), stopped before setup repair, counted
8,766 slew buffers on 5,445 nets: 665 on the scan enable's tree, and one to
four on each of 5,346 other nets. Setup then failed at 2,484 endpoints, worst
-540.6 ps at a sketch SRAM's ``wd_in``: the path ran from the sketch's copy
state through the copy's clear select, which the slew repair had buffered as
a chain of 15 buffers along the write-data gates of the copy's eight SRAMs.
Setup repair then removed 4,421 buffers and added 7,676. A buffer tree for the
clear select in place of the chain, placed ahead of the slew repair, was not
tried; it is the next attempt on the goal.

None of these reaches 45,000. The limit's cost follows from the west leg's
wire lengths, which its floorplan sets, not from a setting of repair. Sizing
limits, and wire pricing on M4 or M5 in place of the rules' estimate, left the
placement's violations within 3% (5,160 to 5,387) and its buffers between
7,528 and 9,758. The goal stands in ``signoff/pending`` under
``top_cells`` with the release figure. The cell area goal of 7,450 um2 and the
power goal of 193.5 mW are held.

What was not run
----------------

The trials were judged at the final stage of the flow and not signed off,
except release 1.2. No trial moved the sketch's logic into regions by row, or
changed the RTL.
