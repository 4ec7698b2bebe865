===========================================================
Timing models, pin limits and one detailed route of the top
===========================================================

The top was signed off on the tiles' timing models, which the flow's own
flat timing read up to 40 ps worse on paths into a tile. The ECO covered that
with a 45 ps swap target, covered the models' missing pin limits with a slew
limit on the whole design, and routed every net of the top a second time.
This record covers the causes and the fixes, and the rebuild of the top on
them (run top-rebuild-4).

Models without derates (run model-probe)
========================================

A model of the routed tile written with the SDC's 5% derates and one written
after ``unset_timing_derate`` were the same file: ``write_timing_model``
leaves the derates out (``runs/scripts/model_probe/models.tcl``, tile-route-2's
database, commit 0837448). The user's timing engine derates a model's delay
arcs like any cell's, but never its setup and hold checks. The tile's own
flat timing with and without derates (``runs/scripts/model_probe/slacks.tcl``)
showed what that leaves out, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - SS, derated
     - SS, plain
     - FF, derated
     - FF, plain
   * - ``scan_in[0]`` setup (rise)
     - 345.0
     - 381.5
     - 443.7
     - 464.9
   * - ``scan_in[0]`` hold (rise)
     - 59.9
     - 96.1
     - 16.7
     - 37.8
   * - ``eq_valid`` setup (rise)
     - 329.0
     - 365.8
     - 433.3
     - 454.8
   * - ``fec_valid`` setup
     - 323.3
     - 330.9
     - 403.5
     - 407.3

The fast view's clock-to-output arc of ``fec_valid`` read 245.4 ps at 4 fF,
against 232.2 ps on the shortest flat path and 234.1 ps on the longest, so the
fast view also carried more than the longest path, which hides hold at the
top.

The views' first fix (commit 5bbefa0) added the derates' change of each pin's
worst slack to its check arc. The model check (``make model-check``, below)
then read the tile's inputs 7 to 15 ps pessimistic and its outputs 6.5 to 7.9
ps optimistic at SS, on top-eco-10's database. Two causes were found:

* The SDC's input delays count from a register's clock pin, whose arrival the
  derates move too, so the change also counted the reference's derate (about
  14 ps at SS).
* The models were written with an ideal clock edge and ideal input edges. In
  the top the tiles' clock pins see 38.2 to 38.9 ps of slew at SS (20.3 to
  20.9 at FF), and their inputs 12 to 216 ps.

Without the reference (plain input delays) and with the clock slew set, the
inputs read 7.4 to 17.1 ps optimistic, because the input slew still counted
nothing. The views now write each check arc as a table over the input's slew
(5, 40, 80, 160 and 320 ps), taken from the block's derated timing with zero
input delay and uncertainty: a setup check is the period less the pin's worst
setup slack and a hold check the negated worst hold slack. The clock ports get
39, 27 and 21 ps at SS, TT and FF, and the clock-to-output tables are set to
flat timing at 1.44 fF: the longest path at SS (the engine's own tables agreed
to 0.0 ps) and the shortest at TT and FF (8.1 to 21.1 ps lower). Model check
on top-eco-10's database with each version of the tile views, func, in ps
(model less flat, worst over the group):

.. list-table::
   :header-rows: 1

   * - Group, check
     - Engine's model
     - Slack change folded in
     - No reference, clock slew
     - Slew tables (commit 9903133)
   * - eq, setup SS
     - +21.7
     - -14.7
     - +7.4
     - +3.2
   * - fec, setup SS
     - +6.5
     - +6.5
     - -1.7
     - -1.7
   * - control in, setup SS
     - +30.8
     - -7.9
     - +16.0
     - +3.6
   * - control out, setup SS
     - +7.9
     - +7.9
     - -0.4
     - -0.4
   * - scan, setup SS
     - +31.0
     - -6.7
     - +17.1
     - +3.6
   * - eq, hold FF
     - +12.1
     - -8.8
     - -3.4
     - -1.5
   * - control in, hold FF
     - +6.7
     - -14.7
     - -10.7
     - -1.8
   * - control out, hold FF
     - +9.8
     - -0.4
     - +2.1
     - +2.1

The last version passes (every group within 5 ps or pessimistic). The old
model also had no arc on ``scan_en`` and missed its flat hold paths in shift
by 4.8 ns of slack; the views are now written with the scan ports free.

The top's own models were checked the same way, written by the current
views script from top-eco-10's database (run model-check-top, func, in ps):

.. list-table::
   :header-rows: 1

   * - Group, check
     - Clock ports at the tiles' 39 and 21 ps
     - At the constraints' BUFx2 slew (commit f4da737)
   * - equalizer, setup SS
     - +7.9
     - +5.4
   * - equalizer, hold FF
     - +8.9
     - -1.2
   * - FEC, hold FF
     - +15.1
     - +3.1
   * - MAC, setup SS
     - -0.4
     - +2.4
   * - scan, setup SS
     - +4.9
     - +2.3

Every other group is within 3 ps. The equalizer inputs still read 5.4 ps
better than flat timing (the limit is 5), about 3 ps of it from the tiles'
own models (+3.2 on the same paths) and the rest from the top, which was not
traced. A finer slew index at the top's inputs (15, 30 and 60 ps) changed it
by 0.1 ps, and the input pins' capacitance already includes the wire to the
first cell. The reset input ``presetn`` gets its setup checks against the APB
clock's period (10 ns), while its paths are bound by the clk-period
``set_max_delay -ignore_clock_latency``, so the model reads it 8.3 ns short:
a pessimistic check that passes, and one that an integrator would have to
waive. Both stay open.

Pin limits
==========

Each input pin of both levels' views now carries ``max_transition : 320``
(the cells' ``default_max_transition`` at every corner), and each output pin
the load at which its own transition tables reach 320 ps, at most their last
index: 54.7 fF at SS, 84.8 fF at TT and 92.2 fF (the index's end) at FF for
the tile. The tied ``hit_data[41]`` has no arc and gets the least of the
others. Sign-off of the top and its repairs read these limits at every tile
pin. The ECO's and the global route's ``set_max_transition`` on the whole
design stays as a second guard, and the own flat check counts every pin
against the library's limits.

DRT-1231 (run drt-access)
=========================

The incremental ECO routes of top-eco-7 and top-eco-8 stopped in their third
pass on pins without an access point. A scan of top-rebuild-2's routed
database (``runs/scripts/drt_access/hazards.py``) found 8,688 wire ends cut
by the router's workers, 185 of them on a gcell line that crosses a pin of
their own net, and exactly three standard-cell pins where the cut lies on the
pin's M2 shape beyond its last access point. They are the pins that the ECOs
named:

.. list-table::
   :header-rows: 1

   * - Pin (SDFHx1_ASAP7_75t_L)
     - M2 shape, x (um)
     - Access points, x
     - Cut at (gcell line)
   * - ``u_stats.g_port[7].count[115]/SI``
     - 48.905 to 49.028
     - 48.933, 48.969, 49.005
     - 49.020 (86)
   * - ``u_apb_slave.apb_rdata[28]/SI``
     - 56.897 to 57.020
     - 56.925, 56.961, 56.997
     - 57.000 (100)
   * - ``u_stats.g_port[5].count[155]/SE``
     - 55.993 to 57.011
     - up to 56.997
     - 57.000 (100)

A worker's box includes its edges, so the worker that starts on that line
takes the kept wire's cut end, and with it the pin, but finds none of the
pin's access points inside its box. The routing stage's third pass (offset
-5, boundaries on lines 2 + 7k, 86 and 100 among them) made these cuts; the
full route ended after its seventh pass, and an incremental route keeps the
wires and starts its third pass on the same lines. On a cut-down copy of the
routed top (2,974 instances, ``cut.py``, 2 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - wires kept, grid as routed
     - DRT-1231 on ``count[155]/SE`` in the third pass
   * - grid moved by two gcells
     - DRT-1231 on both SI pins in the first pass
   * - the same, every access point dropped first
     - the same failure
   * - the same, the three nets' wires destroyed
     - first pass ends without DRT-1231

The moved cells, dropped access points and rails that the ECO's settings
suspected play no part. The ECO now destroys the wires of every net that has
such a cut (``boundary_cut_nets`` in ``flow/top/eco.tcl``) whenever it routes
at all, and keeps its fallback. An incremental ECO route on the full top with
this change has not been run; each of its passes still works over the whole
die (32 to 35 minutes at 12 threads in top-eco-7 and top-eco-8).

Repairs ahead of the only detailed route
========================================

The global-route stage (``flow/top/global_route.tcl``) now makes the repairs
that the ECO made: a buffer at each tile output without an arc, whose net is
cut into 100 um pieces, slew and capacitance with the scan ports free against
the views' pin limits (30% margin), setup (10 ps) and hold (13 ps, for 5 ps
after the route, since top-rebuild-2 lost 7.3 ps between global and detailed
route). The ECO then repairs only where the routed extraction misses the
limit less 10% or the 5 ps hold aim, and routes nothing when nothing changed.

Run top-rebuild-3 (on the first views, commit 1ade119) found two faults:

* ``insert_buffer`` crashed in the detailed placer's legalisation
  (``dpl::Opendp::pointOffMacro``, SIGFPE) once the global route had run in
  the session. The tile output buffers are now inserted on placement
  estimates ahead of the global route, and after it the hold repair inserts
  no buffers of its own.
* With the scan ports free, the hold repair does not protect setup::

      final |       0 |    1223 |        2 |      0 |     4 |    +0.0% |   -7.141 | ...   (setup repair)
      final |       0 |     375 |            0 |    +0.0% |  11.413 |   0.000 | ...   (hold repair)
      worst setup -41.0 ps, tns -1164.5 ps

  It put 68 ps of buffers on ``mac_rpt_ready``'s loads. Hold is now repaired
  in func first, held to setup, and then with the scan ports free only up to
  func's figure. The stage then ended at setup -7.1 ps and hold +2.1 ps: with
  a 20 ps setup margin, the setup repair had sped up ``mac_rpt_ready``'s paths
  into the report collector, whose hold window (the collector's clock arrives
  88 ps after the reference at FF) then left no room. The setup margin is now
  10 ps.

Rebuild of the top (run top-rebuild-4)
======================================

The top was built again from its floorplan on the tile's final views
(commit 9903133, ``make -f flow/top.mk top-route``, 12 threads on cores of its
own), with the tile's sign-off beside it. Its global-route stage gave::

    stage 5_1_0_global_route
    worst setup -45.3 ps, tns -869.3 ps
    worst hold -16.4 ps, tns -169.3 ps
    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0038] Inserted 49 buffers in 23 nets.
    [INFO RSZ-0046] Found 275 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    repair: hold -2.3 ps in func; the scan ports' paths are repaired to 0.0 ps
    [INFO RSZ-0032] Inserted 4 hold buffers.
    stage 5_1_grt
    worst setup -0.8 ps, tns -0.8 ps
    worst hold 1.8 ps, tns 0.0 ps

The eight tile outputs without an arc took their buffers ahead of the global
route, and no net was left over the slew margin. Setup and hold meet on the
global route's estimates, but hold stops at +1.8 ps, under the 13 ps margin:
the worst endpoints are the report collector's registers behind
``mac_rpt_ready``, whose setup at SS and hold at FF share one path and
leave no room for a hold buffer. The four buffers of the scan-free pass mend
the shift mode's paths from ``scan_mode`` to the SRAMs' ``ce_in`` (-21.4 ps
before).

The detailed route took 98 minutes at 12 threads and reached no violations
(5,734, 948, 476, 30, 6, 5, 5, 1 and 0 after its passes; peak 27.5 GB). On its
own extraction the ECO stage read::

    stage 5_3_0_routed
    worst setup -48.2 ps, tns -152.9 ps
    worst hold -7.1 ps, tns -257.3 ps
    eco: ... 0 slew and 0 capacitance violations on the routed top
    eco: nothing to route again

so it changed nothing and routed nothing (114 s). The detailed route took
48 ps of setup and 8.9 ps of hold from the global route's figures. The
threshold swaps then gave::

    eco: setup round 0, 58 cells to SLVT, worst setup -15.3 ps
    eco: setup round 1, 8 cells to SLVT, worst setup -0.9 ps
    eco: hold round 0, 184 paths under 5.0 ps, 183 cells slower, worst hold -5.2 ps, worst setup -0.9 ps
    eco: worst setup -0.9 ps, worst hold -5.2 ps (scan ports free), 0 slew violations

The worst hold path runs from ``eq6_sym[81]`` through the input buffer and
four hold buffers, all in RVT already, to tile 6's pin, whose check now asks
126.1 ps at FF after the tile's clock pin (the old model asked about 12 ps
less). The worst setup path runs from ``scan_lockup_core_3`` to tile 0's
``scan_in[3]`` in func. No threshold swap mends either, and a hold buffer
needs a route. The global route's hold repair had inserted only two buffers
before it stopped (RSZ-0064) with 275 endpoints under its 13 ps margin, the
equalizer paths among them, although those paths had 65 ps of setup slack
in flat timing of top-eco-10; why it stopped there was not traced. Stage times (``build/stage_times.txt``, 12
threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - floorplan, scan flops, power grid
     - 138
   * - global placement, scan stitching, placement
     - 326
   * - band tree, trunk and tree repair
     - 715
   * - global route and repairs
     - 822
   * - detailed route
     - 5,865
   * - ECO (nothing changed)
     - 114
   * - threshold swaps
     - 173
   * - finish and GDS
     - 50

The top went from its floorplan to GDS in 137 minutes. Its synthesis was
kept (the RTL has not changed; 24 s in a clean clone), the tile's flow to GDS
took 24 minutes in run clean-tile and its views 5 minutes a corner, and the
tile's sign-off ran beside the top's build.

Sign-off of the rebuilt top (run top-signoff-9)
===============================================

The whole sign-off of top-rebuild-4 (10 threads, 44 minutes, beside the own
checks) passes every check but slack, with the die-area goal met (96,207
um2), electrical clean against the views' new pin limits, IR drop 1.07% on
VDD and 1.26% on VSS, and DRC on the default 206 of 1,027 windows::

    fail setup/func/SS: -0.000947 ns (at least 0), scan_lockup_core_3/Q to u_tile0/scan_in[3]; 1 of 9103 endpoints miss
    fail hold/func/FF: -0.007833 ns (at least 0), eq6_sym[81] to u_tile6/eq_sym[81]; 84 of 9099 endpoints miss, by 0.3104 ns in all
    fail hold/shift/FF: -0.007833 ns (at least 0), eq6_sym[81] to u_tile6/eq_sym[81]; 85 of 12689 endpoints miss, by 0.3107 ns in all
    SIGNOFF FAIL bdd_top (not signed off): 29 passed; failed: slack

The own checks on the same database (run gl-rebuild-4) give a different
picture of the hold misses. Flat timing reads hold +3.6 ps at FF and setup
-4.5 ps (the same scan lock-up path), and the model check, which gives every
session flat timing's reference, reads the tiles' equalizer inputs at +18.8 ps
on the models against +20.1 ps flat. The misses therefore come from the port
budget's reference rather than from the models' checks: the constraints
count the budget from the mean clock arrival at the registers, and with the
tiles read as models that mean takes each tile's clock pin as a register,
ahead of the registers inside the tile, so the equalizer inputs' hold budget
starts earlier than in flat timing. The model check on this database:

.. list-table::
   :header-rows: 1

   * - Group, check (func)
     - Tile models less flat (ps)
     - Top's models less flat (ps)
   * - equalizer / eq, setup SS
     - +3.4
     - +5.6 (FAIL)
   * - control in / MAC, setup SS
     - +3.5
     - +2.6
   * - scan, setup SS
     - +3.5
     - +2.1
   * - FEC, hold FF
     - +2.1
     - +3.1
   * - equalizer / eq, hold FF
     - -1.4
     - -0.9

The gate-level checks and the planted faults were not run on this database.

Why the global route's repair missed those paths (run grt-probe)
================================================================

The equalizer paths did not miss hold at the global route, so nothing
repaired them there. On top-rebuild-4's global route the worst of them read
+60.8 ps at FF, and once routed -5.2 ps (``runs/scripts/grt_clock/``). The
data side agrees within 1 ps in the three views. The clock side does not: the
tiles' clock pins arrive 47 to 59 ps earlier on global-route estimates than
once routed. Tile 6's clock pin at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``u_tile6/clk``
     - Budget reference
     - ``eq6_sym[81]`` hold
   * - placement estimate
     - 306.6
     - 395.9
     - +12.8
   * - global-route estimate
     - 259.4
     - 395.3
     - +60.8
   * - flow's extraction, routed
     - 318.0
     - 386.0
     - -5.2
   * - sign-off's extraction
     - 318.0
     - 386.0
     - -7.8

The trunk runs 84 um on M7 between its buffers. Each of its stages reads 25.9
to 36.5 ps on the global route's estimate and 25.9 to 50.2 ps routed. For
``clk_trunk_5_clk`` the estimate takes 16.3 fF and the platform's 12.5 ohm/um
for M7, and the extraction reads 26.0 fF and 1,589 ohm. A fit over the 5,429
routed nets of 20 um or more (``runs/scripts/rc_calibration/fit.py``) gives
the layers' resistance and capacitance as extracted, with the vias folded into
each layer's resistance:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - R, platform (ohm/um)
     - R, fitted
     - C, platform (fF/um)
     - C, fitted
   * - M4
     - 19,189
     - 20.3
     - 31.5
     - 0.189
     - 0.178
   * - M5
     - 36,059
     - 19.3
     - 21.0
     - 0.172
     - 0.171
   * - M6
     - 35,514
     - 11.9
     - 23.0
     - 0.176
     - 0.202
   * - M7
     - 219,918
     - 12.5
     - 14.1
     - 0.147
     - 0.168

The global-route stage, run again from top-rebuild-4's tree with the fitted
values (run grt-calibrated, ``runs/scripts/rc_calibration/rc.tcl``, 3 threads,
not routed), read setup -48.1 ps ahead of its repairs, where the routed top
read -48.2 ps, and hold -25.1 ps with 759.7 ps in all (-16.4 and 169.3 on the
platform's values). Its hold repair then put in 574 buffers and reached +5.6
ps. Its setup repair stopped at -36.1 ps on the lock-up latch into tile 0's
``scan_in[3]`` (below). The fitted values are not in the flow yet, because the
top was not rebuilt on them.

The lock-up latches' falling edge
=================================

The one setup miss of top-signoff-9 runs from ``scan_lockup_core_3``, a
negative latch, into tile 0's ``scan_in[3]``, half a cycle. At SS the latch
opens 870.3 ps after the falling edge, while the flop that feeds it, on the
same leaf net, is clocked 801.8 ps after the rising edge. The band tree passes
a falling edge 68.6 ps later than a rising one, 52.9 ps of it in the 28
``BUFx4f`` of its delay chain. DLLx3 read 0.6 ps worse than the DLLx2 in
place. Swapping the latch's leaf buffer (``BUFx8``) to SLVT gave the path
+10.0 ps and changed no other path's worst figure (``reclock.tcl``), so the
swap stage now takes a lock-up latch's leaf buffer as a setup candidate. The
delay chain itself is built by the tree stage and was not changed.

ECO with hold on the routed extraction (run top-eco-11)
=======================================================

Hold joined the ECO's repairs, with an 8 ps margin: 5 ps and the 2.6 ps by
which sign-off read the top's hold worse than the flow's extraction
(``flow/settings/bdd_top_eco.tcl``, commit 899a2da). On top-rebuild-4's
routed database::

    [INFO RSZ-0046] Found 254 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -7.138 | -257.256 | u_tile6/eq_sym[81]
    final |       0 |     289 |            0 |    +0.0% |   8.239 |   0.000 | u_tile6/eq_sym[52]
    repair: hold 8.2 ps in func; the scan ports' paths are repaired to 8.0 ps
    eco: 580 nets routed again (580 on changed cells, 0 long ones)
    eco: 1381 more nets of 1589 cells next to 290 changed ones lose their wires and keep their guides
    eco: 4 nets with a wire cut across their own pin lose their wires

The incremental route ended with no violations and no DRT-1231 (600, 255,
241 and 0 after its passes). Its first two passes still worked over the whole
die (35 and 33 minutes at 12 threads), so the route took 82 minutes and the
stage 87. On its own extraction the top then read hold +6.0 ps and setup
-48.4 ps, and the swaps gave::

    eco: setup round 0, 62 cells to SLVT, worst setup -15.4 ps
    eco: setup round 1, 5 cells to SLVT, worst setup -1.0 ps
    eco: setup round 2, 1 cells to SLVT, worst setup 8.1 ps
    eco: swap clkbuf_leaf_36_clk_regs BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL setup
    eco: worst setup 8.1 ps, worst hold 5.2 ps (scan ports free), 0 slew violations

Three clock buffers were swapped, the leaves of three lock-up latches.

A trial with the swaps' hold target at 7 ps and their setup floor at 25 ps
(run swap-hold-7, not kept) slowed five cells and took hold from +5.2 to +6.0
ps on the flow's extraction, but setup from +8.1 to +3.1 ps.

The top's own models (runs flat-views and gl-eco-11)
====================================================

On top-eco-11's database the model check passes every tile group (within
+3.5 ps, or pessimistic) and every group of the top's models but one, in ps:

.. list-table::
   :header-rows: 1

   * - Group, check (func)
     - Tile models less flat
     - Top's models less flat
   * - equalizer / eq, setup SS
     - +3.1
     - +5.3 (FAIL)
   * - control in / MAC, setup SS
     - +3.5
     - +2.7
   * - scan, setup SS
     - +3.5
     - +2.1
   * - FEC, hold FF
     - +2.1
     - +3.1
   * - equalizer / eq, hold FF
     - -1.4
     - -0.9

On the worst path (``eq7_sym[2]`` into tile 7) the tile's model reads 39.9
ps, the top's model 42.0 and flat timing 36.8, so 3.1 ps come from the tile's
model and 2.1 from the top's. Writing the top's models from flat timing, each
tile read as its netlist and SPEF, was tried in OpenSTA on top-rebuild-4's
database (run flat-views, 3 threads). ``write_timing_model`` took 4 minutes,
but the slack queries for the check tables (1,798 inputs, both edges, setup
and hold, five slews: about 36,000 a corner) took about 0.8 s each, and the
run was stopped after 20 minutes. The views script was left as it was.

Sign-off of the top after the ECO (runs top-signoff-10 and top-signoff-11)
==========================================================================

The whole sign-off of top-eco-11's database (9 threads) passed every check,
and failed only because the pending row for the top's slack had nothing
failing under it (top-signoff-10). With the row removed (commit e6836a0) it
gave::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  drc          3 of 3 items passed, 2801 s
    figures: ... die_area_um2=96207 ... cell_area_um2=3936.1 ... setup_slack_ns=0.008099 hold_slack_ns=0.003212 ...
    SIGNOFF PASS bdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-9
     - top-signoff-11
   * - setup, func SS (ps)
     - -0.9
     - +8.1
   * - hold, FF both modes (ps)
     - -7.8
     - +3.2
   * - hold, TT (ps)
     - 
     - +5.6
   * - IR drop, VDD and VSS
     - 1.07%, 1.26%
     - 1.07%, 1.26%
   * - flat timing, setup and hold (ps)
     - -4.5, +3.6
     - +4.6, +3.6

The thinnest hold lies on ``mac_rpt_ready``'s paths into the report
collector's ``out_data`` registers (+3.2 to +4.2 ps), with 37 ps of setup at
SS. Every own check passed on the same database (run gl-eco-11) except the
model check of the top's own models (above): flat timing, SLVT share 0.54%,
layout summary, scan shift, idle power 5.57% and partial power 28.46% of
peak, and each grant SRAM enabled in 0.382% of cycles. Each planted fault
was refused. The model check's planted fault had stopped in its own guard,
because it lowered only scalar setup values and the tile's views now carry
tables. It now lowers every entry, and the check refused the model.

Stage times of the ECO onwards (``build/stage_times.txt``, seconds):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - ECO with its incremental route (12 threads)
     - 5,220
   * - threshold swaps
     - 156
   * - finish and GDS
     - 62
   * - timing models, three corners side by side (2 threads each)
     - 298
   * - sign-off (9 threads)
     - 2,822

With the 137 minutes of top-rebuild-4 to its first GDS, the top now takes
about 3 hours 45 minutes from its floorplan to GDS, and ``make signoff``
about 5 hours 5 minutes by these stage times, with the tile to its views in
about 35 minutes. It was not run from an empty build
folder.


The delay chain's falling edge (run trunk-inverters)
====================================================

Two ways of giving both edges the same delay through the band's delay chain
were tried on top-rebuild-4's band tree (``runs/scripts/delay_chain/``):

* Pairs of ``INVx2`` in place of each ``BUFx4f``: 30 pairs balanced the band
  at SS, but the chain scaled otherwise than the trunk's buffers, so the band
  came 12 ps earlier at FF. The tree stage's hold repair then stopped at
  6,803 buffers (``RSZ-0060``, the buffer limit). Not kept.
* The chain's last buffer and the one halfway along swapped to ``INVx4``
  (``flow/top/trunk.tcl``), so that each edge runs half of the chain inverted.
  The chain stays 28 cells long, and the band is balanced again after the
  swap (743.1 ps against the tiles' 736.1 ps).

At the tree, on placement estimates, SS, in ps:

.. list-table::
   :header-rows: 1

   * - Lock-up latch
     - Fall less rise less half a period, before
     - After
     - Slack into the tile, before
     - After
   * - ``scan_lockup_core_1``
     - 61.3
     - 0.9
     - -0.8
     - +20.2
   * - ``scan_lockup_core_3``
     - 65.2
     - 4.7
     - -0.2
     - +30.6
   * - ``scan_lockup_core_4``
     - 60.4
     - 0.2
     - +10.1
     - +47.3

The tree stage then put in 5,691 hold buffers (5,195 in top-rebuild-4) and
ended at setup -68.5 ps (-67.3 ps).

The models' clock pin capacitance (run cap-probe)
=================================================

The model check's worst equalizer path (``eq7_sym[2]`` into tile 7, func,
SS, top-eco-11's database) was read in each of its three views. The data
sides agree within 0.1 ps. The capture clocks do not, in ps:

.. list-table::
   :header-rows: 1

   * - View
     - Load on the driver of the clock pin (fF)
     - That driver's delay
     - Slack
   * - flat
     - 9.81 (``clk_branch_7``)
     - 24.49
     - +36.8
   * - tile models
     - 10.88 (``clk_branch_7``)
     - 27.46
     - +39.9
   * - top's models
     - 3.86 (the check's ``BUFx2`` driver on ``clk``), against 3.08 in the
       other two
     - 13.19, against 10.75
     - +42.1

``write_timing_model`` gives each input the load of its net with the loads'
largest input capacitance. The kit's cells have a capacitance range (1.688 to
2.258 fF on ``BUFx12f`` A at SS), and an early path, such as the capture
clock of a setup check, sees the low end. The tile's ``clk`` net reads 9.269 to
10.408 fF, and its model carries 10.408, so the top's branch buffer clocked
the model 3.0 ps late, and the top's own ``clk`` 0.78 fF too high added 2.4
ps more. That is the whole of the top model's 5.3 ps. Each input of both
levels' views now carries the range (``rise_capacitance_range`` and
``fall_capacitance_range``, measured on its net in the session that writes
the view, ``flow/views.tcl`` and ``flow/liberty_limits.py``).


Rebuild on the fitted layer values (run top-rebuild-5)
======================================================

The top was built again from its band tree (commit 2f26b6d, ``make
top-build``, 12 threads), with the inverters in the delay chain and the
global route on the fitted layer values. Its global route read::

    stage 5_1_1_slew
    worst setup -50.6 ps, tns -2959.1 ps
    worst hold -21.7 ps, tns -508.9 ps
    [INFO RSZ-0046] Found 498 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -24.124 | -682.057 | u_grant_demux.held_valid$_SDFF_PN0_/D
    final |       0 |       8 |            0 |    +0.1% |  -7.099 |  -9.578 | u_report_collector.out_data[1]$_SDFFE_PN0P_/D
    stage 5_1_grt
    worst setup 0.8 ps, tns 0.0 ps
    worst hold 0.4 ps, tns 0.0 ps

Both of the last figures lie on ``mac_rpt_ready``'s paths into the report
collector. The lock-up latches no longer bound setup. The detailed route
ended with no violations in 103 minutes, and the routed extraction read setup
-28.7 ps and hold -25.0 ps. The ECO then repaired hold at 281 endpoints with
463 buffers, on the equalizer inputs of the tiles (worst ``u_tile6/eq_valid``),
so its incremental route ran again over the whole die.

The equalizer inputs' hold was never repaired at the global route, because
it read them as met. Tile 6's ``eq6_valid`` at FF, in ps
(``runs/scripts/grt_clock/grclk_tiles.tcl`` and ``routed_eq.tcl``):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Budget reference
     - ``u_tile6/clk``
     - ``clk_trunk_6/Y``
     - Hold
   * - global route, fitted layer values
     - 396.3
     - 282.7
     - 238.6
     - +34.6
   * - flow's extraction, routed
     - 377.7
     - 321.2
     - 279.8
     - -25.0

The fit brought tile 6's clock pin from 59 ps early to 38.5 ps early, but
each trunk stage still reads about 5 ps faster on the estimate than routed
(28.7 against 40.4 ps for ``clk_trunk_6`` at FF), and the band's reference
register reads 18.6 ps late. A fit over every routed net weights the
signal nets, whose RC is mostly wire, while the trunk's stages carry via
stacks from M7 to each buffer and the band's leaves run on M2 to M4. The
next step is to calibrate the clock nets on their own, for example by
derating the trunk's cells and nets at the global route by the measured
ratio, so that its hold repair sees the equalizer inputs as routed.

A trial global route with the trunk derated (run grt-trunk-derate, not
routed) took the trunk's cells and nets 1.23 times slower, the mean ratio of
its routed stage delays to their estimates (``set_timing_derate`` on those
cells and nets, on top of the 5% OCV). Tile 6's clock pin then read 336.1 ps at
FF, 14.9 ps past the routed figure, since the routed stages spread from 25.7
to 45.8 ps where the estimate gives each about 29. The repair found 979 hold
endpoints under its margin, against 498, the equalizer inputs among them::

    [INFO RSZ-0046] Found 979 endpoints with hold violations.
        final |       0 |       4 |            0 |    +0.1% | -15.522 | -120.271 | u_report_collector.out_data[4]$_SDFFE_PN0P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    ...
    stage 5_1_grt
    worst setup -2.4 ps, tns -2.4 ps
    worst hold 0.6 ps, tns 0.0 ps
    instances 26971, cell area 4013.7 um2, clock buffers 462

An earlier reading of this log took the repair's own count, 4 buffers (and 3
in its second call, with the scan ports free), for what it did, and so
concluded that the report collector's paths had ended the repair early.
The database says otherwise: it holds 6,906 ``hold*`` buffers against
5,691 after the tree, so this stage put in about 1,215 (top-rebuild-5's own
global route put in 383 where its log reads 8 and 8). The repair ran over
the whole design and ended at hold +0.6 ps. Only ``mac_rpt_ready``'s paths
into the report collector stayed under the 13 ps margin, since their setup
leaves no room for it (RSZ-0064). What kept the build's global route from
repairing the equalizer inputs was the trunk's estimate alone. The trial
over-derated the trunk, though: a single ratio of 1.23 puts some tiles'
clock pins well past their routed arrival, and a late tile clock reads hold
on the tiles' outputs too well.


ECO and sign-off of the rebuild (runs top-eco-12 and top-signoff-12)
====================================================================

The tiles' views were written again with the capacitance ranges (commit
eb4619f) before the ECO started, and are otherwise byte-identical to those
that the top's floorplan, tree and routes read. The ECO and everything after
it read the new ones::

    eco: setup -28.7 ps, hold -25.0 ps, 0 slew and 0 capacitance violations on the routed top
        0 |       0 |       0 |            0 |    +0.0% | -25.047 | -2964.712 | u_tile6/eq_valid
    final |       0 |     463 |            0 |    +0.0% |   3.012 |   0.000 | u_tile6/eq_sym[16]
    eco: 928 nets routed again (928 on changed cells, 0 long ones)
    eco: 1428 more nets of 1989 cells next to 464 changed ones lose their wires and keep their guides
    eco: setup round 2, 1 cells to SLVT, worst setup 10.7 ps
    eco: hold round 1, 12 paths under 5.0 ps, 2 cells slower, worst hold 3.4 ps, worst setup 3.9 ps

The incremental route ended with no violations and no DRT-1231, and the
stage took 82 minutes, as in top-eco-11. Sign-off of the result::

    PASS  slack        36 of 36 items passed, 188 s
    PASS  ir           2 of 2 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 2705 s
    figures: ... die_area_um2=96207 ... cell_area_um2=3997.1 ... setup_slack_ns=0.00504 hold_slack_ns=0.003414 ...
    SIGNOFF PASS bdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-11
     - top-signoff-12
   * - setup, func SS (ps)
     - +8.1
     - +5.0 (``mac_rpt_ready`` into the report collector)
   * - hold, FF (ps)
     - +3.2
     - +3.4 (a scan path inside the report collector)
   * - hold, TT (ps)
     - +5.6
     - +4.4
   * - IR drop, VDD and VSS
     - 1.07%, 1.26%
     - 1.07%, 1.26%
   * - model check, worst group above flat (ps)
     - +5.3 (top's models, equalizer setup, FAIL)
     - +2.0 (tile models, control in setup)
   * - flat timing, setup and hold (ps)
     - +4.6, +3.6
     - +5.7, -1.4 (hold at SS, FAIL)

The model check passes every group of both levels' models, within 2.0 ps of
flat timing or pessimistic: the top's models now read the equalizer inputs'
setup 1.0 ps above flat timing (5.3 ps before), and the tiles' models 1.6 ps
(3.1 ps before).

Flat timing fails hold at SS by 1.4 ps on one path, from ``u_tile1``'s
``hit_data[15]`` register into ``g_port[1].u_return`` (0.6 ps on
``hit_data[21]``). Sign-off reads the tiles as models and passes it. The
slow models take their clock-to-output arcs from the longest path inside the
tile, where setup binds, so a tile output's shortest path at SS is read late,
and neither the ECO nor the swaps saw this miss. It stands in
``signoff/pending`` under ``flat-timing``.

Stage times of the rebuild, in seconds (``build/stage_times.txt``, 12 threads
for the build, 9 for sign-off beside the own checks):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - band tree and trunk
     - 547
   * - global route and its repairs
     - 954
   * - detailed route
     - 6,198
   * - ECO with its incremental route
     - 4,920
   * - threshold swaps, finish and GDS
     - 276
   * - timing models and constraints, one corner or mode at a time
     - 409
   * - sign-off
     - 2,728

From the band tree to its views the top took 3 hours 42 minutes, 82 minutes
of it in the ECO. With the top's floorplan and placement (about 8 minutes in
top-rebuild-4), the tile to its views (about 60 minutes by the log times of
its last build, not timed in a record) and the top's sign-off, ``make
signoff`` would take about 5 hours 35 minutes, over the five-hour goal. It was
not run from an empty build folder. Without the ECO's route it would take
about 4 hours 15 minutes.


The clocks at the global route, and hold at SS from the tiles' outputs (runs trunk-calibration, top-rebuild-6a, clock-calibration, min-view-read)
=================================================================================================================================================

Run trunk-calibration (commit d84d0b7) timed the clock paths into every
tile's ``eq_valid`` twice on top-rebuild-5's database: on its global route
with the fitted layer values, and on its routed extraction
(``runs/scripts/grt_clock/gr.tcl``, ``routed.tcl``, ``clock_paths.tcl``).
The tiles' clock pins, in ps:

.. list-table::
   :header-rows: 1

   * - Tile
     - FF, global route
     - FF, routed
     - SS, global route
     - SS, routed
   * - 0
     - 264.4
     - 257.8
     - 1,339.8
     - 1,327.9
   * - 2
     - 277.2
     - 279.7
     - 1,346.5
     - 1,344.8
   * - 4
     - 282.4
     - 296.3
     - 1,341.9
     - 1,353.5
   * - 6
     - 282.7
     - 321.2
     - 1,329.9
     - 1,367.3
   * - 7
     - 282.9
     - 319.1
     - 1,321.8
     - 1,357.4

The error grows along the trunk, and not evenly: stage by stage the routed
delay is 0.82 to 1.41 times the estimate, the same at both corners within
0.09 (``clk_trunk_2``, ``_5`` and ``_6`` 1.31 to 1.41, ``clk_trunk_1`` and
``_7`` 0.82 to 0.90). Every other clock cell and net on these paths (the
band's tree, the delay chain, the branches and their pads) reads 0.955 at FF
and 0.961 at SS routed over estimated, which is why the band's budget
reference reads 18.6 ps late at FF. A single ratio for the trunk, as in
grt-trunk-derate, cannot fit both tile 0 and tile 6.

A first calibration (commit d84d0b7) derated each trunk stage by its own
ratio and every other clock cell and net by 0.958. Run top-rebuild-6a built
the top again on it from synthesis (see below for the tile's new views): its
trunk stage put in 5,737 hold buffers, and its global route ended with hold
+11.3 ps but setup -56.5 ps, on ``mac_rpt_ready`` into the report collector's
``out_data[10]``::

    [INFO RSZ-0046] Found 724 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -23.788 | -1119.826 | u_grant_demux.held_valid$_SDFF_PN0_/D
    final |       0 |       0 |            0 |    +0.1% |   6.902 |   0.000 | u_report_collector.out_data[8]$_SDFFE_PN0P_/D
    stage 5_1_grt
    worst setup -56.5 ps, tns -782.6 ps
    worst hold 11.3 ps, tns 0.0 ps

The path held 194 ps of hold buffers at SS. Those paths' windows nearly
touch: 510 ps of the period go to the input delay, and their launch, an input
delay on the band's budget reference, gets no clock reconvergence credit for
the delay chain that it shares with the capture. Their capture clock, the
report collector's leaf buffers, read 66.8 ps at FF on the estimate
(``clkbuf_leaf_32_clk_regs``) against 49.0 ps routed in top-rebuild-5, and
the one ratio left it there, so the hold repair saw these paths about 19 ps
short of what routing gives them and pushed them past their setup. The run
was stopped at the start of its detailed route.

Run clock-calibration (commit 2ffd599) timed every one of the 612 clock
cells on both of top-rebuild-5's databases (``clock_stages.tcl``, run
from ``gr.tcl`` and ``routed.tcl``): the early and late arrival at each
cell's clock input, at its output, and at the output that drives its input.
All clock stages together read 11,061.7 ps routed for 12,333.5 ps estimated
at FF (0.897) and 20,391.6 for 22,244.6 at SS (0.917). The cells' own delays
read 0.86 to 1.09 of the estimate (the report collector's leaf buffers 0.86
to 0.88, the trunk's buffers 0.91 to 1.09), and the wires into them 0.48 to
1.93 (the trunk's 84 um stages on M7 the slowest). So the trunk's error is in
its wires, and the collector's in its leaves' loads.
``runs/scripts/grt_clock/calibrate.py`` now writes
``flow/top/clock_ratios.tcl`` from those logs: a ratio for each of the 611
cells and for each clock net whose wire delay is 2 ps or more at both
corners (63 nets), each the mean of FF and SS, and 0.907 for the rest. The
global route derates every clock cell and net by its ratio on top of the
constraints' 5% OCV, for its own repairs alone (``derate_clock_network`` in
``flow/top/repair.tcl``). Every calibrated cell is in the rebuilt top, whose
band tree and trunk keep their names. The ECO and sign-off read the routed
extraction and no such derate.

Run min-view-read (commit d84d0b7) wrote the tile's slow views again with a
``slow_min`` twin (``flow/views.tcl``): the same model, with every
clock-to-output table set to the shortest path. The slow view came out
byte-identical. The shortest paths read 17.8 to 28.2 ps earlier than the
longest. They are mostly the same paths: the kit's cells give early paths
their smaller input capacitance (``fec_valid``: 442.6 ps late and 414.4 ps
early through the same cells, the tile's clock pin 10.40 against 9.34 fF).
On top-eco-12's database, hold at SS on ``u_tile1``'s ``hit_data[15]`` into
``g_port[1].u_return``:

.. list-table::
   :header-rows: 1

   * - Tile views read at SS
     - ``u_tile1/hit_data[15]``
     - Hold slack
   * - slow view for both
     - 406.38 ps
     - +22.40 ps
   * - slow view, then ``slow_min`` with ``-min``
     - 406.38 ps
     - +22.40 ps
   * - slow view with ``-max``, ``slow_min`` with ``-min``
     - 384.16 ps
     - +0.18 ps
   * - flat timing (gl-eco-12)
     - 
     - -1.4 ps

OpenSTA keeps the first library read for a corner's early paths, so a twin
read after the slow view changes nothing. The top's stages that time hold
now read the tiles so (``read_top_corners`` in ``flow/top/corners.tcl``), as
do the top's own views, which get a ``slow_min`` twin of their own. The last
1.6 ps to flat timing is the models' agreement at that pin.
