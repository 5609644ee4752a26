Interface specification
=======================

``urt_quad`` takes the upstream XGEM streams of four 50G-PON ports,
reassembles fragmented frames, and sends them on one 128-bit frame stream.
It also keeps per-GEM delay histograms and per-T-CONT statistics in each port
partition (``urt_port``), and a count-min sketch of byte counts per flow in the
top. This document gives what is seen at the ports and registers, fully enough
to verify the design from it. The plan in ``doc/plan.rst`` gives how it is
built.

Conventions
-----------

Bytes are numbered in the order in which they arrive. In every data bus the
lowest-numbered byte is in the most significant bits, so byte 0 of a 64-bit
word is bits 63:56 and byte 0 of a 128-bit beat is bits 127:120. A counter is
32 bits wide and saturates at 0xFFFF_FFFF. Times are in ``core_clk`` cycles
unless stated.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 1.41 GHz (0.709 ns)
     - From the chip PLL
   * - ``axi_clk``
     - 705 MHz (1.418 ns)
     - ``core_clk`` divided by two, rising edges aligned
   * - ``rx_clk0`` to ``rx_clk3``
     - 388.8 MHz (2.572 ns)
     - Forwarded by the PHY, asynchronous to the others and to each other

Ports of ``urt_quad``
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``axi_clk``
     - in
     - 1
     -
     - Clocks
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1
     - async
     - Active-low resets, asserted asynchronously
   * - ``rx_clkP``
     - in
     - 1
     -
     - Lane clock of port P (0 to 3)
   * - ``rx_rst_nP``
     - in
     - 1
     - async
     - Active-low reset of port P's lane logic
   * - ``rx_dataP``
     - in
     - 32
     - ``rx_clkP``, both edges
     - Lane data
   * - ``rx_ctlP``
     - in
     - 1
     - ``rx_clkP``, both edges
     - Word valid (rising half), start of allocation (falling half)
   * - ``fs_valid``, ``fs_ready``
     - out, in
     - 1
     - ``core_clk``
     - Frame stream handshake
   * - ``fs_data``
     - out
     - 128
     - ``core_clk``
     - Frame bytes
   * - ``fs_sop``, ``fs_eop``
     - out
     - 1
     - ``core_clk``
     - First and last beat of a frame
   * - ``fs_bytes``
     - out
     - 4
     - ``core_clk``
     - On the last beat, the number of valid bytes modulo 16; 0 on other beats
   * - ``fs_port``
     - out
     - 2
     - ``core_clk``
     - Port that received the frame
   * - ``fs_port_id``
     - out
     - 16
     - ``core_clk``
     - XGEM Port-ID of the frame
   * - ``fs_tcont``
     - out
     - 6
     - ``core_clk``
     - T-CONT of the frame, from the GEM table
   * - ``s_axi_*``
     - both
     -
     - ``axi_clk``
     - AXI4-Lite slave: AW, W, B, AR and R channels, 20-bit address, 32-bit
       data, ``s_axi_wstrb``, ``s_axi_bresp`` and ``s_axi_rresp``; no PROT
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in_core``, ``scan_out_core``
     - in, out
     - 18
     - ``core_clk``
     - Core chains: bits 4P+3 to 4P are port P's, bits 17:16 the top's
   * - ``scan_in_rx``, ``scan_out_rx``
     - in, out
     - 4
     - ``rx_clkP``
     - One lane chain for each port
   * - ``scan_in_axi``, ``scan_out_axi``
     - in, out
     - 1
     - ``axi_clk``
     - AXI chain

PHY lanes
---------

Each port's lanes carry one 64-bit word per ``rx_clk`` cycle (24.88 Gb/s).
The PHY launches data center-aligned: at the pins, ``rx_data`` and ``rx_ctl``
are valid from 380 ps before to 380 ps after each ``rx_clk`` edge. At a rising
edge ``rx_data`` holds bytes 0 to 3 of a word (byte 0 in bits 31:24) and
``rx_ctl`` says that the word is valid. At the following falling edge
``rx_data`` holds bytes 4 to 7 and ``rx_ctl`` marks the start of an
allocation. A word with ``rx_ctl`` low at the rising edge is ignored.

XGEM framing
------------

An allocation starts with an XGEM header. Each header is one word and is
followed by its payload of PLI bytes, padded with any bytes to a multiple of
eight. The next header follows the padding directly. The header fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:50
     - PLI, payload length in bytes
   * - 49:48
     - Key index (not used)
   * - 47:32
     - Port-ID
   * - 31:14
     - Options (not used)
   * - 13
     - LF, last fragment of a frame
   * - 12:0
     - HEC

HEC
~~~

Bits 63:1 of the header form a codeword of the BCH(63,51) code, with bit 63
as the coefficient of x^62 and bit 1 as that of x^0. Bits 12:1 are the
remainder of (bits 63:13) times x^12, divided by the generator
g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, with bit 12 as the x^11
coefficient. Bit 0 makes the parity of all 64 bits even.

The delineator decodes up to two bit errors in bits 63:1 and uses the parity
bit to decide the rest. Each header gets exactly one outcome:

.. list-table::
   :header-rows: 1

   * - BCH decoder
     - Overall parity
     - Outcome
     - Counter
   * - no error
     - even
     - accepted as received
     - ``HEC_CLEAN``
   * - no error
     - odd
     - accepted (the parity bit alone was wrong)
     - ``HEC_CORR1``
   * - one error
     - odd
     - accepted with that bit corrected
     - ``HEC_CORR1``
   * - one error
     - even
     - accepted with that bit corrected (one data and the parity bit wrong)
     - ``HEC_CORR2``
   * - two errors
     - even
     - accepted with both bits corrected
     - ``HEC_CORR2``
   * - two errors
     - odd
     - rejected
     - ``HEC_REJECT``
   * - failure
     - either
     - rejected
     - ``HEC_REJECT``

Two errors with odd parity are rejected, because a three-bit error decodes
as a wrong two-bit correction in nearly half of all cases.

Delineation
~~~~~~~~~~~

The delineator is in sync after a start-of-allocation word and takes that word
as a header. In sync, each header gives the position of the next one. A
rejected header loses delineation: the words that follow are discarded until
the next start-of-allocation word, and ``LOD`` counts the loss. A
start-of-allocation word that arrives while payload is expected ends the
fragment in progress as truncated, and is taken as a header. An rx reset or a
core reset leaves the delineator out of sync until the next start-of-allocation
word, and ``LOD`` does not count it.

A header whose Port-ID is 0xFFFF is an idle frame. A header with PLI 0 carries
nothing. Both are removed with their payload and counted in ``IDLE``.

Reassembly
----------

A fragment's Port-ID is known when the GEM table entry at index Port-ID[7:0]
is valid and holds the same Port-ID. A fragment with an unknown Port-ID is
dropped and counted in ``UNKNOWN``. Every fragment with a known Port-ID is
counted in ``FRAGMENTS`` and in its T-CONT's fragment count.

A frame is the payload of its fragments in order. A fragment with LF=1 and no
open context for its Port-ID is a whole frame. A fragment with LF=0 and no open
context opens one, and later fragments of that Port-ID append to it until a
fragment with LF=1 completes the frame. Fragments of different Port-IDs may
interleave, within a burst and across bursts, up to the number of contexts
(56 for each port, the size parameter ``CONTEXTS``, which accepts 12 to 56).

A dropped frame loses all its bytes. Where it is dropped before its LF=1
fragment, its GEM index is marked in the discard map, and every later fragment
of that index, up to and including the next with LF=1, is dropped and counted
in ``DROP_DISCARD``. The frame drops, each counted once for the frame:

.. list-table::
   :header-rows: 1

   * - Cause
     - Counter
   * - LF=0 and every context is open
     - ``DROP_CONTEXT``
   * - a page is needed and none is free
     - ``DROP_PAGE``
   * - a page is needed by an open frame while open frames hold 192 pages
     - ``DROP_CAP``
   * - the frame's fragment ends truncated, by a start of allocation or an rx
       reset
     - ``DROP_TRUNC``
   * - its context passed the age limit
     - ``DROP_AGED``
   * - 192 frames are queued or hold pages when the frame needs its first page
     - ``DROP_QUEUE``

A truncated fragment with LF=0 marks the discard map even when it carried no
data word. A truncated fragment with LF=1 ends its frame and marks nothing.

A lost middle fragment cannot be seen in XGEM. Its frame is delivered short,
and the downstream FCS check finds it. For the same reason, software must not
invalidate or change a GEM table entry while its Port-ID has a frame open: a
fragment dropped as unknown marks nothing, and the frame can be delivered with
a gap.

Pages and the output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fragment buffer holds 256 pages of 64 bytes. A frame takes a page for
every 64 bytes, when the first byte of the page arrives. A frame is open from
its first fragment with LF=0 until its LF=1 fragment ends. Open frames may hold
at most 192 pages, so that 64 pages (4 KB) always remain for whole frames and
for frames waiting to leave. A whole frame may take any free page. With the
cap, all 56 contexts can each hold an open frame of up to 192 bytes (3 pages)
with no drop, which leaves 24 pages under the cap for some of them to grow, and
fewer frames can hold more, up to 12,288 bytes in all.

Complete frames wait in a queue of 192 and leave in the order in which their
last fragment arrived. Their pages return to the pool as they leave. A dropped
frame that holds pages passes through the same queue, sends nothing, and counts
against the 192 frames until its last page is released. A frame that holds
pages but is not yet complete counts against them too, so that it always finds
a place in the queue. At most 57 frames do so (one in each context and the
whole frame being received), which leaves room for at least 135 complete
frames.

The reserve of 64 pages covers a stall of ``fs_ready`` of at least 0.8 us at
full line rate for frames of 64 bytes or more (32 frames of 65 bytes, 80 bytes
each on the line, take all 64 pages), and 1.3 us for frames that fill their
pages. Frames of under 64 bytes take a page each, so the reserve holds 64 of
them (0.33 us of frames of two words). With no frame open, the queue holds
191 frames of two words (0.98 us). Beyond that, arriving frames are dropped
and counted, and the port never stalls.

When more than one limit refuses a page, the drop is counted once, in the first
of ``DROP_QUEUE``, ``DROP_CAP`` and ``DROP_PAGE`` that applies.

Aging
~~~~~

When ``AGE_LIMIT`` is not zero, a context older than ``AGE_LIMIT`` cycles,
counted from its first fragment's header, is released and its frame dropped.
Aging is checked in every word slot, whether or not it carries a word, one
context per slot in turn, so each context is checked once in every
``CONTEXTS`` (56) slots, 168 cycles. A write that turns aging on can put the
next check one slot late, and a header that truncates a fragment can hold a
check back by one more. A context past the limit therefore sees a check within
``CONTEXTS`` + 2 slots (58 slots, 174 cycles), counted from the latest of the
moment it passes the limit, its last check and the write that turns aging on.
A context is released at the first check after it
passes the limit at which no fragment of it is in progress, and never before
it passes the limit. A fragment that arrives for the context first keeps it
open until that fragment ends; if the release comes first, the fragment is
dropped through the discard map. Either way no page is lost and no frame is
delivered with a gap.

``AGE_LIMIT`` resets to 0x0020_0000 (about 1.5 ms). With aging turned off, a
frame whose last fragment never comes holds its context and pages until a core
reset, and a later frame of the same Port-ID is appended to it.

Frame stream
------------

A frame leaves as ceil(N / 16) beats of 16 bytes for N bytes, with ``fs_sop``
on the first beat and ``fs_eop`` on the last. The bytes after the last valid
byte of the last beat are zero. ``fs_port``, ``fs_port_id`` and ``fs_tcont``
hold their values on every beat of the frame. A beat moves when ``fs_valid``
and ``fs_ready`` are both high. ``fs_valid`` never depends combinationally on
``fs_ready``, and once raised it stays high with the beat unchanged until the
beat moves.

The frames of the four ports never interleave, and the order of frames from one
port is kept. Whenever a frame has ended, the port with the most frames
waiting is served next, and the merge waits for that port's first beat. A
frame counts as waiting from the arrival of its sketch record at the merge, 2
to 4 cycles after its completion in the partition, until its last beat enters
the merge's output register, and the counts taken are those at the start of
the cycle that decides. Ports with equal counts are served in turn, from the
port after the last one served (port 0 first after a core reset).

While ``fs_ready`` is high, a port with more frames waiting than any other
port therefore waits at most for the frame on the stream, which takes up to
1,024 cycles (0.73 us, a frame of 16,383 bytes) whatever its own port receives
meanwhile. At line rate at most 144 frames of two words arrive in that time,
one page each. The queue holds them while at most 48 frames hold pages, and
the pages hold them while open frames hold at most 112 pages.

Telemetry
---------

The delay of a frame is the time from its first fragment's header to its last
fragment's header, both taken as the header reaches the context file. A header
reaches the context file 18.3 to 21.3 ``core_clk`` cycles after the rising
``rx_clk`` edge that carries its first half, at the 19th to 22nd ``core_clk``
edge after it. A whole frame has delay 0. The histogram bin is 0 for a delay
under 1,024 cycles, and min(15, floor(log2(delay)) - 9) otherwise. Each completed frame (counted in
``FRAMES_DONE``) adds one to its GEM index's counter for its bin and raises its
T-CONT's maximum delay to the frame's delay if that is larger.

Updates go through a read-modify-write pipeline. A register write of a counter
goes through the same pipeline and changes only the addressed counter. An
update that enters the pipeline after the write adds to the written value; one
that entered before it is overwritten. A read returns the counter with every
update that entered the pipeline before the read, and none after it. Updates
that enter in the same cycle as a register access enter first.

Sketch record
~~~~~~~~~~~~~

When a frame completes, its partition sends one record: the frame's byte
count and a 44-bit H3 hash of its Port-ID and its first 16 bytes (zero-padded
for a shorter frame). The hash does not depend on how the frame was
fragmented. The top XORs in the port's own term, which gives four 11-bit
indices, one for each row of the sketch.

The H3 key has 146 bits. Key bits 127 to 0 are the first 16 bytes as a 128-bit
vector with byte 0 in bits 127:120, bits 143 to 128 are the Port-ID (bit 128 is
Port-ID bit 0), and bits 145:144 are the port number. The hash is the XOR of
row k of the matrix Q over every key bit k that is 1. Row k is bits 43:0 of
the state of a 64-bit xorshift generator after k + 1 steps, from the state
0x2545F4914F6CDD1D, where one step is ``x ^= x << 13; x ^= x >> 7;
x ^= x << 17``. Row r of the sketch (0 to 3) uses hash bits 11r+10 to 11r.

Count-min sketch
----------------

The sketch has four rows of 2,048 32-bit counters, in two copies. One copy is
active and takes the updates; the other is frozen and can be read by software.
An update with indices i0 to i3 and byte count b reads the four counters
C[r][i_r], takes their minimum m, and sets each to max(C[r][i_r], m + b),
saturating. The order in which queued updates are applied is free. An update
that shares a counter with the update issued in the cycle before waits one
cycle, so that the result it reads is complete. It also waits while an SRAM
that it reads is written at another address in its read cycle; a read of the
row being written takes the written row instead of waiting.

Records arrive at most four per six cycles and on average at most 778 M/s.
Each partition has a queue of 8 records. The scheduler reaches 705 M/s for
identical keys and for keys that share whole rows, about 795 M/s for random
keys, and close to one update per cycle for keys whose indices differ in
bit 10. A constructed key set, in which every key shares one counter and the
other rows meet on one SRAM at different addresses, gets 604 M/s. A record that finds its queue full is dropped,
counted in ``SK_DROPS``, and marks the active epoch incomplete. The frame
stream is never held for the sketch.

An epoch ends when ``SK_EPOCH_LEN`` cycles have passed since the last swap
(when not zero), or when software writes ``SK_CONTROL.END_EPOCH``. At the end
of an epoch the copies swap if the frozen copy has been released and cleared.
Otherwise the swap waits until it has, and ``SK_STATUS.OVERRUN`` is set.
Updates in flight finish in the copy that they read. A frame's update takes
the copy that is active at the 25th to 28th ``core_clk`` edge after the rising
``rx_clk`` edge that carries the first half of the frame's last word, one edge
later for port 2 and two for port 3, when its queue is empty and the scheduler
does not hold it. A queued record waits behind those ahead of it. Software
reads the frozen copy, then writes ``SK_CONTROL.RELEASE``; the hardware then
clears that copy in 256 cycles and marks it ready. ``RELEASE`` has no effect
while the frozen copy is already released, clearing or ready. A read of the
frozen copy between ``RELEASE`` and ``READY`` waits until the clear ends and
returns 0. After a core reset, register accesses to the
sketch wait until both copies are cleared, so the first read of ``SK_STATUS``
shows copy A active and copy B ready.

Registers
---------

The AXI address space of 1 MB is mapped as follows. Addresses are byte
addresses and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
   * - 0x00000 to 0x0002F
     - Top registers
   * - 0x10000 to 0x17FFF
     - Frozen sketch copy, read-only: row r, counter i at 0x10000 + 0x2000 r + 4 i
   * - 0x40000 + 0x10000 P
     - Port P's register space, offsets below

Any other address, offsets 0x018 and 0x01C of the top included, a write to
the sketch window, a write whose ``s_axi_wstrb``
is not all ones, and a transfer cut off by a core reset are answered with
SLVERR and change nothing. Writes to read-only registers are ignored and
answered OKAY. The slave takes one read and one write at a time: a channel's
ready stays low from the acceptance of a transfer until its response has been
taken.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x5552_5451
     - Identifies the top
   * - 0x004
     - ``SK_CONTROL``
     - WO
     - 0
     - Bit 0 END_EPOCH ends the epoch now; bit 1 RELEASE releases the frozen
       copy. Reads 0.
   * - 0x008
     - ``SK_EPOCH_LEN``
     - RW
     - 0
     - Epoch length in cycles; 0 ends epochs only by END_EPOCH
   * - 0x00C
     - ``SK_STATUS``
     - RO, bit 4 W1C
     - 0x2
     - Bit 0 ACTIVE (0 copy A, 1 copy B); bit 1 READY (frozen copy released
       and cleared); bit 2 CLEARING; bit 3 SWAP_PENDING; bit 4 OVERRUN (an
       epoch end had to wait); bit 5 INCOMPLETE (the frozen copy's epoch
       dropped records)
   * - 0x010
     - ``SK_DROPS``
     - counter
     - 0
     - Records dropped
   * - 0x014
     - ``SK_EPOCHS``
     - counter
     - 0
     - Swaps
   * - 0x020 + 4P
     - ``MERGE_FRAMES``
     - counter
     - 0
     - Frames of port P whose last beat has moved on the frame stream

A counter reads its value, and a write of any value clears it. A clear in the
same cycle as an increment wins, so that increment is lost. RELEASE also clears
INCOMPLETE. A write that sets both bits releases the copy frozen before it,
then ends the epoch. An epoch ends within two cycles after ``SK_EPOCH_LEN``
cycles, and an END_EPOCH written in the cycle of a swap is taken by that swap.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x5552_5450
   * - 0x004
     - ``AGE_LIMIT``
     - RW, reset 0x0020_0000
     - Context age limit in cycles; 0 turns aging off
   * - 0x008
     - ``STATUS``
     - RO
     - Bits 7:0 open contexts, bits 16:8 free pages (256 when idle), bits
       25:17 pages held by open frames
   * - 0x040
     - ``HEC_CLEAN``
     - counter
     - Headers accepted with no error
   * - 0x044
     - ``HEC_CORR1``
     - counter
     - Headers accepted with one bit corrected
   * - 0x048
     - ``HEC_CORR2``
     - counter
     - Headers accepted with two bits corrected
   * - 0x04C
     - ``HEC_REJECT``
     - counter
     - Headers rejected
   * - 0x050
     - ``IDLE``
     - counter
     - Idle and empty frames removed
   * - 0x054
     - ``LOD``
     - counter
     - Losses of delineation
   * - 0x058
     - ``UNKNOWN``
     - counter
     - Fragments with an unknown Port-ID
   * - 0x05C
     - ``FRAGMENTS``
     - counter
     - Fragments with a known Port-ID
   * - 0x060
     - ``FRAMES_DONE``
     - counter
     - Frames completed and queued
   * - 0x064
     - ``FRAMES_OUT``
     - counter
     - Frames whose last beat has left the partition for the frame stream
   * - 0x068 to 0x080
     - ``DROP_CONTEXT``, ``DROP_PAGE``, ``DROP_CAP``, ``DROP_TRUNC``,
       ``DROP_AGED``, ``DROP_DISCARD``, ``DROP_QUEUE``
     - counter
     - Drops, in this order at 0x068, 0x06C, 0x070, 0x074, 0x078, 0x07C and
       0x080
   * - 0x1000 + 4G
     - GEM table entry G (0 to 255)
     - RW
     - Bit 31 VALID, bits 21:16 T-CONT, bits 15:0 Port-ID; other bits read 0
   * - 0x2000 + 8T
     - ``FRAG_COUNT`` of T-CONT T (0 to 63)
     - RW
     - Fragments with a known Port-ID on this T-CONT
   * - 0x2004 + 8T
     - ``MAX_DELAY`` of T-CONT T
     - RW
     - Largest frame delay
   * - 0x4000 + 64G + 4B
     - Histogram counter of GEM index G, bin B (0 to 15)
     - RW
     - Completed frames

Any other offset in a port's space is answered with SLVERR.

Resets
------

Each reset is active low, asserted asynchronously and released synchronously
inside the design. The logic of a clock domain enters reset at the second
edge of its clock after the pin falls. No port accepts a transfer while the
logic behind it is in reset: the lanes are ignored, ``fs_valid`` is low, and
the AXI ready signals are low. The AXI ready signals are low from the second
``axi_clk`` edge after ``axi_rst_n`` or ``core_rst_n`` falls, and ``fs_valid``
from the third ``core_clk`` edge after ``core_rst_n`` falls. A port's lanes
are ignored while its ``rx_rst_nP`` is asserted, even when ``rx_clkP`` does not
run, because the read half of its lane FIFO also takes the rx reset through a
``core_clk`` synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - All ``core_clk`` logic of the top and the partitions, both halves of
       every lane FIFO, and the core half of the register bridge. Frames in
       flight are lost. After release the hardware clears the GEM table (all
       entries invalid), the histograms, the T-CONT statistics and both sketch
       copies, in 256 cycles. Register accesses to them wait until the clear
       ends. An AXI transfer accepted before the reset and not answered is
       answered with SLVERR.
     - 32 ``core_clk`` cycles
   * - ``axi_rst_n``
     - The AXI slave and both halves of the register bridge. Outstanding
       transfers are abandoned. Partition state is kept.
     - 256 ``axi_clk`` cycles, longer than any register round trip
   * - ``rx_rst_nP``
     - Port P's lane capture and both halves of its lane FIFO. The fragment
       in progress ends truncated. Other frames and contexts of the port are
       kept.
     - 16 ``rx_clkP`` cycles

Words that arrive on the lanes while either the port's rx reset or the core
reset is asserted, or within 16 ``rx_clk`` cycles after both end, may be lost.
Traffic that starts with a start-of-allocation word after that is received
whole.
