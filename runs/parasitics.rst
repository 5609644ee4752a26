Parasitics against the sign-off's extraction
============================================

The top ``urt_quad`` of release 1.0 meets setup by +18.7 ps in the flow's own
report and by +12.2 ps at sign-off on the same routed layout (layouts of
``a5c756d``). The routed repair in ``flow/eco.tcl`` keeps 12 ps of setup in
hand for that gap. This record compares the router's extraction with the
sign-off's, net by net, and looks for a setting under which they agree. All
figures come from the clean build of ``a5c756d`` (``final.def``,
``final.odb``, ``final.spef`` and the sign-off's ``parasitics/SS.spef``),
timed in router sessions that load the top as ``flow/open.tcl`` does, at SS
with the partitions' ``urt_port_SS.lib``. The comparison is made by
``scripts/compare_parasitics.py``.

Settings of each step
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wire values
     - Notes
   * - placement (``flow/place.tcl``)
     - the platform's ``setRC.tcl``: one value per layer and an average
       signal and clock wire
     - read by ``load_stage`` in every stage
   * - clock trees (``flow/cts.tcl``)
     - ``setRC.tcl``, with the clock wire set to M5
     - trunks are priced by the layers that they will take
   * - global route (``flow/route.tcl``)
     - ``setRC.tcl`` per layer of the global routes
     -
   * - routed repair (``flow/eco.tcl``)
     - extraction with ``rcx_patterns.rules``, model index 0
     - the repair rounds price only the nets near the worst slack exactly,
       the rest about 2 % off
   * - final (``flow/final.tcl``)
     - extraction with ``rcx_patterns.rules``, model index 0, every net exact
     - couplings kept as couplings
   * - sign-off
     - OpenROAD's ``extract_parasitics`` with ``rcx_patterns.rules``, model
       index 0
     - cut resistances set to 17.2, 11.8, 8.2 and 6.3 ohm (V1 to V3, V4 and
       V5, V6 and V7, V8 and V9), couplings under 0.1 fF grounded

The cut resistances are the same on both sides. The router's database holds
the platform's via values (17.2 ohm for V1 to V3 and so on) from the stage
that first read ``setRC.tcl``, and setting them again as the sign-off does
left the extraction byte for byte the same. The coupling threshold does not
change a net's total capacitance, and timing with a threshold of 0.1 fF
stayed at +18.70 ps. There is one rules file with one model, so the rules and
the corner are the same too. SS, TT and FF sign-off files are identical.

Capacitance and resistance by class and layer
---------------------------------------------

``final.def`` gives each net's routed length per layer. A net is binned by the
layer that carries most of its length. Clock nets are those routed as clocks,
and clock trunks are the 25 of them routed with the tree's non-default rule
(double spacing, mostly M6). Spine and sketch nets touch a cell of
``g_spine*`` or ``u_flow_sketch``, directly or through repair buffers. The
ratio is sign-off over flow. 60,942 of 60,946 nets are compared.

.. list-table:: By class (capacitance in fF, resistance in kohm)
   :header-rows: 1

   * - Class
     - Nets
     - Length (um)
     - C flow
     - C sign-off
     - Ratio
     - R flow
     - R sign-off
     - Ratio
   * - all
     - 60,942
     - 773,573
     - 132,400.7
     - 122,391.4
     - 0.924
     - 25,573.4
     - 25,924.3
     - 1.014
   * - clock
     - 482
     - 22,245
     - 3,251.6
     - 2,927.1
     - 0.900
     - 1,000.2
     - 1,021.3
     - 1.021
   * - clock trunks
     - 25
     - 1,402
     - 164.7
     - 178.6
     - 1.084
     - 21.0
     - 21.1
     - 1.006
   * - spine
     - 14,902
     - 176,296
     - 33,393.0
     - 30,555.0
     - 0.915
     - 5,953.5
     - 6,031.1
     - 1.013
   * - sketch
     - 28,611
     - 344,480
     - 55,061.6
     - 51,418.0
     - 0.934
     - 10,999.3
     - 11,155.5
     - 1.014
   * - others
     - 16,947
     - 230,552
     - 40,694.4
     - 37,491.2
     - 0.921
     - 7,620.4
     - 7,716.5
     - 1.013

.. list-table:: Capacitance ratio (sign-off over flow) by dominant layer
   :header-rows: 1

   * - Layer
     - All nets
     - Clock
     - Spine
     - Sketch
     - Others
     - Fit, flow (fF/um)
     - Fit, sign-off (fF/um)
   * - M2
     - 0.834
     - 0.789
     - 0.827
     - 0.842
     - 0.838
     - 0.187
     - 0.156
   * - M3
     - 0.883
     - 0.839
     - 0.843
     - 0.896
     - 0.885
     - 0.125
     - 0.119
   * - M4
     - 0.931
     - 0.886
     - 0.935
     - 0.919
     - 0.937
     - 0.142
     - 0.137
   * - M5
     - 0.930
     - 0.933
     - 0.929
     - 0.931
     - 0.923
     - 0.131
     - 0.120
   * - M6
     - 0.992
     - 0.999
     - 1.027
     - 0.968
     - 1.020
     - 0.129
     - 0.132
   * - M7
     - 1.015
     - 0.914
     - 1.050
     - 1.017
     - 1.014
     - 0.138
     - 0.148

The fit is a least-squares fit of each net's capacitance to its length per
layer, its vias per cut layer and its pin count. Resistance agrees within
1 % per um of metal on every layer. Per via the sign-off reads 3 to 6 % more
(17.7 against 17.2 ohm on V1), which is 1.4 % of all resistance.

Overall the sign-off reads 7.6 % less capacitance than the router, not more.
It reads 17 % less on M2, 12 % less on M3 and 7 % less on M4 and M5, and
agrees within 2 % on M6 and M7. The exception is the clock trunks, where it
reads 8.4 % more, and up to 14 % more on the longest ones:

.. code-block:: text

   net                       flow (fF)  sign-off (fF)  ratio  M6 length (um)
   clknet_4_0_0_core_clk       35.52      40.13        1.130    286
   clknet_6_0_0_core_clk       27.65      31.16        1.127    206
   clknet_5_0__f_core_clk      25.98      29.60        1.139    203
   clknet_5_1__f_core_clk       8.88      10.07        1.134     76

The statement of release 1.0 that the sign-off reads 10 to 13 % more on the
top's clock and spine nets holds for these trunks only. The spine nets as a
class read 8.5 % less at sign-off.

Where the 6.5 ps goes
---------------------

The worst setup path runs from ``u_port3/rb_rdata[1]`` through 19 repair
buffers to ``g_spine[3].u_spine.ack[34]$_DFF_P_/D`` in both readings. Against
the flow's extraction, the sign-off's parasitics move it as follows:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flow (ps)
     - Sign-off (ps)
     - Change in slack (ps)
   * - launch clock to ``u_port3/core_clk``
     - 265.50
     - 283.33
     - -17.8
   * - data, from the clock pin to D
     - 835.17
     - 839.00
     - -3.8
   * - capture clock to the register
     - 419.98
     - 435.70
     - +15.7
   * - reconvergence credit
     - 22.87
     - 23.36
     - +0.5
   * - setup time
     - 11.49
     - 12.49
     - -1.0
   * - slack
     - +18.70
     - +12.24
     - -6.5

The gap lies in the clock tree: the launch branch to the partition crosses
``clknet_4_0_0_core_clk`` and ``clknet_5_1__f_core_clk``, whose wire delay
grows by about 10 ps with the trunks' extra capacitance, and the capture
branch gains less. The data path, though its nets read less at sign-off,
loses 3.8 ps through the slower clock edges into ``u_port3``.

Settings tried
--------------

Each line is one extraction of the routed top in the router, then timed. The
sign-off's SPEF read into the same session gives +12.24 ps.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Worst setup, ``core_clk`` (ps)
     - Capacitance, flow over sign-off (all, trunks)
   * - as ``flow/final.tcl``
     - +18.70
     - 1.082, 0.922
   * - coupling threshold 0.1 fF
     - +18.70
     - same
   * - cut resistances set as the sign-off does
     - +18.70
     - same
   * - coupling reach 10 or 20 tracks
     - +18.70
     - same
   * - coupling reach 3 tracks
     - +19.55
     - 1.077, 0.917
   * - context depth 5 or 4 layers
     - +18.70, +18.74
     - same
   * - context depth 2 layers
     - +17.98
     - 1.065, 0.907
   * - context depth 1 layer
     - +23.91
     - 0.983, 0.866
   * - resistance from the technology LEF
     - +16.97
     - 1.082, 0.922 (resistance +13 %)
   * - any of the router's three older engines
     - +16.80
     - 1.072, 0.916
   * - older engine, LEF resistance, context depth 2
     - +14.34
     - not written
   * - the layout read from ``final.def`` instead of the database
     - (same SPEF)
     - 1.082, 0.922

No setting brings the router's capacitance within 1 % of the sign-off's on
the clock and spine nets. Every setting that shortens the gap moves the
trunks away from the sign-off (0.866 to 0.922) and gains only by reading the
other nets lower or their resistance higher. The closest timing (+14.34 ps)
takes metal resistance from the technology LEF, which has none for ASAP7, so
the router guesses it from the layer sizes and reads 13 % more resistance
than both rules-based extractions. That setting matches by two errors that
cancel and is not taken. The gap is in the extraction engines themselves:
the sign-off prices the wide-spaced trunk wires higher and the dense lower
layers lower than the router does, from the same rules and the same
geometry. Within the router, the 12 ps setup margin of ``flow/eco.tcl``
stays, against a measured need of 6.5 ps on this layout.

Estimates
---------

Placement, clock tree and global-route estimates use ``setRC.tcl``. The
router can instead price estimates from the extraction rules, as a forecast
of its own extraction. Both were measured on the routed top (``final.odb``),
with the ratio of estimated to sign-off capacitance:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Worst setup, ``core_clk`` (ps)
     - C all
     - C clock
     - C trunks
     - R clock
   * - placement, ``setRC.tcl``
     - -10.61
     - 1.077
     - 1.229
     - 1.223
     - 0.726
   * - placement, rules
     - +12.87
     - 1.077
     - 1.108
     - 0.907
     - 0.980
   * - global route, ``setRC.tcl``
     - +9.24
     - 1.211
     - 1.330
     - 1.317
     - 1.107
   * - global route, rules
     - +11.07
     - 1.095
     - 1.089
     - 0.908
     - 1.003
   * - extraction, for reference
     - +18.70
     - 1.082
     - 1.111
     - 0.922
     - 0.979

With the rules, both estimates land within 2 ps of the sign-off's +12.24 ps
on this layout, and the global-route estimate reads 10 % less capacitance than
with ``setRC.tcl``. The placement estimate with ``setRC.tcl`` misses by 23 ps,
mostly because its clock wire resistance is the platform's average and its
M6 resistance is 65 % high. Reading the rules at placement and global route
should cut the repair buffers that pessimistic estimates add. The clock tree
stage sets its own clock wire value, which would end the rules-based pricing
for every net until the rules are read again, so the rules must be read after
it. No flow was rebuilt with these settings, so the effect on the cell count
and on the routed slack is not measured.

What was run and what was not
-----------------------------

Run: eleven router sessions on the release build of ``a5c756d`` (load, extract
or estimate, time ``core_clk`` at SS), and ``scripts/compare_parasitics.py``
(as of commit ``65688be``) on each SPEF written against ``SS.spef``. You can repeat the comparison with::

   python3 scripts/compare_parasitics.py build/urt_quad/final.def \
     build/urt_quad/final.spef build/signoff/urt_quad/parasitics/SS.spef \
     --labels flow,signoff

Not run: a flow rebuild with rules-based estimates, hold at FF under either
extraction, the partition ``urt_port``, and an OpenROAD extraction of our own
with other options to find which part of the sign-off's engine reads the
trunks higher.
