==========================
Sisteron-BDD specification
==========================

Sisteron-BDD finds the start of every upstream burst on the eight ports of a
50G-PON OLT and forwards each burst realigned to the FEC decoder. It is built in
ASAP7 for 1.0625 GHz at SS (0.63 V, 100 C) as two levels: the port tile
``bdd_tile``, hardened once and placed eight times (``u_tile0`` to
``u_tile7``), and the top ``bdd_top`` with the grant tables, the report
collector and the register file. Every port, field, register and rule seen from
outside is given in *Sisteron-BDD interface*, and this document does not repeat
it.

Function
========

Each tile takes 24 soft symbols per valid cycle from its equalizer and
correlates them at all 24 bit phases against the delimiter of the burst
profile that its current grant names. A noise estimate over the preamble sets an
adaptive threshold, and the hit resolver accepts the strongest phase when two of
its three checks pass (soft peak, hard errors, position in the window). The
accepted burst is forwarded realigned, with ``fec_start`` on its first word, at
a fixed latency, and the window ends with one report.

The top writes the MAC's grants into one 256x64 SRAM per port, sends each
port's grants to its tile in start order, collects the tiles' reports onto the
MAC's report stream, and holds the statistics counters and the register file
behind an APB slave on its own clock.

The correlated delimiter length ``L`` (``DELIMITER_BITS``) is 24. The trial
synthesis chose it from the legal range of 24 to 40, and it is the default of
the tile and of every unit below it. Throughput stays at 24 symbols per cycle
for every ``L``.

``L`` sizes the tile. It was to be set to the length that brings the tile
nearest 26,000 placed instances (*estimate*), but even at 24, the lowest
length that the range allows, the placed tile holds 30,220 instances (run
tile-signoff-5). The planned tile size is therefore corrected to about 30,000
placed instances, and the whole block to about 268,000 (eight tiles and the
top's own 26,039 cells in run top-eco-11), against about 223,000 planned.
``L`` can go no lower, and nothing was added to the design or left out of it
to reach either figure.

Tile pipeline
=============

A word on ``eq_sym`` in cycle ``t`` is at the output of stage ``n`` in cycle
``t + n``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Stage
     - Unit
     - Registered at the end of the stage
   * - 1
     - input
     - the word and its valid bit at the west pins, with the window flags, the
       window word index ``i`` and the word time from the window control
   * - 2
     - metric
     - the history of the last ``24 + L - 1`` symbols (47 at ``L = 24``). The
       sign flips by the pattern bits and the ones'-complement terms are
       combinational into stage 3, so terms are never registered.
   * - 3 to 5
     - correlator
     - partial sums of 24 adder trees of ``L`` terms, one tree per phase,
       ending in the peaks ``c_k`` at stage 5. The ones'-complement correction
       of a tree is the popcount of its negated terms, which is also the
       phase's hard-error count ``h_k``.
   * - 3 to 5
     - noise estimator
     - the magnitude sum ``M`` over window words ``0`` to ``E - 1`` and the
       threshold ``T`` scaled by the window's profile
   * - 6
     - hit resolver
     - per phase, the soft flag (peak over ``T``) and the hard flag (errors
       within the limit), with ``c_k`` and ``h_k``
   * - 7
     - hit resolver
     - maxima of the peaks over groups of phases, each with its phase, errors
       and flags
   * - 8
     - hit resolver
     - the strongest phase ``k*`` with its peak, errors and flags
   * - 9
     - hit resolver
     - the position check, the two-of-three vote, the replace rule against
       the standing accept, and the accept with its phase (the lane offset
       ``o = k* + 1``)
   * - 10
     - aligner
     - the two-word window taken from the delay line: the anchor word and the
       next valid word behind it, with the offset
   * - 11
     - aligner
     - the 24-to-1 lane select, registered at the east pins as ``fec_sym``,
       ``fec_valid`` and ``fec_start``

Latency
-------

The burst is anchored on the word ``D`` that holds the delimiter's last bit.
The accept for ``D`` leaves stage 9 in cycle ``t + 9``, stage 10 takes ``D``
from the delay line in that cycle, and the first realigned word ``R_0`` is on
the pins in cycle ``t + 11``. The lane offset runs from 1 to 24, so a
delimiter that ends in lane 23 gives offset 24 and ``R_0`` is the next valid
word whole, still anchored on ``D``. The latency is therefore 11 cycles for
every phase, and every later word ``R_j`` has the same 11 cycles from its
anchor ``A_j``. The requirement allows 12. The twelfth cycle is kept in
reserve for timing closure, and if it is used it is added to every word of
every port alike.

Delay line and gaps
-------------------

``eq_valid`` is low in about one cycle in 41, because 24 symbols at
1.0625 GHz carry 25.5 Gb/s against the 24.8832 Gb/s line, and these gaps fall
inside bursts. The delay line shifts every cycle and carries each word's valid
bit, so the anchor of a realigned word is always 11 cycles old at the pins.
Stage 10 takes the newer lanes from the first valid word among the four
positions behind the anchor, which is why a run of up to three invalid cycles
is tolerated and a longer run gives zero lanes, as the interface states. A gap
therefore never enters a realigned word and never moves the latency.

Word time and windows
=====================

The tile counts its own valid words on ``eq_sym`` as a word (0 to 129,599)
and a two-bit frame number. The first frame marker after reset sets the
origin. Later markers only check the count within one word and re-origin
beyond it, because the MAC's markers follow its 125 us timebase, which is
132,812.5 cycles, so they arrive alternately 132,812 and 132,813 cycles apart
while the word count is exact. A marker's 62-cycle lead is used to judge the
head descriptor against the marked word, so that in the cycle in which the
count is set, a window can open on the marked word itself and a descriptor
that the new count has passed is late.

Every point of a window is derived from the grant's start ``S`` (the word that
holds the delimiter's last bit) with the profile's ``P``, ``G``, ``tol`` and
``E``, as the interface gives them. The tile compares the word time with one
word per grant, the open word ``S - P`` in the grant's frame (or in the frame
before it when ``S < P``). From there every point is a count of window words:
the estimate ends at ``i = E - 1``, the position check passes for
``|i - P| <= tol``, and the window closes at ``i = P + G``. Window words are
valid words, so a gap never shifts a point. Forwarding counts ``N`` realigned
words from the accepted delimiter word, so a burst that arrives late within
the tolerance is forwarded whole, and it may run past the window's close.

The descriptor queue holds four grants in start order. The front descriptor
becomes active when the previous window has closed, and its frame number must
be the current frame or the next one. A window opens only when its frame and
word match, so a grant written a frame ahead for a sparse port waits for its
own frame. A descriptor queued behind an open window is reported late while
the window is open only when its start word lies at or before the window's
last word or its frame number makes it late, since a ``WINDOW`` write can
still move the open word of any other.
Each window carries a start marker through stages 1 to 9. The
marker restarts the noise estimator, loads the working copy of the profile
that every later stage uses, and separates back-to-back windows. Exactly one
report leaves per window, after the window's last word has passed stage 9.

Within a window the first accept starts the burst. A later accept replaces it
only when its peak is strictly higher, and then it realigns the stream and
raises ``fec_start`` again. The report carries the accept that stands at the
window's end, which is the one being forwarded.

Grant ring
==========

Each port's SRAM (``fakeram_256x64`` behind ``bdd_sram_256x64``) is one ring
of 256 entries in start order, with a write pointer for the MAC's grants and
a read pointer for the sequencer. The sequencer reads each grant once and
passes it to the tile as soon as the tile returns a credit.

The size follows from the frame. A 125 us frame holds 129,600 words
(132,812.5 cycles), so bursts of at least 1,000 cycles give at most about 132
grants per port per frame. The MAC writes at most one frame ahead, so a port
holds the rest of the current frame and the next frame, at most about 264
grants, of which four wait in the tile's queue. The ring and the queue
together hold 260. A MAC that writes the whole next frame of minimum-length
bursts before the current frame's first window has passed can therefore fill
the ring. The grant stream then stalls for every port until that tile frees a
queue entry, and nothing is lost.

Every grant costs two SRAM accesses (one write and one read). At the peak
load that is 2 x 132 enables in 132,812 cycles per SRAM, about 0.2% of
cycles against the 1% limit. A read that meets a write is held one cycle
rather than repeated, status and statistics never read the SRAM, and
``scan_mode`` holds the enables low. The read data is taken only in the cycle
after a read, because the macro's data is undefined at other times.

Reports and registers
=====================

A tile makes one report per descriptor, in queue order: a hit or miss at the
end of its window, or a late report when the window's open word has already
passed. The report register at the north pins merges the resolver's reports
with late reports. The collector in the top takes each tile's report, adds the
port number and passes it through a round-robin arbiter into an 8-entry FIFO
that drives the MAC's report stream. At the peak load the eight ports together
make about one report in 125 cycles, so the FIFO absorbs a stall of the MAC's
ready of up to about 1,000 cycles before reports are dropped and counted.

The register file and the statistics counters are in the core domain. The APB
slave runs on ``pclk`` and reaches them through a request and acknowledge
bridge, each direction through a two-stage synchronizer (``bdd_sync``). Profile
writes are broadcast or addressed from the register file to the tiles over the
configuration bus.

Clocks and clock gating
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``clk``
     - ``func``
     - 941.18 ps
     - core and every tile
   * - ``clk``
     - ``shift``
     - 10 ns
     - core and every tile
   * - ``pclk``
     - both
     - 10 ns
     - APB slave and the bridge's ``pclk`` half

The clocks are asynchronous. Setup uncertainty is 28 ps and hold uncertainty
8 ps in both modes, with 5% OCV.

Every gate is ``bdd_clock_gate`` (an ICG) with ``scan_en`` on its test enable.
Reset forces every enable high, at both levels, because every flop has a
synchronous reset and needs edges to take it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Tile gate
     - Clocks
     - Enable
   * - ungated
     - word time, the descriptor queue's count and pin registers, the window
       control's state, check valid bits and stage 1 flags, gate enable
       registers, control pin registers
     - free-running
   * - queue
     - the four descriptor queue entries
     - a push or a pop
   * - check
     - the window control's two check stages, wait distance and active
       descriptor
     - a descriptor at the queue head (``head_valid``)
   * - root
     - everything below it
     - a register fed by the window control (window open, wake-up compare a
       few words before the next open word, a frame marker pending with a
       descriptor at the head, either unit busy, report pending)
   * - detector
     - stages 2 to 9 and the noise estimator
     - occupancy: a window word at stage 1, or any window word or unsent
       report in stages 2 to 9
   * - delay line and aligner
     - delay line, stages 10 and 11
     - occupancy: a window word in the line, or realigned words still to
       forward
   * - profile
     - the four profile registers
     - a registered write
   * - token, below root
     - the report tokens and ``hit_data``
     - a detector report, a late report, a report sent, or ``hit_valid``

The root gate sits at the tile's clock entry, so its enable register must not
sit there too. It is clocked at the tile's mean insertion like every port
register, which leaves the enable path about one period less the insertion
delay. Each unit gate stays open until the last word of a window has drained
through its stages. With no window open and no burst in flight only the
free-running logic is clocked. The profile registers take every write
whatever the window state, and a window copies its profile when it opens.

The queue, check and token gates are opened in every cycle in which a
register behind them would load, and the registers keep their own load
conditions. The check gate needs only ``head_valid``. A check stage is valid
only with a descriptor at the head, because a pop flushes both stages, and the
wait state keeps its descriptor at the head until the decision that leaves
the state. ``hit_data`` takes zero in every cycle without a sent report, so
``hit_valid`` opens the token gate for the cycle after each report.

In the top, the 45 return registers that take each tile's ``hit_data`` are
clocked through a gate that is opened by the tile's ``hit_valid`` pin, by its
registered copy and by reset. The tile holds ``hit_data`` at zero while
``hit_valid`` is low, so the register loads the report and then the zero
behind it, and otherwise holds the value that it would have loaded. The pin
term comes over the return path from the tile, up to about 600 um of M7 for
tile 7, and the gate is clocked ahead of the registers by the delay of its
gated branch, so this enable must arrive earlier than the data it gates.

The top's clock enters at the middle of the north edge and splits there into
the band's tree and the tile trunk. The band's tree is built over the band's
registers and clock gates alone. The trunk is a chain of buffers down the
column, one in the channel above each tile, each driving the next and a branch
buffer to its tile's clock pin. A trunk stage takes about 42 ps at the slow
corner, so each branch is padded with buffers of about 17 ps until the eight
tile pins lie within one pad of the last one. The band's root is then delayed
until the band's registers and the tiles' registers (each tile's pin plus its
own insertion of 264 ps from its slow model) are clocked together at the slow
corner, which puts the mean insertion at about 685 ps. Each SRAM clock pin is
joined, after the band's tree is built, to the free-running leaf within 25 um
that clocks most of the registers launching its address and enables. Inside the tile the tree balances gated and free-running sinks to one
insertion delay, and every register on a port path lies within the sign-off
window of the mean arrival (5% of the period, 47 ps).

Resets
======

``rst_n`` and ``presetn`` are asynchronous inputs, each taken through a
two-stage synchronizer (``bdd_reset_sync``) in its own domain. The band
registers the synchronized core reset once more and sends it to all eight
tiles on the same cycle, and each tile samples it in a pin register like its
grant pins. Each half of the APB bridge is held in reset while either domain
is in reset, and sees the other domain's reset through a synchronizer of its
own. The bridge's read data and error have no reset, so that a response whose
acknowledge is still crossing when the core reset acts keeps its value. What
each reset clears, and what the ports do around it, is given in the
interface.

A synchronizer delays the release as much as the assertion, so each place
sees a reset for about the input's own length, shifted by its synchronizer
delay. The low time must cover the largest shift, so that both halves of the
bridge are in reset together, plus the cycles that a gated flop needs to take
the reset. The terms below are added in series for both resets, which is
conservative.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Time
   * - ``pclk`` synchronizer, up to one period to its first edge
     - 10 ns
   * - ``pclk`` synchronizer, two stages (2 x 10 ns)
     - 20 ns
   * - the other domain's view through its own synchronizer (three ``clk`` edges)
     - 2.8 ns
   * - gate enable register and the first edge behind the opened gate (two ``clk`` cycles)
     - 1.9 ns
   * - sum
     - 34.7 ns
   * - margin
     - 15.3 ns
   * - minimum low time of ``rst_n`` and of ``presetn``
     - 50 ns

For ``rst_n`` the core half takes the reset first and the ``pclk`` half
last. For ``presetn`` the order is reversed and the gated core flops come
last. Both chains are within the sum.

Scan
====

Full scan uses ``SDFHx1_ASAP7_75t_R``, which has only QN, so every cell
inverts the shifted bit, and the expected ``scan_out`` value is the shifted
one inverted once per scan flop passed. Synthesis keeps ``DFFHQx4`` out, and the
scan stage swaps each ``DFFHQN`` for ``SDFH`` and stitches the chains by
placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Order
   * - tile chains 0 to 7
     - one eighth of the tile's flops each, ending in a lock-up latch
   * - top chains 0 to 7
     - a segment of the band's core flops, then the same chain of tiles 0 to
       7 in order
   * - top chain 8
     - the ``pclk`` flops

``scan_en`` opens every gate during shift, and ``scan_mode`` holds the SRAM
enables low so that shifting never writes a grant table. No chain ends on the
first stage of a synchronizer, because a value captured there may still be
resolving when it is shifted out.

Floorplan
=========

Figures marked *estimate* rest on the instance estimates or on the abstract
SRAM model. They are replaced by the measured figures of the runs recorded in
``runs/``.

Tile
----

The tile is a rectangle of about 3:2, wider west to east, at 52% starting
utilization of the trial synthesis' cell area. The plan took about 26,000
instances at about 0.166 um2 each, a cell area of about 4,300 um2 and a core
of about 8,300 um2, or about 112 x 74 um (*estimate*). The outline is
recomputed from the trial synthesis and rounded to whole rows (0.27 um) and
sites, and a ring of three rows (0.81 um) between core and die edge holds the
pins. As built, the tile is 112.158 x 75.06 um (8,418.6 um2) and holds 30,386
placed instances with 4,510.5 um2 of standard cells (run tile-signoff-12).

The data flows west to east. The input registers and the noise estimator sit
at the west edge, the correlator array fills the middle in phase order with
the symbol history running along it, the resolver follows, and the aligner and
output registers sit at the east edge. The delay line runs along the south
edge. The control pins and the clock entry are on the north edge, with 140
pins over 112 um, and the eight scan outputs leave on the south edge. The
west edge carries 97 input pins and the east edge 98 output pins over 74 um,
in lane order. Signals are routed on M1 to M6.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size
     - Derivation
   * - width
     - 122 um
     - tile width 112 um and a port buffer strip of 5 um on each side
   * - height
     - about 770 um
     - band 120 um, eight tiles of 74 um and seven channels of 8 um
       (120 + 592 + 56 = 768 um), about 1:6
   * - channels
     - 8 um
     - about 30 rows, for repeaters and scan wiring only, under the 10 um
       limit
   * - port buffer strips
     - 5 um
     - one column of 97 or 98 input and output buffers beside each tile,
       with its spacing to the tile
   * - north band
     - 120 x 122 um
     - about 15,000 um2 for eight SRAMs of 702 um2 (5,618 um2, 38%), their
       pin channels and the top's own logic
   * - SRAM pin channel
     - 6 um or more
     - hold buffers for 141 pins along the 42 um pin edge, with M4 access
       to every pin

The tiles stack north to south below the band, all in orientation R0, each
tile's west pins at the height of its ``eqN`` ports and its east pins at the
height of its ``fecN`` ports, so a port path is one buffer and about 5 um of
wire. ``fakeram_256x64`` is 16.72 x 42.0 um with its pins on one 42 um edge
on M4. The eight SRAMs are spread over the band in two rows of four, in R0 or
MY so that each pin edge faces its sequencer, and never rotated by 90 degrees,
because their M4 pins need horizontal access. The APB, MAC, report and
statistics logic fills the band between them, with the MAC streams and APB on
the north edge.

Signals between the band and the tiles run north to south on M7 over the tiles
and drop to each tile's north pins in the channel above it. The top's M7 straps
are 0.288 um wide, so that no global-routing cell column over a tile loses
all of its M7 tracks. Every such path is
registered at both ends, and every port has the same number of stages. At
most about 660 wires pass over tile 0 (seven tiles' 88 own signals and 43
shared ones), about a third of the 1,900 M7 tracks across 122 um
(*estimate*).

Power grid and IR drop
======================

The tile has M1 and M2 rails under M5 and M6 straps, denser over the
correlator array, with its supply pins on M6. The top has its own rails in the
band and M7 straps over everything, which join the tiles' M6 pins and the
SRAMs' M4 pins through M5 and M6. M8 (horizontal) and M9 (vertical) carry the
supply over the whole block.

Bumps of each rail lie on a 50 um grid, the two grids offset by 25 um in
both directions, and each bump feeds only the M9 straps within its 20 um
landing pad. The bump positions are given in *Sisteron-BDD chip integration notes*. Over the
column the M9 straps of each rail are 10 um apart (VDD at ``x = 10a``, VSS at
``x = 5 + 10a``), so every pad covers two straps of its own rail. The band
gets half that pitch on M8 and M9. Both pitches are initial and are set by
the floorplan IR estimate.

The limit is 3% per rail at 1.25 times the peak workload. Static drop scales
with current, so at the workload's own power the limit is 3% / 1.25 = 2.4%.
It is shared as 1.8% for the top (bumps to tile pins) and 0.6% for the tile
(its pins to its cells), because the levels' drops add. The SRAMs count
5 mW each, so the band carries about 45 mW in about 15,000 um2, about
3.1 W/mm2 against about 1.8 W/mm2 in the tile column (*estimate*), nearly
twice the column's density. The drop of both levels is estimated at the
floorplan with the grid built and the placed cells' estimated currents
before the outline is fixed, and the band grows if it misses.

Port budgets
============

Budgets count from the mean clock arrival at the port registers. The top's
budgets are the requirement's. The tile's are the project's own and stand in
the tile's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Interface
     - Top
     - Tile
     - Derivation of the tile's budget
   * - equalizer in
     - 380 ps
     - 390 ps
     - 380 ps plus the top's port buffer and 5 um of wire, about 10 ps
   * - FEC decoder out
     - 420 ps
     - 430 ps
     - 420 ps plus the top's port buffer, about 10 ps
   * - MAC streams, frame marker
     - 510 ps in and out
     - 
     - registered in the band near the north pins
   * - grants, frame, configuration, report, reset
     - 
     - 600 ps in and out
     - registered at the tile pin and in the band. The 600 ps cover the
       band register and up to about 600 um of repeated M7 to tile 7, and
       leave 941 - 28 - 600 = 313 ps inside the tile.
   * - APB
     - 4.0 ns in and out
     - 
     - ``pclk``, both modes
   * - scan
     - 40% of the period
     - 40% of the period
     - both modes (376 ps in ``func``, 4.0 ns in ``shift``)
   * - every other port in ``shift``
     - 4.0 ns
     - 4.0 ns
     - 40% of the 10 ns shift period

Inputs are driven by ``BUFx2_ASAP7_75t_R``. Output loads are 4 fF at the FEC
decoder and 10 fF elsewhere.

Known risks
===========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Answer
   * - Every symbol fans out to up to 24 correlator phases at ``L = 24``,
       and the adder trees are wire-bound and dense.
     - Stage 2 registers the symbol history instead of the terms, the phases
       are placed in order along the history so a symbol's loads stay local,
       and the trees have three stages. The outline follows the trial
       synthesis at 52%.
   * - Under full load the tile is the hottest area of the die, so its
       signal routing competes with the straps that the IR margin needs.
     - The tile routes signals on M1 to M6 with its own 0.6% share and
       denser M5 and M6 straps over the correlator. The top's signals take M7
       and the supply M8 and M9 above it. Both levels' drop is estimated
       before the outline is fixed.
   * - The 24-way phase choice and the aligner sit inside the fixed latency,
       which pipelining can't stretch.
     - The choice takes two stages (7 and 8) and the aligner two (10 and 11)
       within the 11 cycles, and the twelfth is kept in reserve. The lane
       offset of 1 to 24 keeps the latency the same for every phase.
   * - The root-level gates lie on the clock path to nearly every flop.
     - Their enable registers are clocked at the tile's mean insertion, the
       tree balances gated and free-running sinks, and reset forces every gate
       open.
   * - The band is an IR hot spot (eight SRAMs at 5 mW).
     - The SRAMs are spread over a 120 um band with a denser M8 and M9 mesh.
   * - The top's ``scan_out`` pins are driven from the lock-up latches of tile
       7, at the south end of the die about 770 um from the north edge. A
       latch launches on the falling edge, so in ``func`` this path can't
       meet the 40% budget.
     - Ending each top chain on a band flop near its pin answers it. That
       changes the chain order given in the interface and is not yet made.
