======================
Sisteron-BDD interface
======================

This document gives everything that is visible at the ports and registers of
``bdd_top`` and of its port tile ``bdd_tile``. It is complete enough to write a
testbench from. Cycle numbers count edges of ``clk``; a signal that is "high in
cycle c" is sampled high at the rising edge that ends cycle c.

Conventions
===========

Symbols
-------

A soft symbol is 4 bits in sign-magnitude form. Bit 3 is the sign (0 for a
positive level, 1 for a negative one) and bits 2:0 are the magnitude
(0 to 7). The hard decision of a symbol is 1 when its sign bit is 0 and 0 when
its sign bit is 1, so a negative zero is a hard 0.

A word is 24 symbols. Lane ``m`` occupies bits ``4m+3:4m`` of ``eq_sym`` or
``fec_sym``, and lane 0 is the earliest in time. The symbol stream of a port is
the concatenation of its valid words in arrival order, so symbol ``s`` of the
stream is lane ``s mod 24`` of valid word ``floor(s/24)``. Cycles with
``eq_valid`` low carry no symbols.

Delimiter length
----------------

``L`` is the tile parameter ``DELIMITER_BITS``. Its legal range is 24 to 40,
and the design is built at its default of 24. Field widths below are given for
every legal ``L``. A peak lies between ``-7L`` and ``7L`` and an error count
between 0 and ``L``, so at ``L = 24`` the peak (-168 to 168) needs 9 of the 10
bits of its report field, whose top bit repeats the sign, and the error count
needs 5 of its 6 bits, which leaves bit 41 of ``hit_data`` always 0.

Word time and frames
--------------------

Each tile counts the valid words on its own ``eq_sym`` input. A frame holds
exactly 129,600 words (``FRAME_WORDS``). A word's time is the pair (frame
number, word), with the frame number counted modulo 4 and the word from 0 to
129,599.

The first ``frame_start`` pulse after reset sets the origin. Word 0 of the
announced frame is the first valid word at or after a fixed lead (see
`Tile ports`_), and it takes the frame number carried with the pulse. Every
later valid word advances the word by one, and word 129,599 is followed by word
0 of the next frame number. Until the first pulse the tile has no word time and
opens no window; descriptors wait in its queue.

Later pulses only check the count. The word that a later pulse marks must
already have word 129,599, 0 or 1, and the expected frame number (the current
one for word 0 or 1, the next one for word 129,599). If it has, nothing
changes. Otherwise the tile takes the marked word as word 0 of the pulse's
frame number and raises ``frame_error`` in cycle t + 63 for a pulse in cycle
t. The one-word tolerance
absorbs the alternating 132,812 and 132,813 cycle spacing of the MAC's 125 us
frame markers against the line's word rate.

Grants and search windows
-------------------------

A grant gives a frame number ``f``, a start word ``S``, a length ``N`` in
words and a profile ``p``. The start ``S`` is the word that holds the last bit
of the burst's delimiter when the burst arrives on time. Every other point is
derived from it with the profile's preamble length ``P`` and guard ``G`` (in
words):

.. list-table::
   :header-rows: 1

   * - Point
     - Word time
   * - window open (window word ``i = 0``)
     - ``S - P``, in frame ``f - 1`` when ``S < P``
   * - noise estimate
     - window words ``0`` to ``E - 1``, with ``E = 2^est_log2``
   * - expected delimiter end
     - ``S``, window word ``i = P``
   * - position check passes
     - window words ``P - tol`` to ``P + tol``
   * - window close (last window word)
     - ``S + G``, window word ``i = P + G``
   * - forwarding
     - ``N`` words, counted from the accepted delimiter word

Window words are valid words, so a gap never changes a window's length in
words. The MAC keeps each preamble of ``P`` words ahead of its delimiter's word
and chooses ``E <= P - tol - 2``, so the estimate sees only preamble and every
window is at least 4 words long, and
``S - P`` of a grant is later than ``S + G`` of the port's previous grant, so
windows never overlap.

Descriptors are taken in queue order. A descriptor becomes active once the
previous window has closed. If its open word is the next valid word to arrive or a
later one, the window opens there; otherwise the grant is late, no window
opens, and a late report is sent. A window can therefore open on the word right
after the previous window's last word. Late descriptors are decided 4 cycles
apart. Those queued behind an open window are decided while it is open when
their start word ``S`` lies at or before its last word or their frame number
makes them late, and the others once it has closed, with the ``P`` of that
moment. A window behind k late descriptors therefore opens on time only when
its own open word comes more than 4 cycles per late descriptor after the
previous window's last word, or when the window before it stays open for at
least 4(k + 1) cycles and each of the k is decided while it is open, and while
the tile holds at most three undelivered reports; otherwise it is reported
late. Late descriptors only arise when the MAC breaks
the rules below. The current frame is the frame number of
the next valid word. A descriptor whose frame number is
neither the current frame nor the next one is late too. The MAC therefore
writes grants at most one frame ahead. A re-origin that passes the open word
of a waiting descriptor makes it late.

Correlation and checks
----------------------

For a valid word ``W`` and phase ``k`` (0 to 23) the delimiter would end on
symbol ``e = 24W + k``. With pattern bits ``p_0`` (first in time) to
``p_{L-1}``:

* ``term_i = +mag(x)`` when the hard decision of ``x = sym[e - L + 1 + i]``
  equals ``p_i``, else ``-mag(x)``
* peak ``c_k = sum of term_i`` over ``i = 0 .. L-1`` (signed)
* hard errors ``h_k`` = number of ``i`` whose hard decision differs from ``p_i``

The strongest phase ``k*`` is the one with the largest ``c_k``, the lowest
``k`` on a tie. For window word ``i`` the three checks of ``k*`` are:

* soft: ``i >= E`` and ``c_k* > T``, with ``T = floor(floor(M / 2^est_log2) * scale / 256)``
  and ``M`` the sum of all 24 magnitudes of window words ``0`` to ``E - 1``
* hard: ``h_k* <= err_limit``
* position: ``|i - P| <= tol``

Window words 0 and 1 only fill the symbol history and are never checked. From
word 2 on, a word is accepted when at least two checks pass. The first accept
of a window starts the burst. A later accept in the same window replaces it
only when its peak is strictly higher, and then realigns the stream and raises
``fec_start`` again. The report carries the accept that stood last.

Realignment and latency
-----------------------

An accept on word ``D`` at phase ``k`` sets the lane offset ``o = k + 1``
(1 to 24). Let ``A_0 = D`` and ``A_j`` be the ``j``-th valid word after ``D``.
Realigned word ``R_j`` holds lanes ``o .. 23`` of ``A_j`` followed by lanes
``0 .. o-1`` of ``A_{j+1}``; at ``o = 24`` it is ``A_{j+1}`` whole. ``R_j``
appears on ``fec_sym`` exactly 11 cycles after ``A_j`` was on ``eq_sym``, with
``fec_valid`` high, for ``j = 0 .. N-1``; ``fec_start`` is high with ``R_0``
only. The latency from the word that holds the delimiter's last bit to the
first realigned word is therefore 11 cycles for every phase, gap pattern and
port, and every later word has the same latency from its anchor.

Up to 3 invalid cycles may separate two valid words inside a burst. When
``A_{j+1}`` arrives more than 4 cycles after ``A_j``, the lanes of ``R_j``
that come from it are zero. The gearbox pattern of the equalizer (one gap in
about 41 cycles) is well inside this limit.

In every cycle without a realigned word ``fec_valid`` and ``fec_start`` are low
and ``fec_sym`` is zero. A new accept takes over from the cycle in which its
``R_0`` appears; an unfinished burst ends there.

Tile ports
==========

All inputs are sampled, and all outputs driven, by registers at the pins, on
``clk``. ``rst_n`` is synchronous and active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``eq_valid``
     - in
     - 1
     - ``eq_sym`` holds a word
   * - ``eq_sym``
     - in
     - 96
     - 24 soft symbols from the equalizer
   * - ``fec_valid``
     - out
     - 1
     - ``fec_sym`` holds a realigned word
   * - ``fec_start``
     - out
     - 1
     - first realigned word after an accepted delimiter
   * - ``fec_sym``
     - out
     - 96
     - realigned word to the FEC decoder
   * - ``frame_start``
     - in
     - 1
     - frame marker, one cycle
   * - ``frame_number``
     - in
     - 2
     - frame number of the marked frame, with ``frame_start``
   * - ``frame_error``
     - out
     - 1
     - one cycle: a later marker disagreed by more than one word
   * - ``grant_valid``
     - in
     - 1
     - ``grant_data`` holds a descriptor for the queue
   * - ``grant_data``
     - in
     - 38
     - descriptor, see below
   * - ``grant_ready``
     - out
     - 1
     - one cycle for each queue entry freed (credit return)
   * - ``cfg_valid``
     - in
     - 1
     - profile register write
   * - ``cfg_addr``
     - in
     - 5
     - ``{profile[1:0], register[2:0]}``
   * - ``cfg_data``
     - in
     - 32
     - write data
   * - ``hit_valid``
     - out
     - 1
     - one cycle: a report
   * - ``hit_data``
     - out
     - 45
     - report, see below; zero while ``hit_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - scan test mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (low in the RTL, driven by the stitched chains)

A ``frame_start`` pulse high at the tile pin in cycle ``t`` marks the first
valid word on ``eq_sym`` in cycle ``t + 62`` or later. Pulses are at least
1,000 cycles apart.

The tile's descriptor queue holds 4 entries. After reset the sender holds 4
credits, spends one for each ``grant_valid`` and regains one for each cycle in
which ``grant_ready`` is high. A descriptor sent without a credit is lost.

``grant_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - start word ``S`` (0 to 129,599)
   * - 33:17
     - length ``N`` in words (1 or more)
   * - 35:34
     - profile
   * - 37:36
     - frame number

``hit_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - result: 0 miss, 1 hit, 2 late
   * - 3:2
     - frame number of the word
   * - 20:4
     - word
   * - 25:21
     - phase (lane of the delimiter's last bit, 0 to 23)
   * - 35:26
     - peak ``c_k*``, two's complement
   * - 41:36
     - hard errors ``h_k*``
   * - 42
     - soft check passed
   * - 43
     - hard check passed
   * - 44
     - position check passed

A hit carries the standing accept. A miss carries the strongest checked word
of the window (highest peak, earliest on a tie), or zeros in every field but
the result when no word of the window was checked. A late report carries the
grant's frame number and start word and zeros elsewhere. Every descriptor
gives exactly one report, in queue order. A hit or miss report leaves within
12 cycles after the window's last word was on ``eq_sym``, or 8 cycles after
the tile's previous report where that is later. A late report leaves within
24 cycles after its descriptor becomes active (at the tile, with word time,
and the window ahead closed) or is made late while it waits, or after the
tile's previous report where that is later. A descriptor at the tile pin 6
cycles or more before its open word is on ``eq_sym`` opens its window on time,
under the conditions above. Two reports of a tile
are at least 8 cycles apart, so the top's collector, which serves each of the
eight ports at least once in 8 cycles, never meets a second report of a port
while the first still waits.

Configuration writes (``cfg_valid`` with ``cfg_addr`` and ``cfg_data``) go to
the profile registers whatever the window state; registers 5 to 7 ignore them.
A window takes its profile when it opens, so a write changes nothing in an open
window and applies to every window that opens 4 or more cycles after the write
is at the tile pin. ``P`` places the open word of every descriptor whose window
has not opened, so a ``WINDOW`` write moves a waiting descriptor's open word,
and makes the descriptor late when that word has passed.

Top ports
=========

``clk`` and ``rst_n`` belong to the core, ``pclk`` and ``presetn`` to the APB
slave. Both resets are asynchronous inputs, active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock and reset
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - read data, zero except in a completing read
   * - ``apb_ready``
     - out
     - 1
     - high in the access cycle that completes a transfer
   * - ``apb_slverr``
     - out
     - 1
     - error, with ``apb_ready``
   * - ``eqN_valid``, ``eqN_sym``
     - in
     - 1, 96
     - equalizer of port N (0 to 7), to tile N
   * - ``fecN_valid``, ``fecN_start``, ``fecN_sym``
     - out
     - 1, 1, 96
     - FEC decoder of port N, from tile N
   * - ``mac_frame_start``, ``mac_frame_number``
     - in
     - 1, 2
     - frame marker for all ports
   * - ``mac_gnt_valid``, ``mac_gnt_ready``, ``mac_gnt_data``
     - in, out, in
     - 1, 1, 64
     - grant stream
   * - ``mac_rpt_valid``, ``mac_rpt_ready``, ``mac_rpt_data``
     - out, in, out
     - 1, 1, 64
     - report stream; data zero while valid is low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - scan chains 0 to 8

The equalizer and FEC ports pass straight to the tiles, so the latency at the
top is the tile's. A ``mac_frame_start`` pulse in cycle ``c`` reaches every
tile pin in cycle ``c + 2``, so word 0 of each port is its first valid word in
cycle ``c + 64`` or later.

Grant stream
------------

A transfer happens in a cycle with ``mac_gnt_valid`` and ``mac_gnt_ready``
both high. ``mac_gnt_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - port
   * - 9:8
     - frame number
   * - 13:12
     - profile
   * - 32:16
     - start word ``S``
   * - 57:41
     - length ``N``

Other bits are ignored. A grant reaches its tile within 16 cycles after it is
written, or after the tile frees a queue entry if its queue is full, so the MAC
writes each grant at least 64 cycles before its window opens and keeps at most
four windows of a port pending ahead of the one that is open. A grant for an enabled port goes into that port's ring
of 256 entries; a grant for a disabled port (``CONTROL``) is taken and
discarded. A grant is discarded when its port is disabled as it goes into the
ring; grants already in the ring or the tile's queue are still forwarded.
Grants are written in arrival order. When the ring of the next
grant's port is full, the stream stalls: ``mac_gnt_ready`` stays low until that
ring has room. The grant that finds its ring full has already been
transferred and waits in the input buffer, so a port whose tile queue is full
takes 261 grants (256 in the ring, 4 in the tile and 1 waiting) before the
stream stalls. Because ``mac_gnt_ready`` is registered, it also drops for one
cycle whenever any ring cannot take a write in the next cycle (full, or giving
its cycle to a read), so the stream carries at least one grant every two
cycles while no ring is full. Each port's grants reach its tile in the order written, as soon
as the tile has a free queue entry.

Report stream
-------------

``mac_rpt_data`` holds ``port`` in bits 2:0 and the tile's ``hit_data`` in bits
52:8; other bits are zero. Each port's reports leave in the order its tile made
them, and ports share the stream by round robin. A report that finds the
report FIFO (8 entries, behind the stream's output register, so 9 reports
wait in a stall) full is dropped and counted in its port's ``DROPS``.
``mac_rpt_valid`` stays high until the report is taken.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write of one grant SRAM in one cycle
     - the write is done; the read waits one cycle
   * - grant for a full ring
     - the stream stalls until the ring has room; nothing is lost
   * - report with the FIFO full
     - dropped and counted in ``DROPS`` of its port
   * - second report of a port while its first waits for the arbiter
     - cannot happen, because a tile's reports are 8 cycles apart; the
       collector would drop the second and count it in ``DROPS``
   * - profile write while a window is open
     - the open window keeps its profile; later windows use the new one
   * - profile write and window open in the same few cycles
     - windows that open before the APB access starts use the old profile,
       those that open after it completes use the new one, and between the
       two the order is free; a window never sees part of a write
   * - statistics increment and clearing write in one cycle
     - the counter reads 0 afterwards
   * - statistics read and increment in one cycle
     - the old or the new value (order free)
   * - ``mac_frame_start`` marks within one word of the count
     - ignored
   * - ``mac_frame_start`` marks more than one word off
     - re-origin at the marked word, ``SLIPS`` incremented
   * - grant whose window open word has passed
     - late report, no window
   * - an invalid run inside a burst of more than 3 cycles
     - lanes taken from the word after the run are zero

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 50 ns
     - the whole core domain and every tile, grant rings emptied, queues,
       windows, FIFOs and statistics cleared, profiles and ``CONTROL`` to
       their reset values; the APB bridge's two halves
   * - ``presetn``
     - 50 ns
     - the APB slave and both halves of the bridge; core registers keep
       their values

Each reset is synchronized in its own domain by two flip-flops, so it takes
effect at the second or third ``clk`` (or ``pclk``) edge after it falls. The
core reset reaches every tile one cycle later, on the same cycle. Each half of
the bridge stays in reset while either domain is in reset. The 50 ns cover the
two-stage synchronizer of the slower domain (2 x 10 ns), the other domain's
view of it through its own synchronizer, and a margin for the clock gates,
which reset holds open.

While the core is in reset, and for 6 cycles after ``rst_n`` rises,
``mac_gnt_ready``, ``mac_rpt_valid`` and every ``fecN_valid`` are low, and an
APB access completes with ``apb_slverr`` high and has no effect. An access
that starts 3 ``pclk`` cycles or more after ``rst_n`` rises completes
normally; one that starts between the 6 cycles and that completes either way.
An access in progress when ``rst_n`` falls completes normally, a read with the
register's value, or with ``apb_slverr`` high. A ``mac_frame_start`` pulse in
the 6 cycles after ``rst_n`` rises may be lost. Within 8
cycles after ``rst_n`` falls they are low (the synchronizer takes two or three
edges, the tile reset register one, and the tile's output register one more).
A grant transferred in those 8 cycles is lost, and so is every grant already written; the MAC sends its grants
again after reset, and no grant from before a reset is ever forwarded. A report
transferred in the cycle before ``mac_rpt_valid`` falls has been delivered;
reports still queued are discarded.

While ``presetn`` is low the slave does not respond; an access that starts in
the first cycle after ``presetn`` rises completes normally, or with
``apb_slverr`` high when ``rst_n`` rose less than 3 ``pclk`` cycles before it
starts. A write cut by ``presetn`` may take effect or not. Every access
completes within 12 ``pclk`` cycles.

Registers
=========

APB accesses are 32 bits wide and word aligned; ``apb_addr[1:0]`` is ignored.
An address that is not listed, a write to a read-only register and a read of a
write-only register complete with ``apb_slverr`` and have no effect. Bits that
no field names read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42444401
     - fixed
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x000000FF
     - bits 7:0 port enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0x000000FF
     - bits 7:0 ring empty, bits 15:8 ring full, per port
   * - 0x100 + 0x20 p + 4 r
     - ``PROFILE`` broadcast
     - WO
     - see below
     - profile ``p`` register ``r`` (``r`` 0 to 4) of every tile
   * - 0x200 + 0x80 n + 0x20 p + 4 r
     - ``PROFILE`` of port n
     - WO
     - see below
     - profile ``p`` register ``r`` (``r`` 0 to 4) of tile ``n``
   * - 0x800 + 0x20 n + 4 c
     - ``STATS``
     - RO, write clears
     - 0
     - counter ``c`` (``c`` 0 to 5) of port ``n``

Profile registers (``r``), reset 0:

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Fields
   * - 0
     - ``PATTERN_LO``
     - bits 31:0 pattern bits ``p_0`` to ``p_31`` (bit ``i`` is ``p_i``). When
       ``L < 32`` only bits ``L-1:0`` are used (23:0 at ``L = 24``) and the
       rest are ignored.
   * - 1
     - ``PATTERN_HI``
     - bits ``L-33:0`` pattern bits ``p_32`` to ``p_{L-1}`` (unused when ``L <= 32``,
       so unused at ``L = 24``)
   * - 2
     - ``THRESHOLD``
     - bits 8:0 ``scale``, bits 18:16 ``est_log2`` (values above 4 act as 4)
   * - 3
     - ``LIMITS``
     - bits 5:0 ``err_limit``, bits 11:8 ``tol``
   * - 4
     - ``WINDOW``
     - bits 7:0 preamble ``P``, bits 23:16 guard ``G``

Statistics counters (``c``), 32 bits, wrapping:

.. list-table::
   :header-rows: 1

   * - c
     - Name
     - Counts
   * - 0
     - ``HITS``
     - hit reports made by the tile
   * - 1
     - ``MISSES``
     - miss reports
   * - 2
     - ``LATE``
     - late reports
   * - 3
     - ``DROPS``
     - reports dropped in the collector
   * - 4
     - ``SLIPS``
     - ``frame_error`` pulses
   * - 5
     - ``GRANTS``
     - grants written to the port's ring

Scan
====

In functional use ``scan_en`` and ``scan_mode`` are low. ``scan_en`` high
shifts every chain by one flop a cycle; chains 0 to 7 run through the top's
core flops and then tiles 0 to 7, chain 8 through the ``pclk`` flops.
``scan_mode`` holds the grant SRAMs disabled. In the RTL, ``scan_out`` is low.
