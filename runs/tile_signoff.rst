=======================
Tile sign-off, 24 bits
=======================

Run tile-signoff-1 is the first whole sign-off run of the routed tile after
``DELIMITER_BITS`` 24 became the RTL default (commit ed11567, database of run
12 in the tile's routing record, built at 24 bits). It was started as
``signoff run signoff/bdd_tile.toml -j 4 --record`` and took 45 minutes. Its
figures are in ``runs/signoff.csv``.

The verdict is ``SIGNOFF FAIL``, and only the mutant check fails::

    FAIL  mutants      1 of 2 items passed, 2677 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL bdd_tile (not signed off): 26 passed; failed: mutants

Every other check passes: bench on RTL, coverage (99.6% of lines, 99.5% of
branches), gate-level simulation of the synthesized and final netlists,
equivalence with the scan entries, RTL against the final netlist, structure
with the listed lock-up latches and unread inputs, crossings, timing in both
modes at three corners, clocks, electrical, placement, grid, routing, power, IR,
DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +11.2 / +161.2 / +203.3 ps
   * - Hold slack, func, SS / TT / FF
     - +13.8 / +8.8 / +6.0 ps
   * - Setup slack, shift, SS
     - +847.1 ps
   * - Mean clock arrival SS / TT / FF
     - 309.4 / 223.8 / 176.8 ps
   * - Port register skew, func SS (limit 47.1 ps)
     - 12.5 ps
   * - Clock slew at TT (limit 60 ps)
     - 25.6 ps
   * - Placed instances, utilization
     - 29,851, 55.6%
   * - Power at the peak workload (TT)
     - 19.29 mW (clock 3.31 mW)
   * - Static IR drop
     - 0.15% (1.02 mV), share 0.6%
   * - DRC
     - 0 judged markers (29,785 stock markers)

The seven survivors drawn for the tile alone are the gate enables held at 1
(``window_word`` and ``aligner_enable``, three draws), the reset of the hit
resolver's stage 7 valid, a frame-length constant in the window control, and
two window-control conditions. The same RTL scores 28 of 30 in the top's draw,
where the bench is the same.

Second run
==========

The frames run then got three windows back to back across the end of frame 1
(commit 912d7b5), which catches a window opened one word late and a
close frame worked out with the previous window's guard. Run tile-signoff-2,
on the same database and the RTL unchanged, gave::

    PASS  mutants      2 of 2 items passed, 1892 s
    SIGNOFF PASS bdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The mutant figure is 27 of 30 (90%) and 19 of 20 in control. One of the 27,
the root and detector gates held open, is counted as caught because its run
hung past the bench's time limit, not because an output differed; without it
the figure is 26 of 30 (86.7%), still above the 85% bar. The survivors are the
aligner gate enable held at 1 (two draws), the window-control flag that stays
high after a window closes, and the lost reset of the hit resolver's stage 7
valid. The first three change no output in any cycle that the interface
defines, so only gate power is lost. The stage 7 valid reloads from a reset
stage on every detector edge and is clear by the third cycle of any reset of
the specified minimum length, so only a shorter reset than the interface allows
would show it. The other figures are those of the first run.

Third run
=========

Run tile-signoff-3 is ``make signoff-tile THREADS=3``, run during the landing
after commit c628f20 on the same database, views and RTL as tile-signoff-2; no
stage of the tile was rebuilt, since its scripts differ from those that
built it only in lines that apply to a top with blocks. It took 45 minutes
at ``-j 3`` and recorded the same figures::

    figures: bench_symbols_per_cycle=24 bench_latency_cycles=11 ... setup_slack_ns=0.011197 hold_slack_ns=0.006042
    SIGNOFF PASS bdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Fourth run: with the clock gates
================================

Run tile-signoff-4 judged the tile of run tile-route-2, built with the clock
gates of commit b72b14b (``top_rebuild.rst``), with
``signoff run signoff/bdd_tile.toml -j 3 --record`` at commit 577625d. It took
45 minutes::

    PASS  slack        30 of 30 items passed, 411 s
    PASS  clocks       10 of 10 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 2296 s
    PASS  mutants      2 of 2 items passed, 2681 s
    SIGNOFF PASS bdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-3
     - tile-signoff-4
   * - setup, SS
     - +11.2 ps
     - +14.2 ps
   * - hold, FF
     - +6.0 ps
     - +3.6 ps
   * - placed cells
     - 29,851
     - 30,220
   * - synthesized cells
     - 27,320
     - 27,395
   * - IR drop
     - 0.15%
     - 0.15%
   * - clock skew, port skew, clock pin slew
     - 
     - 48.5 ps, 31.6 ps, 34.7 ps
   * - lines, branches
     - 
     - 99.6%, 99.5%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The surviving mutants are of the same kinds as before: the aligner gate's
enable held at 1 (two draws), the lost reset of the hit resolver's stage 7
valid, and a constant in the window control's ``window_next``. None lies in
the new gates. The tile's top-level figures, such as power and the
partial-load share, need the rebuilt top and are not judged here.

Fifth run: the idle gate check
==============================

The gate checkers bound in by the second bench only checked that a closed
gate loads nothing, so a gate enable held at 1 changed only power and
survived. The mutant bench flattens the design and keeps only the names of
cell instances, so a checker bound into a module of the RTL attaches to
nothing there. The new checker (``bdd_idle_gate_check`` in
``tb/bdd_gate_checks.sv``) is bound into the clock gate cell itself and finds
its tile and gate from its own instance path. While a port is idle, the root,
detector, aligner, queue, check and token gates must hold their enable low and
pass no edge. The bench counts a port as idle once every grant sent to it has
been reported and ``fec_valid`` has stayed low for 32 cycles over at least 16
valid input words, which rules out a burst still in the delay line. The
profile gate is not judged, since profile writes are taken in any state.

Each caught survivor was first applied by hand to a copy of the RTL and to a
copy of the sign-off's flattened mutant netlist, where the bench failed in
``test=idle`` (aligner enable), ``test=partial`` and ``test=frames`` (the
window flag), and the unmutated netlists passed every test. Run
tile-signoff-5 is ``make signoff-tile THREADS=3`` at commit 6adf23d, on the
database of tile-signoff-4 (no stage was rebuilt)::

    PASS  mutants      2 of 2 items passed, 2391 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 25 (all): rtl/tile/bdd_hit_resolver.sv:159: u_detector.u_hit_resolver.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detector.u_hit_resolver.s7_valid
    SIGNOFF PASS bdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mutants
     - tile-signoff-4
     - tile-signoff-5
   * - all, caught
     - 27 of 30 (one by time-out)
     - 29 of 30
   * - control, caught
     - 19 of 20
     - 20 of 20
   * - lines, branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%

Mutant 7 (``window_word`` held at 1), which had only run past the bench's time
limit, now fails at cycle 94 in every test. The one survivor, the lost reset of
the hit resolver's stage 7 valid, differs only in the first cycle of a reset:
the second edge clears it from stage 6, which is itself in reset by then, and
in that cycle only reset registers read it. A tile reset of the interface's
minimum length (50 ns) holds every gate open for about 53 edges, so no
legal reset shows it, and no check can name the register in the flattened
mutant bench. The same reasoning was not proved formally.

Rebuild from a clean checkout (run clean-tile)
==============================================

A clean clone at commit 9b05abf, with an empty build folder, ran ``make -f
flow/Makefile tile-gds THREADS=12 TILE_CPUS=3-14`` from synthesis to GDS in
24 minutes, beside other jobs. Its synthesized netlist, placed DEF, final
DEF, final netlist and SPEF are the same as those of the kept build (run
tile-route-2, also at 12 threads), but for the SPEF's date line. The GDS
differs only in the dates of its library and of its 87 structures (696
bytes). The tile's views and sign-off were not run on this build, and the
top was not rebuilt from a clean checkout.

Sign-off with the die-area goal (run tile-signoff-6)
====================================================

The specification's limits now carry a goal on the die area (at most 8,500
um2). The tile's whole sign-off ran again on the same database, at commit
5bbefa0, with two threads on cores of their own beside the top's build, and
took 70 minutes::

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures equal tile-signoff-5's: die 8,462.8 um2, setup +14.2 ps, hold
+3.6 ps at FF, mutants 29 of 30 with the same survivor, and coverage 99.6% of
lines and 99.5% of branches. The run also reports that the design's own bench
alone catches 86.7% of the mutants, the figure that a release run judges.
