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
detailed route was started with ``make -f flow/top.mk top-route`` at 12
threads; it had not ended when this was written.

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
