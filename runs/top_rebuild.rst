=============================
Rebuild with the clock gates
=============================

The clock gates for partial-load power (commit b72b14b) change both levels'
RTL, so both are built again from synthesis. The tile was built first, at 12
threads, and the top follows with the flow changes of commit 577625d.

Tile (run tile-route-2)
=======================

The tile flow ran from synthesis to its views in about 50 minutes at 12
threads, in a separate build folder, with the RTL of b72b14b and the tile
flow as it stands at 577625d (the later changes to ``flow/global_route.tcl``
and ``flow/platform.tcl`` only act where the top's settings ask for them).
Synthesis gave 27,395 cells (3,875.6 um2), seven clock gates in all. The
detailed route reached no violations in 26 minutes, and the ECO stage found
nothing to repair::

    stage 5_3_0_routed
    worst setup 14.2 ps, tns 0.0 ps
    worst hold 3.0 ps, tns 0.0 ps
    instances 30219, cell area 4482.5 um2, clock buffers 408
    eco: nothing to repair

These are the flow's own figures on its own extraction, at SS and FF loaded
together. The build was then taken into ``build/bdd_tile`` of the main
checkout, with its content stamps.

Rows beside the macros
======================

The first row beyond a macro's halo had its near rail on the halo's edge,
where the grid drops its vias. Counted on the grid of the signed-off top,
around tile 2::

    rail y (um)   net   vias
    422.010       VDD   127
    422.280       VSS     1     first row below the tile
    499.770       VDD     1     first row above the tile
    500.040       VSS   127

That row was what the ECO's row clearing emptied, after the row above tile 2
read 27.3 mV of drop in run top-signoff-0. The floorplan now cuts one more
row around every macro (``tapcell -halo_width_y`` one row over the halo).
On the floorplan and grid of the old netlist with that change, the two rails
without vias are gone and every remaining rail beside tile 2 has 127 vias.

Top (run top-rebuild-1)
=======================

With the gated tile's views, the top was built by ``make -f flow/top.mk
top-route`` at 12 threads, with the RTL of b72b14b and the flow of 577625d.
Synthesis to global route took 25 minutes. It was stopped when the detailed
route began, because the global route's timing is far from met:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, SS and FF)
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement
     - -10.0
     - -10.0
     - 
   * - clock tree
     - -21.4
     - -159.8
     - +8.6
   * - global route, before repair
     - -38.8
     - -699.3
     - -16.2
   * - global route, after repair (302 hold buffers)
     - -126.4
     - -3,531.2
     - +10.0

The global route had no overflow (17.1% of the resources used). The worst
endpoints are the report collector's ``out_data`` registers, from
``mac_rpt_ready``::

    16.3    16.3 ^ clk (in)
   ...
    39.3   690.1 ^ u_stats.g_port[2].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
   ...
     3.4   781.6 ^ u_stats.g_port[2].count[26]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   510.0  1291.6 v input external delay
    28.9  1323.2 v hold19128/Y (BUFx2_ASAP7_75t_R)
    16.9  1340.1 v hold16925/Y (BUFx3_ASAP7_75t_SL)
    34.2  1374.3 v hold19129/Y (BUFx2_ASAP7_75t_R)
    21.7  1396.0 v input10897/Y (BUFx12f_ASAP7_75t_SL)
    63.7  1459.7 v hold19130/Y (BUFx2_ASAP7_75t_R)
   ...
   0.6  1611.2 ^ u_report_collector.out_data[32]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        -96.7   slack (VIOLATED)

The MAC inputs' budget is referred to the register at the mean clock
arrival, which is now a statistics counter behind its gate, 781.6 ps late at
SS, while the report collector's registers are clocked at 670 ps on the
early side. The hold repair then put four buffers (143 ps) on the same
input, because at FF the capture registers sit late against that reference.
On placement estimates at the clock tree, the band's registers arrive at 754
to 800 ps and the 360 tile-return registers behind the eight new gates at
760 to 786 ps, so the gates themselves are balanced; what changed is where
the mean lies and which register stands for it. The fix belongs to the
clock tree of the band and to the choice of the inputs' reference, and is
open. The DR of this run was not started.

Hold repair held to setup (run top-rebuild-2)
=============================================

The hold repair after the global route ran with ``-allow_setup_violations``.
In top-rebuild-1 it found 308 endpoints under its 10 ps margin and inserted
302 buffers, among them the 143 ps on ``mac_rpt_ready``. The same stage, run
again on top-rebuild-1's clock tree with that flag left out, gave::

    [INFO RSZ-0094] Found 152 endpoints with setup violations.
    [INFO RSZ-0046] Found 308 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    stage 5_1_grt
    worst setup -2.9 ps, tns -2.9 ps
    worst hold 9.4 ps, tns 0.0 ps

with no overflow. Layer use (the share of each layer's resources)::

    M1 0.00%   M2 9.76%   M3 21.18%   M4 6.15%   M5 10.87%   M6 14.59%   M7 25.28%

M7 carries more than after top-eco-4's ECO route (22.7%), as the
resistance-aware route meant, but which nets took it was not read. The flag is now a setting (``hold_breaks_setup``), off for
the top and on for the tile as before. This database was taken into
``build/bdd_top`` as the global-route stage of the current flow, and its
detailed route was run with ``make -f flow/top.mk top-route`` at 12
threads (below).

Detailed route (run top-rebuild-2)
==================================

The detailed route of top-rebuild-2's global route (``make -f flow/top.mk
top-route``, 12 threads) took 110 minutes and reached no violations; its
passes left 8,286, 1,264, 932, 28, 4, 4 and 0, with a peak of 17.7 GB. On
its own extraction, read by the ECO stage at SS and FF::

    stage 5_3_0_routed
    worst setup -45.2 ps, tns -227.8 ps
    worst hold 2.1 ps, tns 0.0 ps
    instances 24377, cell area 3807.1 um2, clock buffers 461
    eco: ... 22 slew and 0 capacitance violations on the routed top

Setup is 42 ps worse than at the global route (-2.9 ps); the worst endpoint
is ``u_apb_bridge.response_rdata[13]``.

Incremental ECO
===============

The ECO stage routed every net again on its guides (``eco_open_all_nets``
1), which took 85 minutes to four hours at 12 threads in runs top-eco-3 and
top-eco-4. The rebuilt top's global route already puts signals on M2 to M7,
resistance-aware, so the ECO no longer routes the long nets again
(``eco_reroute_span_um`` 0), and by default now opens only the changed nets
and those of cells within 1 um of a changed cell, keeping every other wire;
should the router stop on a pin without an access point (DRT-1231), it
opens every net and routes again.

A trial of that mode on the old top's routed database (run eco-incr-trial,
3 threads, stopped in the first pass) opened 697 changed and 4,454
neighbouring nets around 307 changed cells. Its first pass stood at 0
violations at 10% and 3,458 at 20%, the same with every cell's access
points dropped and with only the tiles' dropped, and it ran at about the
speed of a full route's first pass. The second trial's first pass ended
with 22,985 violations (the full route of top-rebuild-2: 8,286). Keeping the
wires therefore does not shorten the first pass.

ECO of the rebuilt top (run top-eco-7)
======================================

The ECO stage in that mode, on top-rebuild-2's routed database at 12
threads: its repairs resized cells 93 times and inserted 10 buffers for slew and
2 for setup (+16.6 ps on its estimates of the changed nets) and 12 for hold
(the worst hold, with the scan ports free, was -29.3 ps at tile 0's SRAM's
``ce_in``). That changed 110 cells and opened 272 nets on them and 3,835
nets of 2,286 cells beside them. The first pass of the incremental detailed
route took 35 minutes and left 8,552 violations, the second 747; in the third
pass, 95 minutes after the route began, the router stopped::

    [ERROR DRT-1231] Pin u_stats.g_port\[7\].count\[115\]$_SDFF_PP0_/SI does not have access point
    [ERROR DRT-1231] Pin u_apb_slave.apb_rdata\[28\]$_SDFF_PN0_/SI does not have access point
    eco: the incremental route stopped (DRT-1231); every net is routed again

The fallback then opened all 22,935 nets; its first pass left 8,897
violations, and it was stopped in its second pass, since another full route
(about two hours) would not end in this session. On this version of the
router, keeping the wires saved nothing: the first pass works through the
whole die either way.

Threshold swaps alone (run top-swap-only)
=========================================

The swap stage (``flow/top/eco_swap.tcl``) was run on top-rebuild-2's routed
database and its own extraction, as if the ECO had changed nothing (3
threads, SS, TT and FF loaded)::

    stage 5_4_0_eco
    worst setup -45.2 ps, tns -227.8 ps
    eco: setup round 0, 79 cells to SLVT, worst setup -23.0 ps
    eco: setup round 1, 24 cells to SLVT, worst setup -10.4 ps
    eco: setup round 2, 6 cells to SLVT, worst setup 1.4 ps
    ...
    eco: setup round 9, 1 cells to SLVT, worst setup 15.2 ps
    eco: hold round 0, 15 paths under 5.0 ps, 3 cells slower, worst hold -21.2 ps, worst setup 15.2 ps
    eco: 136 cells swapped
    eco: worst setup 15.2 ps, worst hold -21.2 ps (scan ports free), 6 slew violations

121 cells went to SLVT for setup, 13 drivers for slew, and 3 cells to a
slower flavour for hold. The hold figure is taken with the scan ports free,
the flow's union of both modes; with ``func``'s case analysis the worst hold
stays +2.1 ps. Sign-off judges each mode on its own. The ECO stage is now
set to repair nothing on the top (``eco_repair`` 0 in
``flow/settings/bdd_top_eco.tcl``), so that the flow goes from the route
through the swaps to the finish without another detailed route; this
database was taken into ``build/bdd_top`` as the swap stage's output, with
its content stamps.

The same stage run by the flow (``flow/top/eco.tcl`` with nothing to repair,
then ``flow/top/eco_swap.tcl``, in a scratch folder) swapped the same 136
cells in the same rounds. Before that, the setting that names cells whose
nets are routed again still held ``_19974_``, a cell of the old netlist; in
the rebuilt netlist that name is another cell, so the list is now empty.

Sign-off of the rebuilt top (run top-signoff-5)
===============================================

``flow/finish.tcl`` and the GDS stream then ran by ``make -f flow/top.mk
top-gds``, and the whole sign-off by ``signoff run signoff/bdd_top.toml -j 9
--record``. Timing per mode and corner (sign-off's own figures, in ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +15.2
     - +134.0
     - +189.5
     - +8.4
     - +3.9
     - +2.1
   * - shift
     - +4,563.5
     - +4,711.6
     - +4,789.5
     - +8.4
     - -0.5
     - -23.1

Two checks fail::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 6 pins over; worst g_port[6].u_return.hit_data[41]$_DFF_P_/D 2.465 ns (at most 0.32), ...
    FAIL  slack        34 of 36 items passed
        fail hold/shift/TT: -0.000523 ns (at least 0), scan_mode to g_port[0].u_ring.u_sram.u_ram/ce_in; 1 of 12681 endpoints miss
        fail hold/shift/FF: -0.023083 ns (at least 0), scan_mode to g_port[0].u_ring.u_sram.u_ram/ce_in; 4 of 12681 endpoints miss, by 0.05804 ns in all

The six slews are the tile-return registers of the tiles' ``hit_data[41]``,
which each tile ties low: 2.47 ns at port 6, 2.14 at port 7, 1.52 at port 5
and 0.50 to 0.63 ns at ports 2 to 4. The tile's timing view has no arc on
that pin, and no stage before the ECO buffers those nets; in the signed-off
top the ECO's ``repair_design`` did. The hold misses are the shift mode's
paths from ``scan_mode`` into the grant SRAMs' chip enables, which the ECO's
hold repair (run with the scan ports free) mended in top-eco-4. Neither can
be mended by a threshold swap, so the ECO stage is now set to repair slew
and hold (``eco_repair {slew hold}``) and to leave setup to the swaps; that
run is the next step. The route has no other finding: IR, LVS, grid,
routing, power, macros, crossings, bench, gate-level simulation and the
other checks pass, IR at 1.07% (VDD) and 1.26% (VSS, 8.83 mV) against 1.8%,
and the DRC deck is clean on the 206 of 1,027 windows that it ran (43
minutes of the 47-minute run)::

    SIGNOFF FAIL bdd_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, record

The own checks on the same database (``make -k checks``): ``slvt-share``
passes (0.51% of all instances; the top's own cells 3.46%, the tile 0.21%),
``layout-summary`` passes, and ``flat-timing`` fails::

    flat_timing FAIL: func slow setup -1.6 ps, TNS -1.6 ps; shift fast hold -12.7 ps, TNS -21.8 ps
      setup all          -1.6  scan_lockup_core_1/Q -> u_tile0/u_grant_queue.data_pin[4]$_DFF_P_/SI
      hold  all         -12.7  scan_mode -> g_port[0].u_ring.u_sram.u_ram/ce_in

The setup path runs from a band lock-up latch into tile 0's first scan
input, where sign-off on the tile's timing model reads at least +15.2 ps;
the hold miss is sign-off's own.

ECO with slew and hold repair, to its global route (run eco-slewhold-grt)
=========================================================================

The ECO stage as now set (``eco_repair {slew hold}``, hold repair held to
setup as after the global route) was run on top-rebuild-2's routed database
in a scratch folder with ``ECO_GLOBAL_ONLY`` (8 threads), which stops it
after the global route of the changed nets::

    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0039] Resized 7 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco: 0 hold endpoints took a buffer of their own
    eco: 53 nets routed again (53 on changed cells, 0 long ones)

That is 30 changed cells against top-eco-7's 110, with no hold endpoint left
for the stage's own buffers. Its detailed route, the swaps and sign-off
after it have not run.

Power of the rebuilt top (run gl-rebuild)
=========================================

The own gate-level checks (``make gatelevel``) on the same final database,
with the rebuilt tile of run tile-route-2 in all eight places, both levels'
parasitics, and the top's own gate on the tile-return data::

    peak: standard cells 157.20 mW (sequential 61.52, combinational 65.76, clock 29.92)
    idle: standard cells 8.73 mW (sequential 2.52, combinational 0.22, clock 5.99)
    partial: standard cells 44.69 mW (sequential 19.27, combinational 12.22, clock 13.21)
    idle_power_share 5.55% of peak (limit 15.0%)
    partial_power_share 28.43% of peak (limit 30.0%)
    power_shares PASS
    sram_enable_rate PASS (0.382% for each SRAM)
    scan_shift_tile PASS, scan_shift_top PASS

The top's own gate took the partial share from 28.83% (gated tiles in the
old top) to 28.43%, and idle from 6.04% to 5.55%. The ECO still to run adds
buffers on the slew nets and hold paths (in top-eco-7 those repairs were 10
and 12 buffers) and changes no register; these figures are to be measured
again on its database.

Power with the gated tiles (run gl-gated-tiles)
===============================================

The gate-level power check was run on the signed-off top's netlist and
parasitics (run top-signoff-4, without the top's own new gate) with the
gated tile of run tile-route-2 in all eight places; the tile's ports are
unchanged, and the bench passed in all three workloads::

    peak: standard cells 158.19 mW (sequential 62.01, combinational 65.91, clock 30.26)
    idle: standard cells 9.55 mW (sequential 3.01, combinational 0.21, clock 6.33)
    partial: standard cells 45.60 mW (sequential 19.75, combinational 12.30, clock 13.55)
    idle_power_share 6.04% of peak (limit 15.0%)
    partial_power_share 28.83% of peak (limit 30.0%)
    power_shares PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4 as signed off
     - with the gated tiles
   * - peak
     - 160.06 mW
     - 158.19 mW
   * - idle
     - 13.11 mW (8.19%)
     - 9.55 mW (6.04%)
   * - partial
     - 48.67 mW (30.41%)
     - 45.60 mW (28.83%)

The split's estimate for the tile's three gates was 27.7%; the measurement
gives 28.83%. The clock group rose by 0.8 mW at partial load and 1.8 mW at
peak, and the top is unchanged, so the rebuilt tile's clock tree draws more
than the old one; the split did not count that. The top's own gate on the
tile-return registers is not in this figure. It is a mixed build, so it is
not the sign-off figure: that needs the rebuilt top.

Lock-up latches in the swap stage (run swap-dll-trial)
======================================================

The own flat timing check failed func setup at SS by 1.6 ps on
``scan_lockup_core_1/Q -> u_tile0/u_grant_queue.data_pin[4]$_DFF_P_/SI``
(run top-signoff-5's database). Read in full with the tile's netlist, the
path starts at the band's lock-up latch on the falling edge (470.6 ps), whose
clock-to-output is 75.8 ps into 6.1 fF, and runs through the tile's five hold
buffers on its scan input (about 200 ps) to the first scan flop::

    1290.2 v scan_lockup_core_1/CLK (DLLx1_ASAP7_75t_L)
    1366.0 v scan_lockup_core_1/Q (DLLx1_ASAP7_75t_L)
    1570.0 v u_tile0/u_grant_queue.data_pin[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                              -1.6   slack (VIOLATED)

On the tile's timing model the same path reads +38.0 ps at
``u_tile0/scan_in[1]``, under the swap stage's 45 ps target for paths into
a tile, yet the stage swapped nothing on it, for two reasons:

* its one search took the 500 worst paths under 45 ps, and those were all the
  band's (under 45 ps but over their own 15 ps target), so the paths into
  the tiles' scan inputs (34.1 to 47.7 ps) never came up;
* a latch's path starts at its output, and the stage skipped the first point
  of every path (a flop's clock pin), so the latch was never a candidate.

``flow/top/eco_swap.tcl`` now searches the tiles' inputs on their own under
their target, counts a lock-up latch with its delay from the opening edge at
its clock pin, and reads each search's paths out before any further timing
query (a query in between freed them, and the first trial of the change
crashed in ``sta::Properties::getProperty``). Run on top-rebuild-2's routed
database in a scratch folder (3 threads), it swapped the same 136 cells
and ``scan_lockup_core_1`` to ``DLLx1_ASAP7_75t_SL``, with setup +15.2 ps on
the models as before. Flat timing at SS in ``func`` on that netlist::

    u_tile0/u_grant_queue.data_pin[34]$_DFF_P_/SI    3.1 (MET)
    u_tile0/u_profile_regs.guard[19]$_SDFFE_PN0P_/SI 9.3 (MET)
    u_tile0/u_grant_queue.data_pin[4]$_DFF_P_/SI    14.5 (MET)

The same path reads 40 ps apart on the model and flat. The model folds the
tile's 292 ps of internal clock insertion and its five input buffers into one
setup figure (+114.2 ps at ``scan_in[1]``); a 5% derate on that clock path and
on the 200 ps of buffers would come to about 39 ps. That is an estimate, not
a trace of the model's arcs.

ECO with slew and hold repair (run top-eco-8)
=============================================

``make -f flow/top.mk top-eco`` (12 threads) on top-rebuild-2's routed
database, with ``eco_repair {slew hold}``. The repairs were those of the
global-route trial (eco-slewhold-grt)::

    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0039] Resized 7 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco: 1286 more nets of 689 cells next to 30 changed ones lose their wires and keep their guides

The incremental detailed route's first pass took 32 minutes and left 3,084
violations (top-eco-7, with 110 changed cells: 8,552); its second pass took
32 minutes too and left 383. In the third it stopped on one pin::

    [ERROR DRT-1231] Pin u_stats.g_port\[5\].count\[155\]$_SDFF_PP0_/SE does not have access point

The stage now reads the pins that the router names from its own log, opens
the nets of those pins' cells, and runs the incremental route again once
before the full-route fallback (``eco_access_retries``). Here that opened 5
nets; the second attempt's first pass left 3,427 violations, and in its
second pass it stopped on two other pins, the same two as top-eco-7::

    [ERROR DRT-1231] Pin u_stats.g_port\[7\].count\[115\]$_SDFF_PP0_/SI does not have access point
    [ERROR DRT-1231] Pin u_apb_slave.apb_rdata\[28\]$_SDFF_PN0_/SI does not have access point

So the fallback opened all 25,697 nets and routed the top again on its guides
(first pass 8,945 violations, second 1,997).
The full route took 74 minutes: 8,945 violations after its first pass
(25 minutes), 1,997, 1,438 and 664 after the next three, and 642 from the
fifth pass to the 64th, which ended with nothing left to try (passes of no
time). Of the 642, 465 touch a clock net, and all lie in the north band
(y from 592 to 788 um); most are M2 spacing against the rails or other nets::

    violation type: Metal Spacing
        srcs: net:g_port\[4\].u_sequencer.data_clk net:VDD
        bbox = (25.6540, 696.3390) - (25.6910, 696.3660) on Layer M2

The routing stage's own full route of the same netlist (top-rebuild-2) ended
with none. The fallback differs from it in two ways: it routes on the old
guides, and it drops the access points of every master (106), where the
routing stage drops only the tiles'. Which of the two leaves the band's
clock nets unroutable was not found.

After the route, on the ECO's own extraction: setup -42.2 ps, hold +5.0 ps.
The swaps (141 cells, ``scan_lockup_core_1`` among them) took setup to
+9.6 ps on the models, under their 15 ps target, with hold +5.0 ps with the
scan ports free, and left seven slews::

    eco: worst setup 9.6 ps, worst hold 5.0 ps (scan ports free), 7 slew violations

The ECO's slew repair mended 15 of the 22 slews of the routed top, but not
those at ``hit_data[41]``: each of those nets runs from a tile pin that has
no arc in the tile's timing view, so its slew is the wire's alone, and it
grows with the distance from the tile to its tile-return register in the
band (0.50 ns at port 2 to 2.46 ns at port 6). The top signed off before the
clock gates (top-signoff-4) passed the slew check; its ECO also ran a slew
repair on placement estimates of every net, which the stage runs only with
the long-net reroute (``eco_reroute_span_um`` above 0), off for the rebuilt
top. That this repair is what mended them there is likely but was not
checked.

Sign-off of the ECO'd top (run top-signoff-6)
=============================================

``signoff run signoff/bdd_top.toml -j 9 --record`` on top-eco-8's GDS and
database, 49 minutes (DRC 2,936 s of it)::

    SIGNOFF FAIL bdd_top (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, record
    OPEN  electrical   7 of 13 items passed, 128 s
            fail slew/func/SS: 7 pins over; worst g_port[6].u_return.hit_data[41]$_DFF_P_/D 2.465 ns (at most 0.32), g_port[7].u_return.hit_data[41]$_DFF_P_/D 2.139 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 131 s
            fail pending/*: nothing fails under the pending row bdd_top:slack: remove the row
    PASS  drc          3 of 3 items passed, 2936 s
            note: the deck ran on 206 of the die's 1027 windows; --seed draws others

The slack check's one failure is the stale pending row, which is now removed:
every timing item passes. Worst slack by mode and corner (the run's own
``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +9.6 ps
     - +11.3 ps
     - +7.7 ps
     - +5.0 ps
   * - shift
     - +182.7 ps (scan_out[3])
     - +11.3 ps
     - +7.7 ps
     - +5.0 ps

top-signoff-5 had shift hold -23.1 ps at FF; the ECO's 13 hold buffers
mended it. IR is as in top-signoff-5 (VDD 1.07%, VSS 1.26%); LVS, gate-level
simulation, mutants and the other checks pass.

DRC was drawn again on 206 other windows (``signoff run --only drc --seed
7``, 14 threads, 31 minutes; run top-drc-seed7)::

    PASS  drc          3 of 3 items passed, 1880 s
            note: the deck ran on 206 of the die's 1027 windows; --seed draws others

Both draws pass, while the router counted 642 violations in the band. The
window clips keep the die's outline, so which windows a draw took, and
whether they held the router's markers, was not found.

Own checks on the same database (run gl-eco-8)
==============================================

``make -k gatelevel`` and ``make -k checks`` (3 threads each)::

    idle_power_share 5.55% of peak (limit 15.0%)
    partial_power_share 28.43% of peak (limit 30.0%)
    power_shares PASS
    sram_enable_rate PASS
    scan_shift_tile PASS, scan_shift_top PASS
    flat_timing PASS
    slvt_share PASS
    layout_summary PASS

Flat timing (both netlists, each SPEF)::

    mode   corner    setup WNS        TNS  fails   hold WNS        TNS  fails
    func   slow            6.5        0.0      0       11.3        0.0      0
    func   fast          174.8        0.0      0        3.6        0.0      0
    shift  slow          167.6        0.0      0       11.3        0.0      0
    shift  fast          420.9        0.0      0        3.6        0.0      0

SLVT is 0.52% of all instances (top 860 of 24,624, 3.49%; tile 0.21%). Peak
standard-cell power is 157.21 mW (157.20 before the ECO).

The tiles' tied outputs and the ECO's route (run top-eco-9)
===========================================================

Why the ECO left the six ``hit_data[41]`` slews was read in scratch
sessions on top-rebuild-2's routed database (run slew-trials, 3 threads;
``runs/scripts/slew_trials/``, in the order of the points below):

* On placement estimates of every net the same six pins read 0.34 to
  2.31 ns. ``repair_design`` there (25% margin) mended 44 other slews and
  none of these: a net whose driver is a tile pin without an arc is passed
  over.
* With a ``BUFx4f`` inserted at each of the eight tile pins, the buffer's
  net read the same slews at the registers (up to 2.41 ns on estimates, 600
  um of wire from a pin at x = 112 um to a register in the band), and
  ``repair_design`` (20% margin) again mended the others and passed over
  these. Why its wire model saw no violation there was not traced.
* ``rsz::repair_net_cmd`` on each buffer's net with a 100 um length limit
  cut the nets into pieces (2 to 6 buffers at ports 2 to 7, none at ports
  0 and 1), and no ``hit_data[41]`` pin was left over the limit on
  estimates.

``flow/top/eco.tcl`` now does that for every output of a tile that has no
timing arc and drives a net (``eco_block_pin_buffer`` BUFx4f,
``eco_block_pin_max_length_um`` 100), before its ``repair_design``. The
same change:

* raises the ECO's slew margin from 10% to 20%: every net is routed again,
  and ``wire12932/A``, under the limit on the routed top, ended at 0.343 ns
  after top-eco-8's reroute;
* makes the full route on the old guides the stage's first detailed route
  (``eco_open_all_nets`` 1). In top-eco-8 that full route ran in the same
  session after two incremental routes that had stopped on DRT-1231, and it
  counted 642 violations a tenth into its first pass, the number that it
  ended with; the same full route as a session's first (top-eco-3) had
  ended with none. This run's full route, the session's first, ended with
  none too (below); that fits the aborted routes having left those markers,
  but does not show it;
* gives the swap stage 25 rounds in place of 10.

``make -f flow/top.mk top-gds`` (12 threads) redid the ECO, the swaps, the
finish and the GDS from top-rebuild-2's routed database::

    eco: 8 block outputs without a timing arc took a buffer at the pin
    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 28 buffers in 20 nets.
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco: 135 nets routed again (135 on changed cells, 0 long ones)
    eco: 26957 more nets lose their wires and keep their guides

The pin buffers and their pieces took 33 cells (ports 2 to 7: 2, 3, 4, 5,
5 and 6 buffers after the pin's). The global route of the 135 nets had no
overflow. The detailed route took 101 minutes, with 8,483, 1,204, 804, 14,
3 and 3 violations after its passes and none at the end.

After the route, on the ECO's own extraction: setup -49.8 ps, hold +3.3 ps,
and one slew, at ``wire12932/A`` (0.344 ns). The swaps reached their target
in ten rounds::

    eco: setup round 9, 1 cells to SLVT, worst setup 15.1 ps
    eco: 132 cells swapped
    eco: worst setup 15.1 ps, worst hold 3.3 ps (scan ports free), 1 slew violations

``wire12932/A`` is the third load of ``net12934``, a bit of the
configuration bus (``cfg_data[15]``) that a ``BUFx16f`` in SLVT drives down
the west side strip to tiles 3 and 4 and to the next repeater, 180 um away,
mostly on M3. By ``runs/scripts/slew_trials/net_layers.tcl``, the
routing stage and the ECO routed it on the same layers (M3
138 um, M5 41, M4 21, M6 21); the routing stage's extraction gave it 34.7 fF
(23.6 of it coupling) and 250.8 ps at that pin, the ECO's 40.7 fF (30.8
coupling) and 344.2 ps. The difference is coupling to the new
neighbours of its reroute (7.2 fF more), and the ECO's repair, which reads
the routing stage's parasitics, saw 250.8 ps, under its 20% margin (256
ps). The driver is already the largest buffer in
SLVT, so no swap mends it; a repeater on that net needs a route.

A trial of that repair after the swaps (run repeater-trial,
``runs/scripts/slew_trials/repeater_route.tcl``, 6 threads, in a scratch
folder): ``rsz::repair_net_cmd`` with the 100 um limit put two ``BUFx16f``
on ``net12934``, and only its three nets lost their wires before an
incremental global and detailed route. The detailed route's first pass took
61 minutes and left 334 violations, 251 of them M1 and M2 spacing::

    [INFO DRT-0199]   Number of violations = 334.
    [INFO DRT-0267] cpu time = 05:59:24, elapsed time = 01:01:19, memory = 15626.57 (MB), peak = 17162.07 (MB)

It was stopped there. A pass of the incremental route costs as much as one
of the full route on this router, and this one left far more violations
than three nets account for; the trial does not say whether later passes
would clear them.

Sign-off of top-eco-9 (run top-signoff-7)
=========================================

``make signoff-top`` (9 threads; its ``top-gds`` had nothing to redo), that
is ``signoff run signoff/bdd_top.toml -j 9 --record``::

    SIGNOFF OPEN bdd_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, record
    OPEN  electrical   7 of 13 items passed, 197 s
            fail slew/func/SS: 1 pins over; worst wire12932/A 0.3442 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst wire12932/A 0.3417 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst wire12932/A 0.3425 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 200 s
    PASS  drc          3 of 3 items passed, 3351 s
            note: the deck ran on 206 of the die's 1027 windows; --seed draws others

The same three lines follow for shift, and each ends with the pending
row's reason, cut here. The electrical item is open under the pending row of top-signoff-6 (its
reason still named the seven slews; it now names the one). The six slews at
``hit_data[41]`` are gone. DRC passes on the default draw of windows; a second
draw was not run on this GDS.

Worst slack by mode and corner (the run's own ``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +15.5 ps
     - +11.7 ps
     - +8.0 ps
     - +3.3 ps
   * - shift
     - +174.0 ps
     - +11.7 ps
     - +8.0 ps
     - +3.3 ps

The worst hold, at FF, is inside the statistics counters
(``u_stats.g_port[4].count[108]`` to ``count[136]``). IR is as in
top-signoff-6 (VDD 1.07%, VSS 1.26%, 8.83 mV).

Own checks on the same database (run gl-eco-9)
==============================================

``make -k gatelevel GL_CPUS=9-11 GL_THREADS=3`` and ``make -k checks
CHECKS_CPUS=12-14 CHECKS_THREADS=3``::

    peak: standard cells 157.21 mW (sequential 61.52, combinational 65.76, clock 29.92)
    idle: standard cells 8.73 mW (sequential 2.52, combinational 0.22, clock 5.99)
    partial: standard cells 44.70 mW (sequential 19.27, combinational 12.22, clock 13.21)
    idle_power_share 5.55% of peak (limit 15.0%)
    partial_power_share 28.43% of peak (limit 30.0%)
    g_port[0].u_ring.u_sram.u_ram: enabled in 12 cycles, 0.382% (limit 1.0%)
    scan_shift_tile PASS, scan_shift_top PASS
    flat_timing PASS
    slvt_share PASS
    layout_summary PASS

Flat timing (both netlists, each SPEF)::

    mode   corner    setup WNS        TNS  fails   hold WNS        TNS  fails
    func   slow            3.6        0.0      0       11.6        0.0      0
    func   fast          175.6        0.0      0        3.3        0.0      0
    shift  slow          157.3        0.0      0       11.6        0.0      0
    shift  fast          421.1        0.0      0        3.3        0.0      0

SLVT is 0.51% of all instances (top 851 of 24,675, 3.45%; tile 64 of
30,220, 0.21%). The top's hand-off views were written again from this
database (``make -f flow/top.mk top-views``, one session a corner).

Slew at the tiles' pins and a wider margin (run top-eco-10)
===========================================================

The own flat timing check now also counts the pins over the library's slew
and capacitance limits, which in the flat netlist reach the cells inside the
tiles. On top-eco-9's final database (run flat-slew-probe, the check of
commit 52a1c0e run by hand on 3 threads) it failed at every mode and corner::

    limit u_tile7/scan_enable_tree/A 320.00 2589.39 -2269.39
    limit u_tile0/scan_enable_tree/A 320.00 1355.65 -1035.65
    limit wire12932/A 320.00 344.21 -24.21
    flat_timing FAIL: func slow: 9 pins over the slew limit; func fast: 9 pins over the slew limit; shift slow: 9 pins over the slew limit; shift fast: 9 pins over the slew limit

The first eight are the tiles' scan enable buffers, behind the one top net
that takes ``scan_en`` down the column of tiles (1.36 ns at tile 0, 2.59 ns
at tile 7). The tiles' timing models give their input pins no slew limit, so
neither sign-off nor the ECO's repair, which judge the top's own cells, saw
them, and in ``func`` the net is held constant as well. The ninth is the
pin that top-signoff-7 failed.

The ECO (commit 52a1c0e) now sets the library's limit (320 ps, the
``default_max_transition`` of every corner) on the whole design during its
slew repair and frees the scan ports for it, so that the tiles' pins count.
Its slew margin is 30% in place of 20%: the full reroute raised
``wire12932/A`` by 37% (250.8 to 344.2 ps), and a margin of 30% leaves such a
rise under the limit. After ``repair_design``, each net still over the
margin is given to the resizer's per-net repair with the 100 um length limit,
and the hold margin is 8 ps in place of 5, since a repair to 5 ps had ended
at +3.3 ps after the reroute. ``make -f flow/top.mk top-gds`` (12 threads)
redid the ECO, the swaps, the finish and the GDS from top-rebuild-2's routed
database::

    [INFO RSZ-0034] Found 86 slew violations.
    [INFO RSZ-0039] Resized 24 instances.
    [INFO RSZ-0038] Inserted 121 buffers in 71 nets.
    eco: 82 nets cut after repair_design, 0 still over the margin
    [INFO RSZ-0032] Inserted 41 hold buffers.
    eco: 368 nets routed again (368 on changed cells, 0 long ones)

Of the 82 nets that read over the margin right after ``repair_design``, the
per-net repair put one buffer on 8 (long wires) and none on the rest; after
it no net read over the margin. The log line says that all 82 were cut, which
overstates it. Before the route, on the routing stage's parasitics and
estimates for the changed nets, setup read -38.1 ps and hold +8.0 ps. The
full route took 95 minutes, with 8,530, 1,192, 695, 8 and 0 violations after
its passes. On the ECO's own extraction, with the tiles' pins counted, no pin
was over the slew limit; setup read -48.4 ps and hold +3.1 ps, at the write
pointer into port 5's SRAM. The swaps took setup to +15.5 ps in six rounds
(109 cells) and left hold at +3.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-9
     - top-eco-10
   * - slew repair: slews found, cells resized, buffers
     - 29, 13, 28 (+33 at the arcless pins)
     - 86, 24, 121 (+33 at the arcless pins, +8 per-net)
   * - hold buffers
     - 13
     - 41
   * - detailed route
     - 101 minutes, 0 violations
     - 95 minutes, 0 violations
   * - own extraction after the route: setup, hold, pins over the slew limit
     - -49.8 ps, +3.3 ps, 1 (tiles' pins not counted)
     - -48.4 ps, +3.1 ps, 0 (tiles' pins counted)
   * - after the swaps: cells swapped, setup, hold
     - 132, +15.1 ps, +3.3 ps
     - 109, +15.5 ps, +3.1 ps
   * - instances after the ECO
     - 24,451
     - 24,580

Sign-off of top-eco-10 (run top-signoff-8)
==========================================

``make signoff-top`` (9 threads; its ``top-gds`` had nothing to redo). A
first run with the pending row still in place failed only on that row
(``nothing fails under the pending row bdd_top:electrical: remove the row``)
and was stopped; the row was removed and the run started again::

    PASS  electrical   13 of 13 items passed, 259 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 2592 s
            note: the deck ran on 206 of the die's 1027 windows; --seed draws others
    SIGNOFF PASS bdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-7
     - top-signoff-8
   * - setup, func SS / shift SS
     - +15.5 / +174.0 ps
     - +15.5 / +175.4 ps
   * - hold, SS / TT / FF (both modes)
     - +11.7 / +8.0 / +3.3 ps
     - +19.9 / +11.7 / +3.1 ps
   * - worst slew (limit 0.32 ns)
     - 0.344 ns, ``wire12932/A``
     - 0.234 ns, ``_16470_/A2``
   * - IR drop, VDD / VSS
     - 1.07% / 1.26%
     - 1.07% / 1.26%
   * - mutants, all and control
     - 
     - 29 of 30, 20 of 20
   * - lines, branches
     - 
     - 99.1%, 99.1%
   * - placed cells, utilization
     - 
     - 24,804, 82.3%

The worst hold, at FF, runs from port 5's ring write pointer into its SRAM's
address (``write_pointer[4]`` to ``addr_in[4]``), where the SRAM's typical
view carries twice the derate. The one surviving mutant inverts the
condition that loads the noise estimator's ``scale`` in tile 2. The loaded
value differs only in the cycle after a window's first word, and the
threshold reads ``scale`` at least two cycles later than that, after the
window's own copy. The interface's limit on the estimate length against the
preamble (*Grants and search windows*) keeps the next window's copy later
still, so no legal profile shows the change. That argument was not proved
formally. DRC passed on the default draw of windows, and a second draw was
not run on this GDS.

Own checks on the same database (run gl-eco-10)
===============================================

``make -k gatelevel GL_CPUS=9-11 GL_THREADS=3`` and ``make -k checks
CHECKS_CPUS=12-14 CHECKS_THREADS=3``, every check PASS. The power figures
are those of gl-eco-9 to the hundredth of a milliwatt (peak 157.21 mW, idle
8.73 mW or 5.55%, partial 44.70 mW or 28.43%), and every SRAM is enabled in
0.382% of cycles. Flat timing (both netlists, each SPEF), now with no pin
over the slew or capacitance limit::

    mode   corner    setup WNS        TNS  fails   hold WNS        TNS  fails unconstr  unannot
    func   slow            3.8        0.0      0       13.0        0.0      0        0      234
    func   fast          175.3        0.0      0        3.1        0.0      0        0      234
    shift  slow          159.9        0.0      0       13.0        0.0      0        0      234
    shift  fast          421.7        0.0      0        3.1        0.0      0        0      234

SLVT is 0.51% of all instances (top 841 of 24,804, 3.39%; tile 64 of
30,220, 0.21%). The top's hand-off views were written again from this
database (``make -f flow/top.mk top-views``, one session a corner), and
``runs/bdd_top_route.png`` was drawn from its GDS.

``make -k own-checks`` (12 threads) then ran the four-state reset check, the
same checks again and every planted fault on this database, and exited with
status 0. The flat timing check's planted fault, now with a 30 ps slew limit
beside the 700 ps clock, was refused on both counts::

    flat_timing FAIL: func slow setup -229.0 ps, TNS -1823758.2 ps; func slow: 437615 pins over the slew limit
    flat timing: the 700 ps clock and the 30 ps slew limit were refused, as they must be
