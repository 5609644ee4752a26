Crosstalk bound
===============

Neither the flow nor the sign-off analyses crosstalk. Since release 1.1 the
top's router settings leave out the noise cures, so the top's nets into and
over the partitions and the sketch SRAMs carry edges up to the libraries'
limits (``doc/integration.rst``). ``make crosstalk`` bounds the effect on the
routed layouts instead. It is an estimate, not a sign-off check: it takes every
neighbour of every net as switching at the worst moment.

Method
------

Each session times one view in one mode, with the parasitics of the flow's
``final.spef``, which keeps couplings as couplings. Setup is timed at SS with
every coupling capacitance doubled, and hold at FF with every coupling
capacitance removed. The factor goes to the timer's SPEF reader
(``-coupling_reduction_factor``), so it applies to every net, the clock trees
included, with the clocks propagated. The same session then reads the files
again at factor 1 and times them once more, so that the difference between
the two readings is the cost of the bound.

.. list-table::
   :header-rows: 1

   * - View
     - Netlists and parasitics
     - Constraints
   * - ``urt_port``
     - the partition's ``final.v`` and ``final.spef``
     - ``constraints/urt_port.MODE.sdc``
   * - ``urt_quad``
     - the top's ``final.v`` and ``final.spef``, the partition as its timing
       view ``urt_port_CORNER.lib``
     - ``constraints/urt_quad.MODE.sdc``
   * - ``flat``
     - both netlists, the partition's SPEF read into each of ``u_port0`` to
       ``u_port3``, as ``checks/flat_timing.tcl`` does
     - ``constraints/urt_quad_flat.MODE.sdc``

The three views, two modes (func and shift) and two checks give 12 sessions.
You run them with::

   make crosstalk crosstalk-case

The sessions share ``THREADS``, at most four side by side and one for every
4 GB of free memory. Each writes
``$(CHECK_REPORTS)/crosstalk_VIEW_MODE_CORNER_summary.txt`` with the worst
slack, total negative slack and failing endpoints of each path group at both
factors, the 20 worst endpoints under the bound and a table of net classes.
``crosstalk_summary.txt`` holds one line a session. Negative slack under the
bound is listed, not judged. The target fails only when a session cannot run:
a missing file, a SPEF without coupling capacitance, warnings while reading a
SPEF, a loaded net without parasitics, a factor that moves the slack of none
of the 20 worst endpoints, an unparsed line, a crash, or a session over
1800 s. ``make crosstalk-case`` writes the routed partition's SPEF without its
couplings (``tests/cases/crosstalk_no_couplings.py``) into the case reports,
and the session must stop on::

   check couplings: FAIL (coupling_classes: .../crosstalk_no_couplings/final.spef has no coupling capacitance (63701 nets, 0 coupling entries))

Net classes
-----------

``scripts/coupling_classes.py`` reads each SPEF and gives every net a class by
the pins that it touches. The rules are tried in the order of the table, so a
net between a partition's ``rb_rdata`` pin and a spine stage is read data. A
net that touches only buffers and inverters takes the class of the nets
beyond them, so a repeated spine wire stays spine and a clock tree stays
clock. The coupling ratio of a net is Cc/(Cg+Cc) from its SPEF entries.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets that touch
   * - ``clock``
     - a clock pin (``CLK``, ``clk``, the levels' clock ports), or named
       ``clknet_*``
   * - ``frag_write``
     - ``wd_in`` of a partition's ``u_frag_buffer`` SRAM
   * - ``rb_rdata``
     - a partition's ``rb_rdata`` pin (at the top) or port (in the partition)
   * - ``sketch_read``
     - ``rd_out`` of a sketch SRAM
   * - ``sketch_write``
     - ``wd_in``, ``addr_in``, ``we_in`` or ``ce_in`` of a sketch SRAM
   * - ``spine``
     - a ``g_spine*`` cell, or a partition pin or port ``po_*``, ``sk_*`` or
       ``rb_*``
   * - ``sram``
     - any other SRAM or register file pin
   * - ``other``
     - none of these

For each of the 20 worst endpoints the session times the same pins again at
factor 1 and splits the change in slack by stages. Each stage's change in
delay goes to the class of the net at its end, so a cell's delay goes to the
net that it drives. Launch clock and data count against the slack and the
capture clock for it (the other way round for hold), so the clock nets that
both share cancel. Changes in setup or hold time, in the reconvergence credit
and at the reference pin of a port budget are left as the rest. The summary
also lists the three nets of each path with the most coupling capacitance,
the shared clock nets left out.

Before: the layouts of release 1.1
----------------------------------

The 12 sessions ran on the layouts of ``887ea57`` (the release 1.1 build,
read-only) from a clean clone of ``78f5324``, with ``THREADS=4``: four
sessions side by side at one thread each. The figures at factor 1 are those
of the flat timing check and the reports of that build (setup +12.2 ps and
hold +6.1 ps flat, +41.5 ps setup on the top alone).

.. list-table:: Worst slack, total negative slack and failing endpoints (ps)
   :header-rows: 1

   * - View
     - Mode
     - Check, corner, factor
     - WNS
     - TNS
     - Failing
     - WNS at 1
     - Session (s)
   * - ``urt_port``
     - func
     - setup, SS, 2
     - +4.7
     - 0
     - 0
     - +12.2
     - 11
   * - ``urt_port``
     - func
     - hold, FF, 0
     - +2.4
     - 0
     - 0
     - +6.1
     - 11
   * - ``urt_port``
     - shift
     - setup, SS, 2
     - +414.5
     - 0
     - 0
     - +427.2
     - 10
   * - ``urt_port``
     - shift
     - hold, FF, 0
     - +2.4
     - 0
     - 0
     - +6.1
     - 10
   * - ``urt_quad``
     - func
     - setup, SS, 2
     - -84.1
     - -2,851.7
     - 130
     - +41.5
     - 11
   * - ``urt_quad``
     - func
     - hold, FF, 0
     - +8.3
     - 0
     - 0
     - +16.0
     - 11
   * - ``urt_quad``
     - shift
     - setup, SS, 2
     - +1,296.4
     - 0
     - 0
     - +1,733.2
     - 8
   * - ``urt_quad``
     - shift
     - hold, FF, 0
     - +8.3
     - 0
     - 0
     - +16.0
     - 9
   * - flat
     - func
     - setup, SS, 2
     - -109.2
     - -5,095.5
     - 207
     - +12.2
     - 70
   * - flat
     - func
     - hold, FF, 0
     - +2.4
     - 0
     - 0
     - +6.1
     - 70
   * - flat
     - shift
     - setup, SS, 2
     - +414.5
     - 0
     - 0
     - +427.2
     - 69
   * - flat
     - shift
     - hold, FF, 0
     - +2.4
     - 0
     - 0
     - +6.1
     - 69

Nothing fails at factor 1. The whole target took 94 s of wall time, and the
case 3 s. Alone at four threads a flat session takes 31 s and peaks at
3.0 GB, a level alone about 6 s and 1.3 to 1.5 GB.

Only setup in func mode at the top misses under the bound. In the flat view
206 of the 207 failing endpoints are ``core_clk`` paths and one is
``axi_clk`` (``u_axi_slave.s_axi_rdata[1]``, -55.9 ps). Counted from the
session's failing paths, they end at the frame stream outputs ``fs_*`` (58),
spine stage registers (56), the partitions' register requests behind
``rb_*`` (31), the frame merge (18), the sketch registers (14), the sketch
SRAMs' ``addr_in`` (13) and ``wd_in`` (11) and the register bridge's result
data (5). The partition alone keeps +4.7 ps, and every hold check keeps its
margin: +2.4 ps in the partition, which is also the flat view's worst, and
+8.3 ps at the top alone.

The top's SPEF holds 62,393 fF of coupling against 82,151 fF to ground
(43.2 % of its wire capacitance), the partition's 24,708 fF against
68,475 fF (26.5 %). The worst endpoint of the flat view reads::

   -109.2      99.9    209.1  g_spine[3].u_spine.ack[47]$_DFF_P_/D
          same pins 209.1 ps: rb_rdata 134.1, spine 62.6, clock 4.4; rest 8.0
          worst-coupled: net2675 (spine, 10.02 fF), clknet_leaf_2_core_clk (clock, 9.05 fF), net10152 (rb_rdata, 8.65 fF)

.. list-table:: Net classes under the setup bound in func mode at SS
   :header-rows: 1

   * - Class
     - Flat: nets
     - Mean ratio
     - Nets on failing paths
     - Their mean ratio
     - Cost over the 20 worst paths (ps)
     - Top alone: nets on failing paths
     - Cost over its 20 worst paths (ps)
   * - ``clock``
     - 8,001
     - 0.123
     - 282
     - 0.101
     - 377.4
     - 194
     - 178.0
   * - ``frag_write``
     - 828
     - 0.390
     - 0
     -
     -
     - 0
     -
   * - ``rb_rdata``
     - 598
     - 0.338
     - 74
     - 0.358
     - 484.1
     - 6
     - 99.1
   * - ``sketch_read``
     - 2,048
     - 0.426
     - 0
     -
     -
     - 0
     -
   * - ``sketch_write``
     - 1,201
     - 0.465
     - 23
     - 0.356
     -
     - 23
     - 18.5
   * - ``spine``
     - 15,224
     - 0.297
     - 446
     - 0.451
     - 1,796.8
     - 326
     - 2,008.0
   * - ``sram``
     - 6,352
     - 0.395
     - 0
     -
     -
     - 0
     -
   * - ``other``
     - 267,143
     - 0.059
     - 458
     - 0.316
     - 537.6
     - 277
     - 706.4
   * - rest
     -
     -
     -
     -
     - -87.8
     -
     - -40.7

The flat view counts each partition net four times. The spine carries most of
the cost: 1,797 of the 3,108 ps by which the 20 worst flat paths lose, and
2,008 of 2,969 ps at the top alone. Its nets on failing paths couple at a
mean ratio of 0.45, against 0.30 over all spine nets. The read data behind ``rb_rdata``
leads four of the 20 worst flat paths (the ``ack`` registers of
``g_spine[3]``), the spine ten and ``other`` six, the frame stream outputs and
the AXI read data among them. Clock nets couple least (0.12) and cost 377 ps
over the 20 worst flat paths, 303 ps of it on the five frame stream outputs,
whose budgets have no capture clock to cancel the launch clock, and on the
AXI read data, which is launched by ``core_clk`` and captured by
``axi_clk``. In the hold sessions the
clock share is negative (-114.9 ps over the top's 20 worst), which the next
section explains.

On the sign-off's extraction
----------------------------

The sign-off extracts the same layouts with an engine of its own, and its
SPEFs keep couplings as couplings too. Its ``parasitics/SS.spef`` of the
release 1.1 build holds 41,378 fF of coupling against 43,292 fF to ground in
the partition (48.9 %) and 78,328 fF against 56,691 fF at the top (58.0 %), so
far more of each net's capacitance is coupling than in the router's files.
The 12 sessions were run again with the same scripts (104 s in all), with
``CHECK_QUAD_DIR`` and ``CHECK_PORT_DIR`` set to folders that link each
level's ``final.v`` and views beside its sign-off ``SS.spef`` as
``final.spef`` (the sign-off's FF file is the same extraction). Hold in shift
mode reads as in func mode within 0.1 ps, and setup in shift mode keeps more
than 400 ps in every view.

.. list-table:: Func mode on the sign-off's extraction, layouts of ``887ea57`` (ps)
   :header-rows: 1

   * - View
     - Setup at SS, factor 2 (failing)
     - At factor 1
     - Hold at FF, factor 0 (failing)
     - At factor 1
   * - ``urt_port``
     - -9.7 (6)
     - +18.5
     - +1.0
     - +4.8
   * - ``urt_quad``
     - -84.8 (233)
     - +35.7
     - +0.6
     - +0.7
   * - flat
     - -126.0 (363)
     - +18.5
     - -0.5 (1)
     - +0.7

On these files the partition misses setup under the bound too, on its own
logic (``other``, 1,093 of the 1,182 ps lost over its 20 worst paths, the
fragment buffer's row packer and the XGEM delineator first). The flat view
misses hold by 0.5 ps at ``u_frame_merge.skid_valid``. At factor 1 this
session reads the partition as the sign-off does (+18.5 ps setup and +4.8 ps
hold, against +18.6 and +4.8 ps), and the top lower (+35.7 ps setup and
+0.7 ps hold, against +43.4 and +3.8 ps), so these figures show the trend of
the extraction, not the sign-off's own margins.

What the bound leaves out
-------------------------

- The bound is pessimistic wherever neighbours switch at other times. It is
  close to the truth where bits of one bus, launched on one edge, run side by
  side and switch together, such as the bits of a spine beat or of an SRAM's
  data bus. A factor of 2 also assumes aggressor edges like the
  victim's, so a sharp aggressor beside a slow victim can do more than the
  bound.
- Removing every coupling for hold also speeds the capture clock, so the hold
  bound gives back margin through the clock tree. A stricter hold bound would
  keep the couplings of the capture clock. It was not run.
- No noise (glitch) analysis is made, on data or on clocks.
- Each level is extracted alone, so the couplings between the top's wires and
  the partition's own wires under them are in neither SPEF, in the flat view
  too.
- The top alone times the partition through its Liberty view, which was made
  at factor 1, so the partition's inner paths do not move there.
- Port budgets count from a reference register's clock arrival, which moves
  with the factor. That change is part of the rest.
- The parasitics are the router's extraction. The sign-off's reads 7.6 %
  less capacitance overall and more on the clock trunks
  (``runs/parasitics.rst``). SRAM views are typical only.
- The split times the same pins again without fixing their edges, so a stage
  may be compared with the other edge at factor 1. Such stages show up in the
  rest. In the func setup sessions the rest reaches 38.5 ps of a frame stream
  output's 104.6 ps, most of it the moving reference pin of its budget, and
  in the hold sessions 4.4 ps, where a path loses 1.7 to 17.2 ps.

Release 1.2
-----------

Release 1.2 holds every net to 150 ps, times the routed repair and the final
reports on OpenROAD's extraction (the sign-off's engine), so ``final.spef``
now carries that engine's couplings, and keeps 10 ps more hold at the SRAM
inputs in the routed repair. The figures below come from the ``crosstalk
bound`` step of ``make signoff`` at ``f42e608`` (layouts of ``9ac986a``).

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Setup at SS x2 (ps)
     - Failing
     - At factor 1 (ps)
     - Hold at FF x0 (ps)
     - At factor 1 (ps)
   * - ``urt_port``
     - func
     - +2.7
     - 0
     - +33.8
     - +0.3
     - +6.1
   * - ``urt_port``
     - shift
     - +414.0
     - 0
     - +422.8
     - +0.3
     - +6.1
   * - ``urt_quad``
     - func
     - -74.8
     - 17
     - +35.4
     - +0.9
     - +5.0
   * - ``urt_quad``
     - shift
     - +1,245.1
     - 0
     - +1,523.5
     - +0.9
     - +5.0
   * - flat
     - func
     - -79.9
     - 78
     - +33.8
     - +0.9
     - -3.5
   * - flat
     - shift
     - +414.0
     - 0
     - +422.8
     - +0.9
     - -3.5

Against the same engine's reading of 1.1 (the sign-off's SPEF of ``887ea57``,
above), the flat quad's setup under the bound rose from -126.0 to -79.9 ps
and its failing endpoints fell from 363 to 78. Hold under the bound rose from
-0.5 to +0.9 ps flat. Before the SRAM margin, a build of ``2888433`` read hold
at -5.7 ps at the top and flat under the bound, all of it at the sketch SRAMs'
``wd_in`` and ``addr_in`` and the histogram banks' pins.

The flat sessions read hold at factor 1 as -3.5 ps at one endpoint, where
``make check-flat`` on the same layouts reads +0.3 ps. The difference between
the two sessions was not traced; the check is the one that counts, and the
bound's session is an estimate.

Over the 20 worst flat paths the bound costs spine nets 954 ps, other nets
1,320 ps and clock nets 1,022 ps, of which the capture clocks give 903 ps back.
The failing paths run into ``u_port3``'s register requests and core reset
release and out on the frame stream. Each is a bus or a release whose bits
leave their registers on one edge, so their aggressors can switch inside the
window. The classes and what they would need are listed in
``doc/integration.rst``. No spacing rule was applied.


On the release layouts
~~~~~~~~~~~~~~~~~~~~~~

The ``crosstalk bound`` step of ``make signoff`` at ``06d02d7``, the release
run, gave these figures. The release's placement is that of ``fd4d481``,
whose repairs see ``scan_mode`` switch only on the routed layout.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Setup at SS x2 (ps)
     - Failing
     - At factor 1 (ps)
     - Hold at FF x0 (ps)
     - At factor 1 (ps)
   * - ``urt_port``
     - func
     - -3.7
     - 2
     - +19.4
     - +0.6
     - +6.0
   * - ``urt_port``
     - shift
     - +418.7
     - 0
     - +425.7
     - +0.6
     - +6.0
   * - ``urt_quad``
     - func
     - -90.3
     - 346
     - +33.8
     - -0.0 (1 endpoint)
     - +5.2
   * - ``urt_quad``
     - shift
     - +1,171.7
     - 0
     - +1,462.6
     - -0.0 (1 endpoint)
     - +5.2
   * - flat
     - func
     - -127.1
     - 470
     - +12.3
     - -0.0 (1 endpoint)
     - -0.5 (1 endpoint)
   * - flat
     - shift
     - +418.7
     - 0
     - +425.7
     - -0.0 (1 endpoint)
     - -0.5 (1 endpoint)

Against the layouts of ``9ac986a`` the bound is worse: the flat quad's setup
fell from -79.9 to -127.1 ps and its failing endpoints rose from 78 to 470,
the top's from 17 to 346, and the partition's setup from +2.7 to -3.7 ps at 2
endpoints. The worst flat paths are the frame stream outputs (-127.1 ps, cost
98 to 139 ps), the sketch SRAMs' write data (-90.3 ps, cost 163 to 170 ps)
and the register requests into ``u_port2`` and ``u_port3`` (-85.1 ps, cost
156 to 181 ps). The sketch's write data now lie among the 20 worst, and the core reset
release into ``u_port3``, which ``9ac986a`` had there, no longer does. Why the new placement couples these
buses more was not traced. The flat session's own figures at factor 1 (setup
+12.3 ps, hold -0.5 ps) differ from ``make check-flat`` on the same layouts
(+19.4 and +1.9 ps); as before, that difference was not traced, and the check
is the one that counts. No spacing rule was applied.

On the layouts of ``d099210``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``crosstalk bound`` step of ``make signoff`` at ``d099210`` gave these
figures (func mode; shift setup and hold meet with wide margins).

.. list-table::
   :header-rows: 1

   * - View
     - Setup at SS x2 (ps)
     - Failing
     - At factor 1 (ps)
     - Hold at FF x0 (ps)
     - At factor 1 (ps)
   * - ``urt_port``
     - -5.6
     - 5
     - +24.4
     - +0.6
     - +6.1
   * - ``urt_quad``
     - -74.6
     - 207
     - +24.7
     - -4.9 (3 endpoints)
     - +5.0
   * - flat
     - -74.6
     - 246
     - +24.4
     - -4.9 (3 endpoints)
     - +5.0

The partition's hold under the bound, -6.3 ps at 6 endpoints on the layouts
of ``e706582``, all of them ``u_port_regs.request_wdata`` behind the
``rb_wdata`` pins, is +0.6 ps here. On the partition of ``1b53db8`` it read
-0.04 ps at one scan link (``u_frame_output.sk_index[43]`` to a context's
hash register), where removing the couplings took 6.2 ps against the 6.1 ps
of hold that the repair keeps at FF. The top's hold now misses at three
address pins of one sketch SRAM::

  -4.9  17.7  22.6  u_flow_sketch.g_copy[0].g_row[2].g_half[0].u_sram.u_macro/addr_in[6]
        same pins 22.6 ps: other 14.4, sketch_write 5.1, clock 1.2; rest 1.9

With the SRAMs paired by row and copy, the address logic stands in the pin
channel beside the SRAM, so these paths are short and the couplings of the
channel's dense wires weigh more on them. No margin was added for it.
