======================
RTL mends after freeze
======================

Four rules of the interface were broken by the RTL frozen at b72b14b. Each
has a bench case that fails on that RTL (commit ededa8d) and passes on the
mended RTL (commit 4439d87). All four mends go into one new build of both
levels (run release-1), since three are in the tile's window control and the
fourth in the top's APB bridge.

Cases and causes
================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Bench run
     - Case
     - Cause in the RTL at b72b14b
   * - ``frames``
     - Grants written before the first marker, open words 0 to 3 of the
       first frame, one per port. Open words 0 to 2 were reported late and
       nothing was forwarded (ports 0, 1, 2, 4, 5 and 6).
     - The window control's check stages waited for word time, so the
       descriptor was judged two cycles after the jump, with word 2 already
       at stage 1.
   * - ``timing``
     - Re-origins one or two words before a waiting descriptor's open word.
       With the next frame number the descriptor must be late, with the same
       one its window must open on that word of the new count. The RTL
       opened on the next word in both and forwarded the burst on the old
       open word (6 of 8 ports at each marker).
     - A jump kept the wait state, and until the check stages refilled the
       decision used the wait distance of the old word time.
   * - ``config``
     - ``WINDOW`` writes of profile 3 while a profile 0 window is open move
       the next window's open word past that window's last word. The next
       descriptor was reported late on every port in both rounds.
     - A descriptor behind an open window was retired as late once its open
       word, with the ``P`` of that moment, lay at or before the window's
       last word, before the write could move it.
   * - ``resets``
     - A 50 ns core reset at each of 128 ``clk`` edges of an ``ID`` read.
       37 reads (falls 15 to 32 ns into the access) completed with
       ``apb_slverr`` low and read data 0.
     - The core reset cleared the bridge's response registers while the old
       acknowledge still crossed to the slave, which completed the read
       normally with the cleared data.

The sign-off command's bench lines on the frozen RTL with the new cases
(run bench-mends-1), each run's first failure:

.. code-block:: text

   FAIL  bench        12 of 16 items passed, 22 s
   fail run/test=config: BENCH FAIL cycle 41969: port 0: report 63 is 0000000009ab5200, expected 001c022669ab5100
   fail run/test=timing: BENCH FAIL cycle 2854: port 0 fec valid 1 start 1 sym ec083e1b5d3c2e6fe1214e41, expected 0 0 000000000000000000000000
   fail run/test=resets: BENCH FAIL cycle 56173: apb read 000 is 00000000, expected 42444401
   fail run/test=frames: BENCH FAIL cycle 1508: port 0: report 0 is 0000000000010200, expected 001c01fe80010100

Fixes
=====

The check stages now run without word time and compute the head
descriptor's distance from the marked word as well. In the jump cycle the
descriptor is decided against the marked word, which is word 0 of the new
count: the window opens when the open word is the marked word, the
descriptor is late when the new count has passed its open word or its frame
is wrong, and otherwise it waits on that distance. A jump without a valid
check leaves the wait state without a decision. The root clock gate is woken
while a marker is pending with a descriptor at the head, so that the decision
can be made in the jump cycle.

A descriptor behind an open window is retired during the window only when
its start word ``S`` lies at or before the window's last word, or its frame
is late, which no later ``WINDOW`` write can change. The others are decided
when the window closes, with the ``P`` of that moment. The interface's
conditions for a window behind late descriptors were restated to match.

The bridge's read data and error have no reset. The SDC's reason for the
exceptions between the clocks and the qualified crossing of the top's
sign-off configuration now state that the response is held through a core
reset.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench
     - Coverage (lines, branches)
     - Mutants
   * - bench-mends-1
     - b72b14b (at ededa8d)
     - 12 of 16: ``frames``, ``timing``, ``config``, ``resets`` fail
     - not run
     - not run
   * - bench-mends-2
     - 4439d87
     - 16 of 16
     - 99.0%, 98.8%
     - pass, 96.7% of all and 85.0% of control mutants killed
   * - bench-mends-3 (tile configuration)
     - 4439d87
     - 15 of 15
     - 99.6%, 99.5%
     - pass, 83.3% of all and 90.0% of control mutants killed
   * - bench-mends-4 (tile configuration)
     - 4439d87 (at 391a226)
     - 15 of 15
     - 99.6%, 99.5%
     - pass, 86.7% of all and 95.0% of control mutants killed

Two mutants survive in bench-mends-2. One is tile 2's noise-estimator scale
condition, which survived before the mends too. The other is new and sits in
the mend: ``state == WAIT`` stuck at 0 in the term that leaves the wait state
on a jump without a valid check. The wait state has a valid check in every
cycle except the two after a jump, because its descriptor stays at the head
and nothing else flushes the check stages while it waits, and markers are at
least 1,000 cycles apart. The term therefore acts only on markers closer than
the interface allows, and no bench case within the interface can reach it.
This argument was not proved formally.

The tile's configuration (bench-mends-3) left two survivors in the mends as
well: a jump that no longer clears the flag that marks the open window's last
word as known, and a jump that decides the head while a window is open.
Neither case had a re-origin inside an open window. The ``timing`` run now
has two (commit 391a226), and each mutant, applied by hand, fails it (first
failures at cycles 9141 and 11487), while the mended RTL passes it. Run
bench-mends-4, on that commit, kills both and leaves the tile's one old
survivor (the hit resolver's stage 7 reset).

Round 1 of that case grants its descriptor after the jump rather than
queueing it before. The interface decides a queued descriptor whose ``S``
lies at or before the open window's last word as late while the window is
open, and the RTL does so against the count of that moment, before the jump.
The reference model decides every queued descriptor only when the window
closes, in the count of that moment, so it would expect a hit. Outside a
re-origin inside an open window the two give the same report, but the model
does not follow the interface there.

The tile synthesized to 27,575 cells at 4439d87 (27,395 before). A trial
global placement of the tile on that RTL (run tile-place-mends, 7 threads)
ended at +0.6 ps worst setup, on a correlator group register as before.
