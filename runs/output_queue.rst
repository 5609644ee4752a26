Output queue, merge and lane reset
==================================

Three new testbench runs failed on the signed-off design of release 1.2
(commit ``011622c``), each on a rule of the interface specification. The RTL
was repaired in ``243e438`` and both levels were laid out again once, with
the repair's own review between the first and the last layout.

Faults and tests
----------------

**Open frames used up the output queue.** ``context_file`` refused a frame's
first page when the frames holding pages reached the free descriptors of the
queue of 64. With 56 open frames holding 192 pages, only 8 complete frames
could wait, whatever the reserve of 64 pages allowed. ``open_reserve`` opens
56 frames on each port, stalls ``fs_ready`` for 0.8 us and sends 31 whole
frames of 65 bytes into the stall::

  [15438.120 ns] BENCH FAIL open_reserve: open_reserve: port 0 DROP_QUEUE reads 22, expected 0
  [15438.120 ns] BENCH FAIL open_reserve, whole frames of the stall: port 0 sent 9 of its 31 frames

The queue now has 192 descriptors, shared by complete frames and by the at
most 57 frames that hold pages, so at least 135 complete frames can wait.

**The merge made a port wait for one frame of each other port.** With
``fs_ready`` high, a port of short frames waited behind three frames of
16,383 bytes (3,072 cycles), far more than its queue and pages hold.
``merge_wait`` sends short frames on port 1 behind long frames on port 0
(part a) and on ports 0, 2 and 3 (parts b and c)::

  [12529.802 ns] BENCH FAIL merge_wait: merge_wait (a): port 1 DROP_QUEUE reads 164, expected 0
  [40583.514 ns] BENCH FAIL merge_wait: merge_wait (c): port 1 sent 881 of its 1100 frames

Part (a) also needs the deeper queue, because 144 two-word frames arrive
while one long frame holds the stream. Whenever a frame ends, the merge now
serves the port with the most frames waiting, counted at the top from the
partition's sketch records, and waits for that port's first beat. Part (b),
with frames of 65 bytes, failed only before the long-frame ports were
staggered. On ``011622c`` every fragment of port 1 was either sent or counted
(3,855 fragments, 3,472 frames done and sent, 383 ``DROP_QUEUE``).

A frame of 16,383 bytes takes all 256 pages of its port, so the next frame on
that port finds no page if it follows within a few lane words (``DROP_PAGE``),
under any merge order. ``merge_wait`` leaves 16 idle lane words between long
frames and starts the long-frame ports about 2,500 cycles apart, and the
integration notes state the limit.

**A port without a lane clock took words that never arrived.** The read half
of the lane FIFO saw the rx reset only through the ``rx_clk`` domain's
synchronizer, whose flops do not move without a clock. ``lane_dead`` holds
``rx_clk3`` still and ``rx_rst_n3`` low from time 0 and resets the core three
times. From an all-ones start of port 3's ``rx_clk`` flops (the sign-off's
bench run and the four-state run with ``tests/cases/lane_dead_start.sv``)::

  [8711.128 ns] BENCH FAIL lane_dead: port 3 HEC_CLEAN with rx_clk3 still at 0x70040 reads 0x0000000a, expected 0x00000000

A ``core_clk`` synchronizer on the ``rx_rst_n`` pin now also stops the read
half. From an all-zero or unknown start the case passes on either RTL, so the
runs name their start.

The three tests share one run of the sign-off's bench, which allows twelve
runs. Each passes on ``243e438``, and ``make bench-cases`` and ``make
lane-dead-case`` show that the queue of 64 and the lane FIFO without the pin's
reset are refused.

Layout runs
-----------

The partition synthesizes to 62,218 cells (53,778 before) and the floorplan
script draws its outline at 63% on the placed estimate, 205.20 x 225.72 um
against 194.40 x 213.84. The top follows at 855.14 x 388.80 um. Both outline
goals are missed and stand open in ``signoff/pending``.

Run 1 found the lead port after the grant, through the comparison of the four
counts. The top missed ``core_clk`` by 115.1 ps at 10 endpoints after the
clock tree and by 100.9 ps at 3 after routing, all at ``lead_port``::

  core_clk         -115.1       -363.9         10        5.3          0

Run 2 found the lead for each way a cycle can end (no frame ended, or a frame
of port 0 to 3 ended) from registers, so that the grant only selects among
finished results. The top met setup with +32.7 ps. A review of the repair
then showed that the merge served the next port in turn whenever the lead
port's next beat came a cycle late, which the partition's one-beat frames
every second cycle do, and that port 0 lost 214 frames in such a case. Run 3
waits for the lead port's first beat, which also takes the grant off
``in_valid``, and is the layout that was signed off. The partition's netlist
was the same in all three runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup SS (flow)
     - Hold FF (flow)
     - Router violations
   * - 1
     - ``urt_port``
     - +36.6 ps
     - +6.1 ps
     - 0
   * - 1
     - ``urt_quad``
     - -100.9 ps (3 endpoints)
     - +5.2 ps
     - 0
   * - 2
     - ``urt_quad``
     - +32.7 ps
     - +5.0 ps
     - 0
   * - 3
     - ``urt_quad``
     - +23.2 ps
     - +5.2 ps
     - 0

Sign-off
--------

``make signoff`` from a clean clone of ``e706582`` took 158 minutes and
rebuilt the same layouts as the runs above (``final.def`` of both levels byte
for byte). Of its 28 steps, 26 passed, the top's placed cells stand open, and
the top's sign-off failed::

  SIGNOFF OPEN urt_port (not signed off): 27 passed; open: goals
  FAIL  ir           1 of 2 items passed, 3991 s
          fail drop/VSS: 2.0161 % (at most 2), 14.1 mV at clkbuf_12_3__f_core_clk (341.442, 378)
  FAIL  sdc          25 of 27 items passed, 4396 s
          fail input_delay/shift: rx_rst_n0, rx_rst_n1, rx_rst_n2 and 5 more: [-0.4753, 0.5247] ns against the mean clock arrival at SS (min at most 0, max at least 1)
          fail output_delay/shift: scan_out_rx[0], scan_out_rx[1], scan_out_rx[2] and 1 more: [0.4753, 1.475] ns against the mean clock arrival at SS (min at most 0, max at least 1)
  SIGNOFF FAIL urt_quad (not signed off): 25 passed; failed: ir, sdc, goals; open: levels

**Static drop.** The committed bump file still held the points of the
release 1.2 top, and the bump script put no row within 10 um of a strap's
end. The top's VSS rows stopped at y = 313.8 um, 75 um below the north edge of
the taller top, where a core clock buffer at (341.4, 378.0) draws the most
current. With the file generated again (``6fb7094``) the drop read 2.0014%;
with each row allowed wherever its 16 um pad lies over the straps, the VSS
grid gains a row at y = 378.6 um. ``make bumps-current`` now holds the
committed file to the routed top, in CI and in ``make signoff``.

**Shift constraints of the lane ports.** The partition's timing view now
gives ``rx_rst_n`` a check against ``core_clk``, at the new synchronizer, and
the view carries no condition on ``scan_mode``. At the top ``rx_rst_nP``, whose
tester timing counts from ``rx_clkP``, then reaches a ``core_clk`` register,
and the sign-off took the lane ports' delays against the mean ``core_clk``
arrival (475.3 ps), which no lane port's budget allows for.
A false path from the lane resets to ``core_clk`` cleared the sdc check but
left that crossing without a bound (the constrained check failed). The lane
resets are now bounded in shift as in the functional mode (``f0be54e``), and
``signoff run signoff/urt_quad.toml --only sdc,constrained,exceptions`` on the
same layouts passes all three, as ``--only ir`` does with the new bumps:

.. code-block:: text

  drop/VDD 1.3079 % (at most 2), 9.15 mV at clkbuf_12_3__f_core_clk (341.442, 378.27)
  drop/VSS 1.3567 % (at most 2), 9.5 mV at clkbuf_12_3__f_core_clk (341.442, 378)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``06d02d7``)
     - Repair (``e706582``, later files where named)
   * - Partition outline
     - 194.40 x 213.84 um, 41,570 um2
     - 205.20 x 225.72 um, 46,318 um2 (goal 41,600, open)
   * - Top outline
     - 811.94 x 369.09 um, 299,680 um2
     - 855.14 x 388.80 um, 332,478 um2 (goal 304,400, open)
   * - Partition cells, synthesized and placed
     - 53,778 and 66,052
     - 62,208 and 75,765
   * - Top's own placed cells
     - 49,749
     - 52,047
   * - Setup SS, partition and top (sign-off)
     - +19.9 and +34.0 ps
     - +43.4 and +23.3 ps
   * - Hold FF, partition and top (sign-off)
     - +6.0 and +5.2 ps
     - +6.0 and +5.1 ps
   * - Static drop at the top, VDD and VSS
     - 1.40% and 1.66%
     - 1.31% and 1.36% (bumps of ``c3f01a0``)
   * - Top's cell area and power
     - 7,408.9 um2 and 191.86 mW
     - 7,604.8 um2 and 197.86 mW (goals 7,450 and 193.5, open)
   * - Testbench runs
     - 11
     - 12, 70 to 78 s in the sign-off runs

Not done: the whole sign-off of the top with the later bump file and shift
constraints is recorded in the README; the crosstalk bound's hold miss of
6.3 ps at 6 partition endpoints at FF was not traced.
