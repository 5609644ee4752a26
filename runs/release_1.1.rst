Release 1.1
===========

Release 1.1 recovers area and power at the quad top ``urt_quad`` with the
function and the partition ``urt_port`` unchanged. Its layouts are those of
``887ea57``, built by ``make signoff`` from a clean clone of that commit that
sits beside the specification's locked limits, so that each sign-off run
compared the lock. The release commit is ``29a21ee``, and the commits between
``887ea57`` and it change documents and records only.

What changed
------------

- The top's router settings (``tools/router_settings.tcl``): estimates read
  the extraction rules, and the router's noise cures are off. The cures had
  buffered every net into or over a partition or an SRAM for edges sharper
  than about 71 ps, which the sign-off does not ask for. The trials that found
  this are in ``runs/top_area_trials.rst``.
- The spine stages stand in regions at equal hops between each partition's
  pins and the merge (``flow/urt_quad.regions.tcl``).
- The top's routed repair keeps 16 ps of hold in hand, up from 6 ps (see the
  second run below).
- The RTL is unchanged. The sketch has one write bank per row, each driving
  the four SRAMs of its row, so no register was duplicated; the testbench and
  reference model are those of the lock.

Runs
----

1. ``make signoff`` at ``b9e3de1``: the partition passed, and the top's
   sign-off stopped with errors in 22 checks after the disk filled with the
   trials' build folders (``sha256sum: write error``). The folders were
   removed and the run was not counted.
2. ``make signoff`` at ``7cc69f0`` (same layouts): 76 minutes, 20 steps
   passed and 2 failed. The top's sign-off failed on hold at FF::

     FAIL  slack        37 of 39 items passed
     hold/func/FF  -0.004127 ns, u_axi_slave.req_addr[19]$_DFFE_PP_/QN to
       u_reg_bridge.command_addr[19]$_DFFE_PP_/D; 10 of 24076 endpoints miss

   and flat timing read -1.4 ps of ``core_clk`` hold at FF. The flow had read
   +6.1 ps on those layouts. The ``axi_clk`` to ``core_clk`` paths into the
   bridge launch at 291.5 ps and capture at 399.5 ps at FF, and the sign-off's
   extraction puts more capacitance on the core clock trunks than the flow's
   (``runs/parasitics.rst``), so the capture reads later there.
3. The top's routed repair was given 16 ps of hold in hand (``887ea57``). A
   trial at 22 ps gave 45,430 cells, over the target. ``signoff run
   --only slack`` on a scratch build of the 16 ps layouts passed (setup
   +43.4 ps SS, hold +3.8 ps FF).
4. ``make signoff`` at ``887ea57`` from a clean clone beside the locked limits:
   89.7 minutes, 22 of 22 steps passed::

     SIGNOFF PASS urt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS urt_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     urt_quad: 43,256 cells without taps and end caps, limit 45,000 (release 1.0: 57,611): pass
     22 passed, 0 open, 0 failed

5. ``signoff run signoff/NAME.toml --release`` at each level on the layouts of
   run 4, in the same clone (see Release runs below).

``.ci/run`` passed from a clean clone of ``887ea57`` with an empty HOME, 14
of 14 steps in 28.8 minutes, while run 4 used the same machine.

Before and after
----------------

Sign-off figures of the top (``build/signoff/urt_quad/report.json``), 1.0
from the release run of ``a5c756d``, 1.1 from run 4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.0
     - 1.1
   * - Placed cells of the top's own, cell accounting
     - at most 45,000
     - 57,611
     - 43,256
   * - ``cell_area_um2``
     - at most 7,450
     - 8,279.06
     - 6,833.25
   * - ``power_mw``, workload run
     - at most 193.5
     - 193.46
     - 192.78
   * - ``wire_length_um``
     - recorded
     - 773,573
     - 825,649
   * - Vias
     - recorded
     - 588,220
     - 523,226
   * - Setup, func, SS
     - at least +5 ps
     - +12.2 ps
     - +43.4 ps
   * - Hold, func and shift, FF
     - 0 ps
     - +4.1 ps
     - +3.8 ps
   * - Static IR drop of the top, VDD and VSS
     - 2.0%
     - 1.45%, 1.68%
     - 1.36%, 1.68%
   * - Utilization of the top (macros included)
     -
     - 67.0%
     - 66.5%

The wire grows by 7% and the vias fall by 11%. The shift was not traced to
nets; the spine's boxes put its registers at the foot of the channel, and the
global routes of the chosen trial were 2% longer than those of the trial
without boxes (``runs/top_area_trials.rst``).

Cells by class, from ``make cell-classes`` (1.0 from
``runs/cell_accounting.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
   * - Placement buffers
     - 13,079
     - 3,511
   * - Slew, load and wire repair
     - 6,859
     - 152
   * - Setup repair buffers and rebuilt logic
     - 4,237
     - 2,857
   * - Hold buffers
     - 552
     - 1,983
   * - Clock tree cells
     - 623
     - 603
   * - Repeaters ending at the spine stages (``skid_beat``, ``main_beat``)
     - 4,643
     - 714 (before the hold margin)
   * - Repeaters ending at the sketch SRAMs' data pins (``wd_in``)
     - 2,711
     - 191 (before the hold margin)

Power of the top by class, from ``make power-classes`` on the workload run
(TT), 1.0 from ``runs/cell_accounting.rst``:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (mW)
     - 1.1 (mW)
   * - Clock tree
     - 6.604
     - 6.266
   * - Registers and logic
     - 15.034
     - 15.394
   * - Repair cells
     - 0.932
     - 0.226
   * - SRAMs, Liberty and the specification's estimates
     - 35.280
     - 35.280
   * - Top's own
     - 57.850
     - 57.167
   * - Partitions, 4 x 33.902
     - 135.609
     - 135.609
   * - Total
     - 193.459
     - 192.776

The own checks of run 4, against 1.0:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Flat timing, setup SS, recovery, hold FF
     - +12.2, +188.2, +6.1 ps
     - +12.2, +189.4, +6.1 ps
   * - Capture, worst setup and hold, largest spread
     - +304.1, +294.9, 4.4 ps
     - +304.1, +294.9, 4.4 ps (``doc/capture.rst``)
   * - ``core_clk`` insertion, top to pins and total
     - 249.8 to 268.6 ps, 520.1 ps
     - 311.1 to 318.0 ps, 574.9 ps
   * - Skew, partition and quad
     - 35.7, 56.0 ps
     - 35.7, 45.0 ps
   * - ``axi_clk`` against ``core_clk``
     - -10.8 ps
     - -5.3 ps
   * - SLVT share of the top
     - 15.4%
     - 7.6%
   * - IR sum over both levels, VDD and VSS
     - 2.00%, 2.18%
     - 1.90%, 2.18%
   * - Channels
     - 10 um
     - 10.03 um

The top's tree reaches the partitions about 50 ps later than in 1.0, within
the 350 ps share of the plan. The cause was not traced.

Flow against sign-off
---------------------

With the estimates read from the rules, the flow's final setup figure of the
top (+41.5 ps, a sketch queue's clock gate) lies 1.9 ps from the sign-off's
(+43.4 ps, ``fs_ready`` into the merge), but the two name different paths,
and hold at FF read 10 ps better in the flow than at sign-off in run 2. The
setup margin of the top's routed repair therefore stays at 12 ps and hold
goes to 16 ps. The extraction gap itself is unchanged (``runs/parasitics.rst``).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Not applicable
     - Time
   * - ``urt_port``
     - SIGNOFF PASS (release)
     - 29, lock and record included
     - frozen, antenna, rebuilt, levels, faults
     - 19 minutes
   * - ``urt_quad``
     - SIGNOFF PASS (release)
     - 30, lock, levels and record included
     - frozen, antenna, rebuilt, faults
     - 55 minutes

Report lines::

  SIGNOFF PASS urt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS urt_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's main figures with ``runs/signoff.csv``
as run 4 wrote it. Nothing failed, nothing is open, and ``signoff/pending`` is
empty.

Not checked
-----------

The repeaters by last pin were counted on the trial layout before the hold
margin went to 16 ps. No crosstalk analysis was run on the top's nets into
and over blocks, which now carry edges up to the libraries' limits
(``doc/integration.rst``). The partition was not rebuilt with the new
settings.
