========
Top: ECO
========

The top's ECO is a stage of its own, ``flow/top/eco.tcl`` with the figures in
``flow/settings/bdd_top_eco.tcl``. It reads the routed database of run
top-route-3 and its extracted parasitics (``5_route.spef``). It does five
things, each for a miss of run top-signoff-0 (``top_signoff.rst``).

What the misses were
====================

Configuration bus (setup -46.6 ps)
  The bus runs from the register file in the band down the column to every
  tile, through one repeater in each channel. Its wires from channel to
  channel went down the 5 um side strips on M1 and M3, not on M7 over the
  tiles. From the routed DEF, per tile pitch of about 92 um, for the net of
  ``cfg_data[8]`` between tiles 2 and 3::

      net12740 ( wire12739 A ) ( u_tile3 cfg_data[8] ) ( wire12740 Y )
        M1 42.7 um, M2 3.9 um, M3 41.5 um, M4 16.2 um, M5 0.5 um
      *D_NET ... C 0.0209 pF, R 3276 ohm

  The platform's layer table gives M1 70 ohm/um and almost no capacitance, so
  global routing's estimate missed about 40 ps on this bus. 452 nets of the
  routed top had more than 10 um of M1 wire. The flow's routing stages allow
  M1 for signals.

IR drop (VDD 3.894%)
  Along the first row above tile 2 the drop rises from 0.5 mV at the west end
  to 27.3 mV at x = 75 um and falls again to 0.8 mV at the east end, the shape
  of a rail fed only at its two ends. The row above it reads at most 1.3 mV
  and every other row of the top at most 7.6 mV. That row's VDD rail lies on
  the tile's north edge, where the grid drops no vias, and the row holds the
  configuration-bus repeaters, the trunk buffer ``clk_trunk_2``, its branch
  and the branch's pad buffers. It is the layout of the rows and the grid,
  not crowding, that gives the drop.

Hold in shift (-39.5 ps at FF)
  ``scan_mode`` reaches the SRAM chip enables through two gates, and the SRAM
  needs 50 ps of hold. The flow repairs hold in ``func``, where the SDC holds
  ``scan_mode`` at 0, so these paths were never repaired. Both modes give the
  scan ports the same hold budget (``-min 0`` at the mean clock arrival).

Six slews and the DRC marker
  ``repair_design`` finds 12 slew violations at its margin. The
  ``V0.M1.AUX.3`` marker lies on the M1 of the OR2x2 ``_19974_`` in the band.

What the stage does
===================

1. The row just above and just below each tile, over the tile's width, is
   blocked for placement and its cells are set free; 655 cells leave those
   rows.
2. ``repair_design`` and ``repair_timing -setup`` on the extracted parasitics;
   changed nets are estimated from placement (``estimate_parasitics
   -placement`` ahead of ``read_spef``).
3. ``repair_timing -hold`` with ``scan_en`` and ``scan_mode`` free of their
   case analysis, then held again.
4. Legalisation with every unchanged cell locked, and a check that no cell is
   left in a cleared row.
5. Every net on a changed cell, every net whose pins lie more than 40 um
   apart, and the nets of ``_19974_`` lose their wires and guides and are
   routed again, globally on their own (``grt::add_net_to_route``) on M2 to
   M7. Every other net then loses its wires and keeps its guides, every
   access point is dropped, and the detailed router routes the whole top
   again with the routing stage's layers.

Runs
====

Run top-eco-2 ran the stage at commit 9deb2a4 less its last step (the access
points of the tiles alone were dropped) and reported::

    eco: setup -46.57 ps, hold 2.99 ps, 6 slew and 0 capacitance violations on the routed top
    eco: 655 cells leave the rows next to the tiles' edges, 0 of them fixed clock cells
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 7 nets.
    [INFO RSZ-0094] Found 59 endpoints with setup violations.
    [INFO RSZ-0051] Resized 50 instances: 12 up, 0 up match, 0 down, 38 VT
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
        0 | ... | -38.903 | -88.374 | g_port[4].u_ring.u_sram.u_ram/ce_in
    final | ... |   5.683 |   0.000 | g_port[4].u_sequencer.grant_data[17]$_DFF_P_/SI
    eco: 3923 nets routed again (1299 on changed cells, 2621 long ones)

The setup repair's own estimate ended at +10.2 ps. Global routing of the 3,923
nets had no overflow. The detailed router still works through every net in
its first pass: 30 minutes and 7,498 violations, then 606 after the second
pass (the first full route had 8,240 and 1,132). In its third pass, 73 minutes
in, it stopped::

    [ERROR DRT-1231] Pin u_report_collector.g_hold\[7\].data\[34\]$_DFF_P_/SE does not have access point

That flop was not moved, and its pin access had been found
(``#stdCellPinNoAp = 0``). Dropping every stored access point before the
router gave the same pin access figures, so the router had already found them
afresh. Run
top-eco-3 (commit cef3ea7) therefore also takes the wires off every
other net and lets the router route them again on their old guides, with the
routing stage's layers.

Run top-eco-3 made the same repairs and opened the same 3,923 nets, then
took the wires off the other 23,348. Its detailed route reached no violations
in its seventh pass, after 85 minutes at 12 threads::

    [INFO DRT-0199]   Number of violations = 8792.
    [INFO DRT-0199]   Number of violations = 927.
    [INFO DRT-0199]   Number of violations = 692.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 447976 um.
    Total wire length on LAYER M1 = 2786 um.
    Total wire length on LAYER M7 = 180029 um.

M1 wire fell from 22,520 um (top-route-3) to 2,786 um. On its own extraction::

    stage 5_eco
    worst setup -22.5 ps, tns -86.5 ps
    worst hold 5.5 ps, tns 0.0 ps
    instances 24630, cell area 3831.6 um2, clock buffers 420
    largest clock pin slew 61.4 ps (slowest corner)
    _14704_/Y                             320.00  427.57 -107.57 (VIOLATED)
    _14642_/Y                             320.00  352.24  -32.24 (VIOLATED)
    _14703_/Y                             320.00  324.55   -4.55 (VIOLATED)

What is left
============

The configuration bus still misses, by 22.5 ps. Its repeaters that kept
their cells take 85 to 92 ps a stage as before (90 to 101 ps); the stages
that the repair swapped to SLVT take 70 to 82 ps. The global router put
the rerouted bus on M3 in the side strips in place of M1 and M3::

    net12797 ( wire12796 A ) ( u_tile2 cfg_data[0] ) ( wire12797 Y )
      M2 0.8 um, M3 83.2 um, M4 9.4 um, M5 1.1 um

so each repeater still drives about 85 um of M3 (36 ohm/um in the platform's
table) and takes 70 to 92 ps. Nothing in the stage asks the router for M5 or
M7 on these nets. The next step is to take M3 and M1 in the side strips away
from the long nets (a region adjustment in global routing, or its
resistance-aware layer assignment), so that they cross the tiles on M7.

Three slews remain after the whole top was routed again; ``repair_design``
had judged the wires of the first route.

Trial global routes (run top-grt-trial)
=======================================

``runs/scripts/trial_global_route.tcl`` takes the ECO'd database of run
top-eco-3, takes the routes off the 3,600 nets whose pins lie more than 40 um
apart, routes them again globally with one change at a time, and times the
configuration bus on global-routing estimates at SS. Each trial took about
three minutes at four threads. The estimate reads the bus about 55 ps worse
than sign-off did (-77.3 against -22.5 ps), so the trials are compared with
each other, not with sign-off. Layer use is that of the eight nets of
``cfg_data[0]`` from the register file to tile 7:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``cfg_data[0]`` to tile 7 (um)
     - Worst setup (ps)
     - TNS (ps)
   * - as run top-eco-3
     - M3 538, M7 85
     - -77.3
     - -1,313
   * - side strips' M3 at 10% of its tracks
     - M3 326, M5 221, M7 85
     - -67.5
     - -950
   * - ``-resistance_aware``
     - M3 25, M7 600
     - -43.0
     - -825
   * - ``-resistance_aware -critical_nets_percentage 10``
     - as above, the same figures
     - -43.0
     - -825
   * - ``-resistance_aware``, clk setup uncertainty 100 ps during the route
     - M3 23, M7 600
     - -26.5
     - -287
   * - the same at 250 ps
     - M3 17, M7 607
     - -11.6
     - -203
   * - the same at 400 ps
     - M3 17, M7 607
     - -11.6
     - -203

With the resistance-aware layer assignment alone, ``cfg_data[0]`` went to M7
and its six repeaters between the channels fell from 63 to 86 ps a stage to
40 to 56 ps, but the other
bits stayed on M3: the router only moved the nets that it found critical, and
on the estimate before the route only the worst bit missed. With clk's setup
uncertainty raised for the route alone, every bit of the bus counted as
critical and went to M7. At 250 ps the bus left the worst paths; what
remained were tile 7's ``eq_sym`` inputs on short M1 to M4 nets, which
sign-off passes. A strip with 10% of its M3 overflowed first and needed extra
iterations, and the bus then took M5 in the strip, not M7.

Run top-eco-4
=============

The stage now:

1. repairs slew and capacitance first on placement estimates of every net,
   at a 25% margin, since the long nets get new routes and their old wires
   should not judge their drivers. Those estimates gave the three drivers of
   top-signoff-1 (INVx1 cells in the band, each driving about 91 um to tile
   1's ``grant_data``) 0.257 to 0.277 ns against the limit of 0.32 ns, so a
   20% margin would only just have caught the third;
2. repairs setup with 20 ps of margin (10 before), since the new routes had
   cost the band's APB read paths up to 16.5 ps in top-signoff-1;
3. routes the long and changed nets globally with ``-resistance_aware`` and
   clk's setup uncertainty raised by 222 ps (to 250 ps) for that route alone,
   as in the trials, and restores it from the SDC's own line;
4. writes the globally routed database (``5_3_eco_grt.odb``) before the
   detailed route, and stops there when ``ECO_GLOBAL_ONLY`` is set.

Three tries at repairing slew on the new global routes, inside the stage,
crashed the router and were taken out (all in this run's first half hour):

* ``repair_design`` after ``global_route -start_incremental``: signal 11 in
  ``grt::GlobalRouter::getPinGridPositions`` from
  ``rsz::Resizer::makeBufferedNetGroute``, on a net that this route had not
  built (the router only knows the nets given to it by
  ``grt::add_net_to_route``);
* ``rsz::repair_net_cmd`` on those nets alone, in incremental mode: signal 11
  in ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``, when a
  resized driver's other nets were not the router's;
* the same outside incremental mode: the same crash.

On the new global routes, before any of them crashed, the estimate had found
no slew or capacitance violation at the limit; at a 20% margin it found one
net to repair.

The run at commit 989a80b (12 threads) reported::

    eco: setup -46.57 ps, hold 2.99 ps, 6 slew and 0 capacitance violations on the routed top
    [INFO RSZ-0034] Found 38 slew violations.            (placement estimates, 25% margin)
    [INFO RSZ-0038] Inserted 45 buffers in 29 nets.
    [INFO RSZ-0094] Found 122 endpoints with setup violations.   (extracted, 20 ps margin)
    [INFO RSZ-0051] Resized 108 instances: 22 up, 0 up match, 0 down, 86 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco: 4075 nets routed again (1512 on changed cells, 2561 long ones)
    [INFO GRT-0303] Global routing runtime = 00:03:47

The global route had no overflow; M7's usage rose from 20.2% (top-eco-3) to
22.7% of its resources, M3's fell from 16.6% to 13.9%. On global-routing estimates of the written database
(``5_3_eco_grt.odb``), the worst setup endpoint was ``u_tile7/cfg_data[22]``
at -8.2 ps and ``cfg_data[0]`` to tile 7 had +140.2 ps, its six channel
stages at 40 to 55 ps; no slew or capacitance limit was broken on that
estimate. These are estimates, not sign-off figures.

The detailed route reached no violations in its 55th pass, about four hours
after it started (top-eco-3: 7 passes, 85 minutes). Its violations after
each pass::

    9903 990 808 108 83 32 31 31 9 9 9 9 9 6 7 7 5 5 3 3 3 3 3 3 3 3 3 3 3 3
    2 2 2 2 2 2 3 3 2 2 2 2 3 3 3 3 1 1 1 4 4 4 1 1 0

The first pass took 37 minutes (top-eco-3: 29) and passes 5 to 7 took 11 to
16 minutes each, with a peak of 33 GB; later passes took 13 seconds to 6
minutes. From pass 18 to pass 54, one to four shorts on M6 and M7 stayed
(M7 over the tiles now carries the bus beside the grid's M7 straps). The
router writes its marker report only at its end, so where they lay is not
known. M7 wire rose from 180,029 um (top-eco-3) to 201,181 um and M3 fell
from 113,161 um to 101,596 um; M1 has 3,447 um.

On its own extraction, at both corners loaded in one session::

    stage 5_eco
    worst setup -4.2 ps, tns -4.2 ps
    worst hold -0.2 ps, tns -0.2 ps
    instances 24668, cell area 3837.6 um2, clock buffers 420
    largest clock pin slew 59.5 ps (slowest corner)
    _14641_/Y                             320.00  376.78  -56.78 (VIOLATED)
    _14703_/Y                             320.00  372.34  -52.34 (VIOLATED)

Setup moved from -22.5 ps (13 endpoints) to -4.2 ps (one endpoint). Two
slews are left, both INVx1 drivers of tile 1's ``grant_data`` in the band,
one of them (``_14703_``) a driver that the placement-estimate repair was
meant to catch; a hold miss of 0.2 ps is new.

Whole sign-off of this database (run top-signoff-2, finished by the flow and
streamed to GDS) read in ``func``
at SS setup -4.2 ps at one endpoint, ``u_apb_bridge.access_addr[1]`` to
``u_apb_bridge.response_rdata[17]`` in the APB bridge, not the configuration
bus; ``shift`` setup passes; hold passes in both modes at every corner, worst
+0.2 ps at TT and +1.2 ps at FF; the slew report lists ``_14641_/Y`` at
376.8 ps against 320 ps among its violators. The whole run ended SIGNOFF
OPEN on those two checks alone (``top_signoff.rst``).

Threshold swaps (run top-eco-5)
===============================

Run top-signoff-2 judged top-eco-4 OPEN on two checks (``top_signoff.rst``):
setup -4.2 ps at one APB bridge endpoint and two slews on tile 1's
``grant_data`` drivers. Another ECO round with buffers would have cost a full
detailed route again, so the last stage changes only threshold flavours. An
ASAP7 cell has the same outline and pins in all three flavours, so a swap
leaves every wire as it is, and only the GDS and the extraction are made
again.

``flow/top/eco_swap.tcl`` (settings in ``flow/settings/bdd_top_swap.tcl``)
reads ``5_eco.odb`` and the ECO's extraction at SS, TT and FF at once, since
top-signoff-2's thinnest hold was at TT, and then:

* on each setup path under +15 ps, moves the slowest cell that is not SLVT
  to SLVT;
* on each hold path under +5 ps, with the scan ports free, moves the cell
  with the most setup slack (at least 40 ps) to the next slower flavour;
* moves the driver of every pin over 90% of the slew limit to SLVT.

The path at -4.2 ps runs from ``u_apb_bridge.access_addr[1]`` through an
address decode fanout, two LVT buffers of which took 105 and 100 ps at SS on
26 and 44 fF. Run top-eco-5 swapped nine cells::

    eco: setup round 0, 1 cells to SLVT, worst setup 13.0 ps
    eco: setup round 1, 1 cells to SLVT, worst setup 18.1 ps
    eco: hold round 0, 12 paths under 5.0 ps, 4 cells slower, worst hold 3.0 ps, worst setup 18.1 ps
    eco: hold round 1, 10 paths under 5.0 ps, 1 cells slower, worst hold 3.4 ps, worst setup 18.1 ps
    eco: swap _14641_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL slew
    eco: swap _14703_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL slew
    eco: worst setup 18.1 ps, worst hold 3.4 ps (scan ports free), 0 slew violations

The hold paths under 5 ps all start at ``mac_rpt_ready``, whose input
buffers were SLVT; after two rounds no cell on them had 40 ps of setup slack
left to give, so the hold target was not reached. The slew at ``_14641_/Y``
went from 376.8 ps to 265.2 ps at SS on the same extraction. The stage takes
about four minutes at two threads; ``flow/finish.tcl`` now starts the top
from ``5_swap.odb``.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - top-eco-4
     - top-eco-5
   * - worst setup, SS
     - -4.2 ps
     - +18.1 ps
   * - worst hold, SS to FF, scan ports free
     - -0.2 ps
     - +3.4 ps
   * - slew violations
     - 2
     - 0

Run top-eco-6 is the same stage with a second setup target for paths that
end at a tile's pin: 45 ps on the tiles' timing models, because own flat
timing of top-eco-5 read ``grant_data[35]`` into tile 7 at -2.8 ps where the
model gave +33.9 ps. Three more buffers on the two paths under that target
went to SLVT::

    eco: setup round 0, 4 cells to SLVT, worst setup 13.0 ps
    eco: swap wire12644 BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL setup
    eco: swap wire12511 BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL setup
    eco: swap _13787_ INVx4_ASAP7_75t_R INVx4_ASAP7_75t_SL setup
    eco: 12 cells swapped

On the models, ``grant_data[35]`` into tile 7 went from +33.9 to +53.3 ps and
``cfg_data[22]`` from +33.3 to +56.2 ps; no path into a tile is left under
40 ps. The rest is as in top-eco-5.

Build state
===========

The SDC's case analysis on the tiles' ``hit_data[41]`` was added after the
top's placement, clock tree and routing had been built. Those stages were not
run again: the line holds a pin that no timing arc reaches, so it changes no
path that their repairs see. The ECO and every later stage read the new SDC.
