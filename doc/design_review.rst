==========================
Sisteron-BDD design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Rows R1 to R9 are the faults found in the
first plan. Rows S1 to S6 are those found in a second pass over the windows,
frames and latency, and their fixes are part of *Sisteron-BDD interface*.

The bench tests are runs of ``tb/bdd_tb.sv`` selected with ``+test=NAME``.
Every bench run named below passes on the RTL through the sign-off bench
check. Entries marked planned have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gates that follow the window stop the pipeline while the window's last
       word is still at stage 2. A delimiter in the last seven words is never
       voted on, no miss is reported, a report strobe left high repeats, and
       stale sums reach the next window. Back-to-back windows have no
       boundary, so the estimator and resolver never restart.
     - critical
     - A start marker travels with each window's words. Gate enables are
       occupancy counts. One report per window, a one-cycle pulse after the
       last word passes stage 9.
     - ``windows``, ``reports``
   * - R2
     - A synchronous reset can't clear flops behind a closed gate. At
       power-up no window is open, so ``fec_valid``, ``hit_valid`` and the
       resolver keep unknown or shifted values.
     - critical
     - Reset forces every gate open at both levels, and the gate enable
       register counts in the minimum reset length.
     - ``resets``, four-state reset simulation (``make xcheck``); sign-off
       gate simulation of the tile (run tile-signoff-2), top's (planned)
   * - R3
     - A profile written with no window open (the normal start-up order) is
       lost because its registers get no clock, and a two-word pattern
       written during a window is half old and half new.
     - critical
     - Profile registers are clocked on every write. Each window copies its
       profile when it opens, so a write applies from the next window.
     - ``config``
   * - R4
     - A gap in ``eq_valid`` (one cycle in about 41) puts a bubble into the
       aligner's two words. At phase 23 a whole realigned word is wrong, about
       24 words in every 1,000-cycle burst. Pairing with the next valid word
       instead makes the latency 11 or 12 cycles.
     - serious
     - Each realigned word is anchored on its older word at a fixed latency
       and takes its newer lanes from the next valid word in the delay line.
       The tolerated run of invalid cycles is stated.
     - ``gaps``, ``timing``
   * - R5
     - Reports and window edges mix cycles and words. A gap inside the
       report's 12-cycle path (about 30% of bursts) puts the time stamp, or a
       window edge sent with a lead in cycles, one word off.
     - serious
     - The tile keeps its port's word time on its own valid words, opens
       windows from queued descriptors by word, and stamps its own reports.
     - ``windows``, ``gaps``, ``reports``
   * - R6
     - Two pages of 128 grants are too small for up to about 132 grants per
       port per frame, and the first grant of a frame (word 0) can only be
       read after the page swap, too late for its window.
     - serious
     - One ring of 256 entries with read and write pointers, the MAC's ready
       low when full, pointers cleared by core reset, and frame markers a
       fixed lead ahead.
     - ``ring``; SRAM enable rate from ``peak`` (own check, 0.382% on the
       placed top), on the routed top (planned)
   * - R7
     - Eight SRAMs at 5 mW and the top's logic in a 112 x 106 um band give
       about 3.8 W/mm2 against about 1.8 in the column. Scaled by power
       density, the band's drop is about 2.7 to 3.1% against the top's 1.8%
       share.
     - serious
     - SRAMs spread over a band of about 120 um, a denser M8 and M9 mesh over
       it, and an IR estimate of both levels at the floorplan before the
       outline is fixed.
     - top floorplan IR estimate, 1.45% against the top's 1.8% (run table);
       sign-off ``ir`` of the tile, 0.15% against 0.6% (run tile-signoff-2);
       sign-off ``ir`` at the top (planned)
   * - R8
     - At ``L = 32`` with registered terms, the flops, term XORs and adders
       alone take about 3,740 um2, against 3,432 um2 at 52% of a 100 x 66 um
       tile.
     - serious
     - Stage 2 registers the symbol history instead of the terms. The
       outline follows the trial synthesis at 52%, about 112 x 74 um by
       estimate, and the top follows it.
     - ``runs/tile_trial_synthesis.rst`` and run tile-place-9 (53.3% placed)
   * - R9
     - The root gate's enable register, clocked beside the ICG about 265 ps
       ahead of the tile's mean insertion, misses setup on a 600 ps input
       budget (about -8 ps at SS before wire and OCV) and falls outside the
       47 ps port-skew window. Port registers high in the gated tree fail
       the same way.
     - serious
     - Every port register, the enable register among them, is clocked at
       the mean insertion. The tree balances gated and free-running sinks.
     - sign-off ``clocks`` and ``slack`` at the tile (run tile-signoff-2:
       port registers within 12.5 ps of the mean, setup +11.2 ps)
   * - S1
     - A grant carries no frame, so on a sparse port a grant written for the
       next frame finds its start still ahead in the current frame and opens
       its window a frame early. The burst arrives after the window.
     - critical
     - Grants and frame markers carry a two-bit frame number. A window opens
       only when frame and word match, and the MAC writes at most one frame
       ahead.
     - ``windows``, ``ring``
   * - S2
     - Forwarding that stops at the grant's nominal end cuts the tail of a
       burst that arrived late within the tolerance.
     - serious
     - Forwarding counts ``N`` words from the accepted delimiter word.
     - ``windows``
   * - S3
     - When the delimiter ends in lane 23 the first word after it is the next
       word, so anchoring on that word gives 12 cycles instead of 11 and the
       latency depends on the phase.
     - critical
     - The burst is always anchored on the delimiter's word, with a lane
       offset of 1 to 24.
     - ``timing``
   * - S4
     - Frames are 132,812 or 132,813 cycles, so re-anchoring the word time on
       every frame marker moves windows and time stamps by a word from frame
       to frame.
     - serious
     - The first marker sets the origin. Later markers are only checked
       within one word, and beyond it the tile re-origins and ``SLIPS``
       counts it.
     - ``windows``, ``apb``
   * - S5
     - Two accepts in one window can report one burst while the aligner
       forwards the other.
     - serious
     - Only a strictly higher peak replaces the standing accept, and it
       realigns and raises ``fec_start`` again. The report carries the
       standing accept.
     - ``reports``
   * - S6
     - The grant's start was not tied to a point of the burst, so the MAC and
       the tile could place the window a preamble apart.
     - serious
     - ``S`` is the word that holds the delimiter's last bit, and every
       other point of the window is derived from it.
     - ``windows``, ``timing``

Two lesser points were left to the specification and are settled in the
interface: what a grant or report transfer does in the cycle in which a reset
takes effect (*Resets*), and the outcome of a read and a write on one SRAM in
one cycle (*Collisions and ordering*). They are covered by ``resets`` and
``ring``.
