=========
release-1
=========

Run release-1 rebuilt both levels with the mended RTL (``runs/rtl_mends.rst``)
from a clean checkout: a fresh clone of the repository at commit 9909be3, an
empty build folder, and ``make signoff SIGNOFF_FLAGS='--record --release'``
on this 15-core machine. It did not reach a signed-off release. Both levels
miss their die-area goal by a fraction of a percent, and the top misses hold
in the shift mode at FF by 0.75 ps on one endpoint.

Course of the run
=================

The tile's ECO stopped. The routed tile had setup +7.9 ps, hold +0.7 ps and
9 slew violations, so the ECO repaired for the first time since the clock
gates, and its incremental route stopped at 30% of its first pass::

    [ERROR DRT-1231] Pin u_detector.g_phase\[22\].u_correlator.s3_group_errors\[2\]$_DFF_P_/SE does not have access point

Tried by hand on the same database (tile-eco-trial-1), opening that cell's
nets as well let the route run, but it kept 101 violations (43 shorts, 39
spacings, 19 end-of-line) on its workers' lines through all 64 passes. With
every net opened, keeping its guides, and every access point dropped
(tile-eco-trial-2), it ended with 0 violations after 6 passes in 17 minutes.
That became the tile's ECO (commit dcf603b), and ``make signoff`` was started
again in the same checkout, pulled to dcf603b, and the same build folder.
The Makefile redoes a stage only when the content of its inputs changes, so
the tile's stages up to its detailed route were kept (their inputs are the
same at both commits) and everything from the tile's ECO on was built at
dcf603b.

``make signoff`` passed ``--record --release`` to the sign-off command, which
refuses the pair::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so neither level's sign-off ran inside ``make signoff``. Each was run by hand
in the same checkout with the Makefile's own command and cores, first with
``--record`` and then with ``--release`` (the ``release`` target, added at
commit d64425c). The sign-off in the clean clone finds the locked limits
only through a link beside the clone, which was made after the tile's
recorded run, so that run reports the lock check as not applicable and the
release runs compare it.

Tile
====

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (tile-signoff-9)
     - make-signoff-1 (tile-signoff-8)
   * - Synthesized cells
     - 27,575
     - 27,395
   * - Placed instances
     - 30,400
     - 30,220
   * - Die
     - 112.698 x 75.600 um, 8,520.0 um2
     - 8,462.8 um2
   * - Setup, func SS
     - +9.3 ps
     - +14.2 ps
   * - Hold, FF / SS
     - +2.5 ps / +13.9 ps
     - +3.6 ps at FF
   * - Static IR drop
     - 0.154% (1.08 mV)
     - 0.15%
   * - Bench coverage, lines / branches
     - 99.6% / 99.5%
     - 
   * - Mutants killed, all / control
     - 96.7% / 100%
     - 

tile-signoff-9 (``--record``, 24 minutes on 3 threads) passed 25 checks and
failed one goal::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 8520 (at most 8500)

Its release bars (release-tile-1, 26 minutes) passed 27 checks, the lock
among them, and failed the same goal. The mutant survivors are those of
release-bars-1: the aligner's gate enable (two places) and ``window_word``
stuck at 1, the hit resolver's stage 7 reset and a window-control constant.

The floorplan sizes the core from the synthesized cell and scan area at 52%
utilization, rounding the height to rows and the width to sites. The mends
added 180 cells (about 22 um2 of cells and scan), and the core came out 14
sites (0.756 um) wider. At exactly 52% the die is 8,520 um2 at this cell area.
The goal needs a starting utilization of 52.12%, or about 10 um2 less cell
area. Neither is done yet, and either calls for both levels to be built
again.

Top
===

The top was built at dcf603b on the tile of tile-signoff-9 (top-rebuild-8)
and signed off as top-signoff-14 (``--record``, 27 minutes on 9 threads).
Every check passed except three: ``slack``, the die-area goal and
``levels``, which reports the tile's failing sign-off. The release bars
(release-top-1) failed the same three.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (top-signoff-14)
     - make-signoff-1 (top-signoff-13)
   * - Die
     - 122.742 x 788.670 um, 96,802.9 um2
     - 121.986 x 788.67 um, 96,206.7 um2
   * - Setup, func SS
     - +16.3 ps
     - +3.3 ps
   * - Hold, func FF
     - +3.7 ps
     - +3.7 ps
   * - Hold, shift FF
     - -0.75 ps (1 of 12,689 endpoints)
     - pass
   * - Static IR drop
     - 1.26% (8.8 mV)
     - 
   * - DRC violations
     - 0
     - 0

The global route read setup -1.2 ps and hold -5.3 ps after its repairs (300
hold buffers in func). Its hold repair left func at -6.0 ps, so the scan
ports' paths, which it repairs only up to func's figure, got no margin. The
detailed route took 40 minutes with 0 violations. Routed, setup was -74.2 ps
on ``u_tile7/eq_sym``: the global route had read tile 7's clock pin 26 ps
late (mean arrival 699.8 ps against 725.9 ps routed) and padded its inputs
with hold buffers. The ECO made 4 hold swaps and one hold buffer and routed 2
nets again (hold +3.7 ps), and the threshold swaps took 2,211 cells to SLVT
(setup +15.0 ps, hold +2.7 ps with the scan ports free).

The one miss::

    fail hold/shift/FF -0.000748 ns (at least 0), scan_mode to g_port[5].u_ring.u_sram.u_ram/ce_in

Read on the swapped database with the ECO's parasitics and the shift SDC at
FF (``runs/scripts/hold_reference/probe.tcl``), the same path had +3.35 ps.
Data path and capture clock agree to 0.1 ps. The difference is the input
delay's reference, the register nearest the mean clock arrival, which sat at
375.4 ps in sign-off and 379.5 ps in the flow. All four cells of the path
were already RVT, so the swap stage had no slower flavour to give them.

Fixes for release-2 (commit 7fbfeba):

* The tile's core margin is three rows (0.81 um) instead of four. At the same
  52% the outline loses about 100 um2 at the tile and about 950 um2 at the
  top.
* The top's ECO repairs hold to 7 ps instead of 3 ps, which covers the
  4.1 ps of reference and the 2.6 ps of extraction difference measured
  so far.

Own checks (gl-rebuild-8) ran beside the top's sign-off and passed, with
every planted fault refused. ``make views`` then ran on the build
(views-check-14): 37 items passed, and the moved pin, the missing slew limit
and the renamed port were refused.

=========
release-2
=========

Run release-2 rebuilt both levels from a clean checkout at commit 7fbfeba
with ``make signoff``: the tile's core margin of three rows and the top's ECO
hold margin of 7 ps. The top's tree stage stopped on its hold repair::

    [ERROR RSZ-0060] Max buffer count reached.

after 6,757 buffers (6,333 passed in release-1), so the limit was raised to
40% of the instances (commit 0596430) and ``make signoff`` was started again
in the same checkout and build folder; the stages before the tree were kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - release-1
   * - Tile die
     - 112.158 x 75.060 um, 8,418.6 um2
     - 8,520.0 um2
   * - Tile setup, hold at FF
     - +9.7 ps, +5.0 ps
     - +9.3 ps, +2.5 ps
   * - Top die
     - 122.202 x 784.620 um, 95,882.1 um2
     - 96,802.9 um2
   * - Top setup at SS, hold func FF, hold shift FF
     - +8.6 ps, +7.0 ps, +0.27 ps
     - +16.3 ps, +3.7 ps, -0.75 ps
   * - Top routing violations
     - 1
     - 0

The tile passed its sign-off at 7fbfeba (tile-signoff-10, ``SIGNOFF PASS``,
27 checks). Rerun at 0596430 (tile-signoff-11) it failed only because the
pending rows of release-1 were still in the tree: the sign-off asks that a
row be removed once nothing fails under it. With the rows removed (commit
6afec89) it passed again (tile-signoff-12), and its release bars passed too
(release-tile-2, 28 checks).

The top failed its sign-off (top-signoff-15). ``slack``, the die-area goal
and 23 other checks passed. ``routing`` failed on one short that the
detailed route left and the ECO did not route again::

    Short/M6: inst:u_tile1 and net14766 at 117.185 548.176 um

``power``, ``ir`` and ``levels`` found no tile report, because the tile's
sign-off was rerun by hand into the same folder while the top's ran, and a
run empties its folder. An ``--only power,ir,levels`` run afterwards passed
levels and power and ended ``ir`` in an error on one of its two items; that
was not traced. The top's release bars were stopped unfinished.

The own checks (gl-rebuild-9) passed with every planted fault refused: flat
timing setup +9.7 ps and hold +5.6 ps at FF, model check 62 groups, idle
power 5.60% and partial 28.55% of peak (158.47 mW), SRAM enable rate 0.382%,
SLVT share 1.55%. ``make views`` was not run on this build, and neither
were the pictures.

=====================
release-2, the mends
=====================

The top of release-2 was mended on its routed database by a scripted stage
after the ECO (``flow/top/fix.tcl``, settings in
``flow/settings/bdd_top_fix.tcl``), in the same checkout and build folder; the
stages before it were kept.

top-fix-1 (commit 39da364) read the ECO's detailed-route report, took the one
net that its short names (net14766) off its wire and guides, routed it
globally again alone and ran the detailed route incrementally. The
incremental route's first pass over the whole die took 13.5 minutes and left
126 M1 and M2 spacing violations, which stayed through the next two passes
and were gone after the fourth (0 violations). The same commit also rebuilds
the bump feed points before the top's sign-off: release-2's sign-off had read
the committed points of an older, 4 um taller die, and its ``ir`` check
stopped on a point above the new die.

top-signoff-16 (39da364) then passed ``routing`` but for the pending row,
which the sign-off asks to remove once nothing fails under it, and passed
``ir`` (2 of 2), ``power``, ``levels``, ``drc`` and 24 more checks. It failed
``slack`` on one endpoint::

    fail hold/shift/FF: -0.000243 ns (at least 0), scan_mode to g_port[5].u_ring.u_sram.u_ram/ce_in

The same path as in release-1 (``-0.75 ps``). Data path and required time
were those that the flow read; the difference was the input delay's
reference register, which the constraints take as the register nearest the
mean clock arrival (``at_mean_arrival``). Sign-off reads one corner alone and
reads the parasitics before the constraints, so it picked
``u_stats.g_port[1].count[47]`` at 380.3 ps; the flow reads the constraints
before the parasitics, with two or three corners loaded, and the probe of
release-1 on this database picked a register at 374.1 ps, where the path read
-6.44 ps. The ECO's hold repair, with its own pick, had read the path above
its 7 ps margin. The routing mend moved the path by 0.5 ps, from +0.27 ps
(top-signoff-15) to -0.24 ps.

top-fix-2 (commit 6e74aa4) therefore also reads hold in the shift mode at FF
as sign-off does (the fast corner alone, the ECO's parasitics before the
constraints). It read the same path at +0.27 ps on the ECO's database, as
top-signoff-15 had, and put one RVT ``BUFx2`` at the input pin of the path's
last cell (``_23852_/A``), which delays only ``scan_mode``'s branch into SRAM
5's ``ce_in``; func holds that branch constant. The buffer's nets and net14766
were routed again in one incremental route.

The own checks on the build of top-fix-1 (gl-rebuild-10) passed with every
planted fault refused: flat timing setup +9.7 ps at SS and hold +5.2 ps at SS
and +5.6 ps at FF in both modes, model check 62 groups within +2.5 ps or
pessimistic, idle power 5.60% and partial 28.55% of peak (158.47 mW), SRAM
enable rate 0.382%, SLVT share 1.55%. The flat timing check read the
shift-mode hold at FF at +5.6 ps where sign-off read -0.24 ps on
``scan_mode``: it picks its own reference register for the input ports, so it
does not stand in for sign-off's reading of the ports' hold.

top-signoff-17 (commit edef9fc, with the routing row removed from
``signoff/pending``) signed off the top: ``SIGNOFF PASS``, 30 checks, the
figures recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-17
     - top-signoff-15
   * - Setup, func SS
     - +8.5 ps (``u_tile0/scan_out[3]`` to ``u_tile1/scan_in[3]``)
     - +8.6 ps
   * - Hold, func FF and shift FF
     - +6.5 ps and +6.5 ps (``u_apb_bridge.response_rdata[23]`` to a statistics counter's scan input)
     - +7.0 ps and +0.27 ps
   * - Hold, SS
     - +15.3 ps
     - 
   * - Static IR drop at 1.25x peak
     - VDD 1.51% (10.6 mV), VSS 1.25%
     - not read
   * - Routing violations
     - 0
     - 1

The mend stage read the shift-mode hold at FF at +6.5 ps after its route, the
figure that sign-off then read.

The own checks on the final build (gl-rebuild-11, beside top-signoff-17)
passed with every planted fault refused: flat timing setup +9.7 ps, hold
+6.2 ps at SS and +5.6 ps at FF, model check 62 groups within +2.5 ps or
pessimistic, idle power 5.60% and partial 28.55% of peak (158.47 mW), SRAM
enable rate 0.382%, SLVT share 1.55%, both scan shifts.

The top's release bars on that build (release-top-3, commit edef9fc) passed,
31 checks. Its mutant bars left four survivors: tile 2's noise-estimator
scale condition, the gate enables of tiles 1 and 2 stuck at 1, and tile 6's
``state == WAIT`` stuck at 0 in the wait state's jump term
(``rtl_mends.rst``).

``make views`` then ran on the final build (views-check-15): 37 items passed,
and the moved pin, the missing slew limit and the renamed port were refused.
The pictures in ``runs/`` were drawn from this build by ``make pictures``.
