====
Runs
====

Every run that decided something is listed here, with its record where there
is one. Figures are at SS (0.63 V, 100 C) in ``func`` with 5% OCV and the
specification's 28 ps setup uncertainty. Slack before the clock tree is with
ideal clocks. The commit is the one whose RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Instances
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile-trial-L24 to L40
     - tile
     - ed875bb
     - synthesis
     - 27,226 to 37,146 cells
     - 
     - 
     - 
     - 
     - 
     - 3,863.5 at L=24
   * - tile-place-2
     - tile
     - before ed875bb
     - placement, L=32
     - 31,454
     - -47.1
     - 
     - not run
     - 
     - 
     - 
   * - tile-place-6
     - tile
     - ed875bb
     - placement, L=32
     - 32,783
     - +2.2
     - 0
     - not run
     - 
     - 
     - 
   * - tile-place-9
     - tile
     - ed875bb, L=24
     - placement
     - 27,894
     - +2.6
     - 0
     - not run
     - none (trial global route on run 5)
     - not run
     - 8,441 core, 53.3% used

   * - tile-route-1
     - tile
     - ed875bb, L=24, back-end scripts of this landing
     - detailed route and ECO (flow's own timing at slow and fast)
     - 29,800
     - +4.7
     - 0
     - +4.8
     - 0 (23.6% of M1 to M6)
     - 0 router violations
     - 4,438.5 cells
   * - top-place-1
     - top
     - 46cc868 with the tile views of tile-place-9
     - placement
     - 19,624 own (8 tiles, 8 SRAMs)
     - -319.9 (scan_en to the tiles); -1.3 on registers
     - -1201.3
     - not run
     - 
     - 
     - 94,070 core, band 57.5% used with the SRAMs

   * - top-place-2
     - top, scan enable held by case analysis in func
     - this landing, tile views of tile-place-9
     - placement
     - 19,601 own (8 tiles, 8 SRAMs)
     - +1.3
     - 0
     - not run
     - 
     - 
     - 94,070 core, band 57.5% used with the SRAMs

   * - tile-signoff-1
     - tile, whole sign-off run
     - ed11567, database of tile-route-1
     - sign-off: FAIL on mutants only (25 of 30)
     - 29,851
     - +11.2
     - 0
     - +6.0 (FF)
     - 
     - 0 judged
     - 4,441.8 cells
   * - tile-signoff-2
     - tile, whole sign-off run
     - 912d7b5, same database
     - sign-off: SIGNOFF PASS
     - 29,851
     - +11.2
     - 0
     - +6.0 (FF)
     - 
     - 0 judged
     - 4,441.8 cells
   * - top-cts-1
     - top, stock tree builder over every sink
     - 2f1da98, routed tile views
     - clock tree, stopped before repair
     - 19,912
     - -196.5
     - -42,256
     - -158.8
     - 
     - 
     - 
   * - top-cts-2
     - top, own tile trunk, SRAMs on the nearest leaf
     - 2f1da98 and later
     - clock tree and repair
     - 24,731
     - -65.2
     - -314.1
     - +7.4
     - 
     - 
     - 3,831.9 cells
   * - top-cts-3
     - top, SRAMs on a launching leaf within 25 um, M7 straps 0.288 um
     - a10cb3c
     - clock tree and repair
     - 24,570
     - -20.7
     - -166.0
     - +4.9
     - 
     - 
     - 3,821.8 cells
   * - top-grt-1
     - top, tiles counted as blocks by the global router
     - before a10cb3c
     - global route, stopped in its overflow iterations
     - 24,863
     - 
     - 
     - 
     - 135,847 (5 iterations)
     - 
     - 
   * - top-grt-2
     - top, tiles counted as plain cells while the grid is set up
     - a10cb3c
     - global route and repair
     - 24,820
     - -21.8
     - -273.0
     - -2.5
     - 0 (16.1% used, M7 19.8%)
     - 
     - 3,840.5 cells
   * - top-route-1
     - top, detailed route of top-grt-2
     - a10cb3c
     - detailed route, stopped in its second pass
     - 24,820
     - 
     - 
     - 
     - 
     - 8,360 after pass 1, 2,430 at 90% of pass 2
     - 
   * - top-route-2
     - top, detailed route of top-grt-2 for two passes, to locate violations
     - a10cb3c
     - detailed route, crashed writing access points
     - 24,820
     - 
     - 
     - 
     - 
     - 8,355 after pass 1, 989 after pass 2 (940 in the band)
     - 
   * - top-cts-4a
     - top, builder clusters of 8
     - 8edf4b9 with a setting changed
     - clock tree and global route
     - 24,741
     - -45.2
     - -1,561.1
     - -2.4
     - 0
     - 
     - 3,842.2 cells
   * - top-grt-3
     - top, split clock leaves, SRAM clock drivers, scan_mode tile branch
     - 0f7752a
     - global route and repair
     - 24,613
     - -5.1
     - -21.8
     - -1.4
     - 0
     - 
     - 3,829.0 cells
   * - top-route-3
     - top, detailed route of top-grt-3 at 12 threads
     - 0f7752a
     - detailed route
     - 24,613
     - -46.6 (flow's own, extracted)
     - -533.9
     - +3.0
     - 
     - 0 router violations after 14 passes (99 minutes)
     - 3,829.0 cells
   * - top-eco-1
     - top, ECO on top-route-3
     - 0f7752a
     - ECO, stopped in its detailed route
     - 
     - 
     - 
     - 
     - 
     - 638 at 30% of its first pass
     - 
   * - top-signoff-0
     - top, whole sign-off of top-route-3 finished without its ECO
     - this landing
     - sign-off: FAIL (ir, drc, slack, electrical, constrained)
     - 24,613 and fill
     - -46.6
     - -533.9
     - -39.5 (shift, FF)
     - 
     - 1 deck marker in 206 of 1,027 windows
     - 3,838.8 cells
   * - tile-signoff-3
     - tile, whole sign-off again (``make signoff-tile``)
     - after c628f20
     - sign-off: PASS
     - 29,851
     - +11.2
     - 0
     - +6.0 (FF)
     - 
     - deck clean
     - 
   * - top-eco-2
     - top, ECO stage on top-route-3: rows beside the tiles cleared, hold with scan ports free, 3,923 nets rerouted on M2 to M7
     - 9deb2a4, less its last step
     - ECO, stopped by the router (DRT-1231) in its third pass
     - 24,630
     - +10.2 (repair's estimate)
     - 
     - +5.7 (repair's estimate)
     - 0
     - 606 after pass 2
     - 
   * - top-eco-3
     - top, as top-eco-2, then every other net routed again on its guides
     - cef3ea7
     - ECO with detailed route (85 minutes at 12 threads)
     - 24,630
     - -22.5 (flow's own, extracted)
     - -86.5
     - +5.5
     - 0
     - 0 router violations after 7 passes
     - 3,831.6 cells
   * - top-signoff-1
     - top, whole sign-off of top-eco-3 finished by the flow
     - this landing
     - sign-off: OPEN (slack, electrical), 28 passed
     - 24,630 and fill
     - -22.5
     - -86.5
     - passes
     - 
     - deck clean in 206 of 1,027 windows
     - 3,831.6 cells
   * - top-grt-trial
     - top, trial global routes of the 3,600 long nets of top-eco-3 (``runs/scripts/trial_global_route.tcl``)
     - 8c0621a, with the trial script
     - global route, seven trials
     - 24,630
     - -77.3 to -11.6 (global-routing estimate)
     - -1,313 to -203
     - 
     - 0 in every trial kept
     - 
     - 
   * - top-eco-4
     - top, ECO on top-route-3: slew first repaired on placement estimates, setup margin 20 ps, long nets resistance-aware
     - 989a80b
     - ECO with detailed route (55 passes, about 4 hours at 12 threads)
     - 24,668
     - -4.2 (flow's own, extracted)
     - -4.2
     - -0.2
     - 0
     - 0 router violations after 55 passes
     - 3,837.6 cells
   * - top-signoff-2
     - top, whole sign-off of top-eco-4 finished by the flow
     - 54e9b74
     - sign-off: OPEN (slack, electrical), 28 passed
     - 24,668 and fill
     - -4.2 (one APB bridge endpoint)
     - -4.2
     - +0.2 (TT), both modes passing
     - 
     - deck clean in 206 of 1,027 windows
     - 3,847.4 cells
   * - top-eco-5
     - top, threshold swaps on top-eco-4 (9 cells)
     - 5fa086a, less the target into the tiles
     - threshold swaps, no wire changed
     - 24,668
     - +18.1 (flow's own, extracted)
     - 0
     - +3.4 (SS to FF, scan ports free)
     - 
     - 
     - 3,837.6 cells
   * - top-signoff-3
     - top, whole sign-off of top-eco-5 finished by the flow
     - as top-eco-5
     - sign-off: PASS, 30 passed
     - 24,668 and fill
     - +18.1
     - 0
     - +4.8 (FF)
     - 
     - deck clean in 206 of 1,027 windows
     - 3,847.4 cells
   * - top-eco-6
     - top, threshold swaps on top-eco-4 with a 45 ps target into the tiles (12 cells)
     - 5fa086a
     - threshold swaps, no wire changed
     - 24,668
     - +18.1 (flow's own, extracted)
     - 0
     - +3.4 (SS to FF, scan ports free)
     - 
     - 
     - 3,837.6 cells
   * - top-signoff-4
     - top, whole sign-off of top-eco-6 finished by the flow
     - 5fa086a
     - sign-off: PASS, 30 passed
     - 24,668 and fill
     - +18.1
     - 0
     - +4.8 (FF)
     - 
     - deck clean in 206 of 1,027 windows
     - 3,847.4 cells
   * - tile-route-2
     - tile, whole flow with the clock gates of b72b14b, 12 threads
     - 577625d
     - views (synthesis to views in about 50 minutes)
     - 30,219
     - +14.2 (flow's own, extracted)
     - 0
     - +3.0
     - 0
     - 0 router violations
     - 4,482.5 cells
   * - tile-signoff-4
     - tile, whole sign-off of tile-route-2
     - 577625d
     - sign-off: PASS, 27 passed
     - 30,220
     - +14.2
     - 0
     - +3.6 (FF)
     - 
     - deck clean
     - 4,482.6 cells
   * - top-rebuild-1
     - top with the clock gates, the gated tile's views and the flow of 577625d
     - 577625d
     - global route, stopped at the detailed route
     - 24,371
     - -126.4 (global-routing estimate)
     - -3,531.2
     - +10.0
     - 0
     - 
     - 3,806.6 cells
   * - top-rebuild-2
     - top-rebuild-1's clock tree, global route with hold repair held to setup, then the detailed route
     - 4d5a945
     - detailed route (110 minutes; global route -2.9 ps)
     - 24,377
     - -45.2 (own extraction)
     - -227.8
     - +2.1
     - 0
     - 0 router violations
     - 3,807.1 cells
   * - gl-gated-tiles
     - own power check, gated tiles of tile-route-2 in top-signoff-4's top
     - 4d5a945
     - gate-level power: partial 28.83%, idle 6.04%
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - eco-incr-trial
     - incremental ECO route on the old top's routed database, 3 threads
     - ccc412f
     - first pass of the detailed route, stopped
     - 
     - 
     - 
     - 
     - 
     - 3,458 at 20% of the first pass
     - 
   * - top-eco-7
     - ECO of top-rebuild-2 with setup, slew and hold repair, incremental route
     - ccc412f
     - stopped on DRT-1231 in the third pass; its full-route fallback stopped in the second
     - 
     - +16.6 (estimate after repair)
     - 
     - 
     - 
     - 747 after the second pass
     - 
   * - top-swap-only
     - threshold swaps alone on top-rebuild-2's routed database (136 cells)
     - ccc412f
     - swap stage
     - 24,377
     - +15.2 (own extraction)
     - 0.0
     - -21.2 (scan ports free)
     - 
     - 
     - 3,807.1 cells
   * - top-signoff-5
     - top, whole sign-off of top-swap-only finished by the flow
     - ccc412f
     - sign-off: FAIL on 6 slews (tied hit_data[41]) and shift hold at FF
     - 24,377
     - +15.2 (func SS)
     - 0.0
     - -23.1 (shift FF); func +2.1
     - 
     - see top_rebuild.rst
     - 
   * - gl-rebuild
     - own gate-level checks on top-signoff-5's database
     - ccc412f
     - gate-level power: partial 28.43%, idle 5.55%; SRAM enable 0.382%
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-slewhold-grt
     - ECO with slew and hold repair only, on top-rebuild-2's routed database
     - 6386bb5
     - global route of the 53 changed nets (30 cells changed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - swap-dll-trial
     - swap stage with the tiles' inputs searched alone and lock-up latches swappable, on top-rebuild-2's routed database
     - 0c9d9e0
     - swap stage (137 cells); flat timing of its netlist at SS in func
     - 24,377
     - +15.2 (models); flat +3.1
     - 
     - 
     - 
     - 
     - 
   * - top-eco-8
     - ECO with slew and hold repair (30 cells), ``make -f flow/top.mk top-gds``
     - 510d5f6, swaps 0c9d9e0
     - incremental route stopped twice on DRT-1231; full route 642 violations; swaps (141); GDS
     - 24,400
     - +9.6 (models, own extraction)
     - 0.0
     - +5.0 (scan ports free)
     - 
     - 642 (router)
     - 
   * - top-signoff-6
     - top, whole sign-off of top-eco-8
     - 0c9d9e0
     - sign-off: FAIL on 7 slews (six at the tied hit_data[41]); timing and DRC pass
     - 24,400
     - +9.6 (func SS)
     - 0.0
     - +5.0 (FF, both modes)
     - 
     - see top_rebuild.rst
     - 
   * - top-drc-seed7
     - sign-off's DRC alone on top-signoff-6's GDS, another draw of windows
     - 0c9d9e0
     - DRC PASS on 206 other windows
     - 
     - 
     - 
     - 
     - 
     - 0 (sampled)
     - 
   * - gl-eco-8
     - own gate-level and static checks on top-signoff-6's database
     - 0c9d9e0
     - partial 28.43%, idle 5.55%, SRAM enable 0.382%, scan shift, flat timing, SLVT 0.52%: all PASS
     - 
     - flat +6.5
     - 
     - flat +3.6
     - 
     - 
     - 
   * - slew-trials
     - scratch sessions on top-rebuild-2's routed database: the ECO's slew repair against the tiles' tied outputs
     - 3a35e8a, ``runs/scripts/slew_trials/``
     - repair only, no route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-eco-9
     - ECO with pin buffers at the tiles' arcless outputs, slew margin 20%, full route first; ``make -f flow/top.mk top-gds``
     - 09a6c9b
     - ECO (33 pin buffers, 41 repair cells, 13 hold buffers), route 101 minutes, swaps (132), GDS
     - 24,451
     - +15.1 (models, own extraction)
     - 0.0
     - +3.3 (scan ports free)
     - 0
     - 0 router violations
     - 
   * - top-signoff-7
     - top, whole sign-off of top-eco-9 (``make signoff-top``, 9 threads)
     - 09a6c9b
     - sign-off: FAIL on 1 slew (wire12932/A, 0.344 ns); timing, DRC, IR, LVS pass
     - 24,451
     - +15.5 (func SS)
     - 0.0
     - +3.3 (FF, both modes)
     - 
     - deck clean in 206 of 1,027 windows
     - 
   * - gl-eco-9
     - own gate-level and static checks on top-signoff-7's database (``make -k gatelevel``, ``make -k checks``, 3 threads each)
     - 09a6c9b
     - partial 28.43%, idle 5.55%, SRAM enable 0.382%, scan shift, flat timing, SLVT 0.51%: all PASS
     - 
     - flat +3.6
     - 
     - flat +3.3
     - 
     - 
     - 
   * - repeater-trial
     - two repeaters on wire12932/A's net after top-eco-9's swaps, incremental route of its three nets (``runs/scripts/slew_trials/repeater_route.tcl``), 6 threads
     - acf643f
     - detailed route, stopped after its first pass (61 minutes)
     - 
     - 
     - 
     - 
     - 
     - 334 after the first pass
     - 
   * - flat-slew-probe
     - own flat timing check with its new slew and capacitance count, on top-eco-9's final database, 3 threads
     - 52a1c0e
     - flat timing: FAIL on 9 pins over the slew limit (eight tiles' scan enable inputs, up to 2.59 ns, and wire12932/A)
     - 
     - flat +3.6
     - 
     - flat +3.3
     - 
     - 
     - 
   * - top-eco-10
     - ECO with the library's slew limit on the tiles' pins, slew margin 30%, hold margin 8 ps; ``make -f flow/top.mk top-gds``
     - 52a1c0e
     - ECO (121 repair buffers, 8 per-net buffers, 41 hold buffers), route 95 minutes, swaps (109), GDS
     - 24,580
     - +15.5 (models, own extraction)
     - 0.0
     - +3.1 (scan ports free)
     - 0
     - 0 router violations
     - 
   * - tile-signoff-5
     - tile, whole sign-off with the idle gate check in the bench (``make signoff-tile``, 3 threads), database of tile-signoff-4
     - 6adf23d
     - sign-off: PASS (mutants 29 of 30, control 20 of 20)
     - 30,220
     - +14.2
     - 0.0
     - +3.6 (FF)
     - 
     - 0 judged
     - 4,482.6
   * - top-signoff-8
     - top, whole sign-off of top-eco-10 (``make signoff-top``, 9 threads)
     - b74e9b6
     - sign-off: PASS (30 checks)
     - 24,804
     - +15.5 (func SS)
     - 0.0
     - +3.1 (FF, both modes)
     - 
     - deck clean in 206 of 1,027 windows
     - 3,854.4
   * - clean-tile
     - tile from a clean clone to GDS (``make -f flow/Makefile tile-gds THREADS=12``)
     - 9b05abf
     - GDS in 24 minutes; netlists, DEF and SPEF equal to the kept build's
     - 30,220
     - 
     - 
     - 
     - 
     - 
     - 
   * - gl-eco-10
     - own gate-level and static checks on top-signoff-8's database (``make -k gatelevel``, ``make -k checks``, 3 threads each)
     - 6adf23d
     - partial 28.43%, idle 5.55%, SRAM enable 0.382%, scan shift, flat timing with slews, SLVT 0.51%: all PASS
     - 
     - flat +3.8
     - 
     - flat +3.1
     - 
     - 
     - 
   * - model-probe
     - tile, models written with and without derates, flat slack both ways
     - 0837448, tile-route-2's database
     - the two models equal; derates move the inputs' setup 36 ps and hold 21 to 36 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - model-check-v4
     - own model check of the tile's views (commit 9903133) on top-eco-10's database, func, 12 threads
     - afadd77
     - PASS, every tile group within +3.6 ps of flat timing or pessimistic (9 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - drt-access
     - top, cut-down copies of top-rebuild-2's routed database, incremental detailed route
     - 1ade119
     - DRT-1231 from wires cut across their own pins' M2 shapes; routing three nets again removes it
     - 2,974
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-signoff-6
     - tile, whole sign-off with the die-area goal (2 threads, beside the top's build)
     - 5bbefa0 (tile database of tile-route-2)
     - sign-off: PASS (27 checks), 70 minutes
     - 30,220
     - +14.2
     - 0.0
     - +3.6 (FF)
     - 
     - 0 judged
     - 4,482.6
   * - top-rebuild-3
     - top from the floorplan on the first new tile views, global route with the new repairs
     - 1ade119
     - global route: setup -41.0 ps after the scan-free hold repair; -7.1 ps, hold +2.1 ps after its fix
     - 26,581
     - -41.0, then -7.1
     - -1,164.5
     - +11.7, then +2.1
     - 0
     - 
     - 3,983.0
   * - top-rebuild-4
     - top from the floorplan on the final tile views, repairs at the global route, one detailed route, ECO, swaps (12 threads)
     - 9903133 (ECO and swap settings of 8a645c8)
     - GDS in 137 minutes; detailed route 98 minutes, 0 violations; the ECO changed nothing
     - 25,525
     - -0.9 (after swaps; -48.2 routed)
     - -0.9
     - -5.2 (FF, scan ports free)
     - 0
     - 0 router violations
     - 3,905.2
   * - top-signoff-9
     - top, whole sign-off of top-rebuild-4 (10 threads, beside the own checks)
     - 6384c6e
     - sign-off: FAIL on slack alone (setup -0.9 ps, hold -7.8 ps at FF)
     - 25,525
     - -0.9 (func SS)
     - -0.9
     - -7.8 (FF, both modes)
     - 
     - see the record
     - 
   * - gl-rebuild-4
     - own static checks on top-rebuild-4's database (3 threads)
     - 6384c6e
     - flat timing FAIL (setup -4.5 ps at SS on a scan lock-up path into tile 0; hold +3.6 ps), model check FAIL (top's models +5.6 ps on the equalizer inputs; tiles' within +3.5 ps), SLVT 0.54% and layout summary PASS
     - 
     - flat -4.5
     - 
     - flat +3.6
     - 
     - 
     - 
   * - grt-probe
     - top-rebuild-4's global route again, then its placement estimates and its routed extraction, tile 6's clock pin and the equalizer hold paths (8 threads)
     - e1c8210
     - tiles' clock pins 47 to 59 ps early on global-route estimates; eq6_sym[81] hold +60.8 ps there, -5.2 ps routed
     - 25,525
     - -30.9 (estimate)
     - 
     - -6.4 (estimate)
     - 
     - 
     - 
   * - grt-calibrated
     - top's global-route stage from top-rebuild-4's tree with layer RC fitted on its routed extraction (3 threads, not routed)
     - e1c8210
     - global route: setup -48.1 ps before repair (routed top: -48.2), -36.1 ps after (lock-up latch); hold +5.6 ps with 574 buffers
     - 25,828
     - -36.1
     - -160.5
     - +5.6
     - 
     - 
     - 3,929.4
   * - top-eco-11
     - ECO with hold on top-rebuild-4's routed extraction, incremental route, swaps with the lock-up leaves (12 threads)
     - 899a2da
     - 290 hold buffers routed incrementally in 82 minutes, 0 violations, no DRT-1231; swaps to setup +8.1 ps, hold +5.2 ps
     - 25,815
     - +8.1 (after swaps; -48.4 routed)
     - 0
     - +5.2 (FF, scan ports free)
     - 0
     - 0 router violations
     - 3,926.3
   * - swap-hold-7
     - top-eco-11's swaps again with a 7 ps hold target and a 25 ps setup floor (6 threads, not kept)
     - 899a2da
     - hold +6.0 ps but setup +3.1 ps
     - 25,815
     - +3.1
     - 
     - +6.0
     - 
     - 
     - 
   * - flat-views
     - the top's timing models written from flat timing in OpenSTA, on top-rebuild-4's database (3 threads)
     - e1c8210
     - stopped after 20 minutes: about 0.8 s a slack query, some 36,000 a corner
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-10
     - top, whole sign-off of top-eco-11 (9 threads)
     - 899a2da
     - sign-off: FAIL on the pending row alone (nothing failed under it); every other check passes
     - 25,815
     - +8.1 (func SS)
     - 0
     - +3.2 (FF, both modes)
     - 
     - pass (206 of 1,027 windows)
     - 3,936.1
   * - gl-eco-11
     - own checks on top-eco-11's database, static (3 threads) and gate-level (3 threads), with their planted faults
     - e6836a0
     - flat timing, SLVT share, layout summary, scan shift, power shares and SRAM enable rate PASS; model check FAIL (top's models +5.3 ps on the equalizer inputs)
     - 
     - flat +4.6
     - 
     - flat +3.6
     - 
     - 
     - 
   * - top-signoff-11
     - top, whole sign-off of top-eco-11 with the pending row removed (9 threads)
     - e6836a0
     - SIGNOFF PASS (30 checks), die-area goal met; 47 minutes
     - 25,815
     - +8.1 (func SS)
     - 0
     - +3.2 (FF, both modes)
     - 
     - pass (206 of 1,027 windows)
     - 3,936.1
   * - trunk-inverters
     - top, band tree of top-rebuild-4: the delay chain's falling edge (4 threads, not routed)
     - 2f26b6d
     - INVx2 pairs: band 12 ps early at FF, hold repair stopped at the buffer limit (not kept); two INVx4 in the chain: lock-up latches' edges within 4.7 ps of half a period, latch 3 into tile 0 from -0.2 to +30.6 ps
     - 25,664
     - -68.5 (tree)
     - 
     - +11.0 (tree)
     - 
     - 
     - 3,905.2
   * - cap-probe
     - both levels, the model check's worst equalizer path in each view of top-eco-11 (2 threads)
     - eb4619f
     - models carry each input's largest capacitance: tile clk 10.41 fF against 9.27 to 10.41 fF (3.0 ps), top clk 0.78 fF over (2.4 ps); with ranges the tile model reads 38.4 ps against 36.8 flat (39.9 before)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-rebuild-5
     - top from its band tree, delay chain with two inverters, global route on the fitted layer values (12 threads)
     - 2f26b6d
     - global route setup +0.8 ps, hold +0.4 ps; detailed route 0 violations in 103 minutes; routed setup -28.7 ps, hold -25.0 ps (equalizer inputs)
     - 26,141
     - -28.7 (routed)
     - 
     - -25.0 (routed, FF)
     - 0
     - 0 router violations
     - 3,953.5
   * - grt-trunk-derate
     - top, global route of top-rebuild-5 with the trunk's cells and nets derated 1.23 times (3 threads, not routed)
     - 2f26b6d
     - tile 6's clock pin 14.9 ps past routed; 979 hold endpoints found and about 1,215 hold buffers put in (the repair's own table printed 4 and 3), the 13 ps margin unmet on mac_rpt_ready's paths; setup -2.4 ps, hold +0.6 ps
     - 
     - -2.4
     - 
     - +0.6
     - 0
     - 
     - 
   * - top-eco-12
     - ECO and swaps on top-rebuild-5's routed extraction, tiles' views with capacitance ranges (12 threads)
     - eb4619f
     - 463 hold buffers at 281 endpoints, incremental route 0 violations (stage 82 minutes); swaps to setup +3.9 ps, hold +3.4 ps
     - 26,605
     - +3.9 (after swaps; -28.7 routed)
     - 0
     - +3.4 (FF, scan ports free)
     - 0
     - 0 router violations
     - 3,987.3
   * - release-bench
     - both levels, coverage and mutants with the design's own bench alone, as a release run counts them (1 thread)
     - 2f26b6d
     - pass at both levels; survivors: tile 4 (two clock-gate enables, the hit resolver's stage 7 reset, a window-control constant), top 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - views-check-11
     - both levels, the hand-off views of top-eco-11 read back by their consumers (3 threads)
     - a18200c
     - 33 of 33 items pass in 27 minutes; the planted faults refused; hold at FF on the views +1.7 ps (mac_rpt_ready)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-12
     - top, whole sign-off of top-eco-12 (9 threads)
     - eb4619f
     - SIGNOFF PASS (30 checks), die-area goal met; IR drop 1.07% VDD, 1.26% VSS; 45 minutes
     - 26,605
     - +5.0 (func SS)
     - 0
     - +3.4 (FF); +4.4 (TT)
     - 
     - pass (206 of 1,027 windows)
     - 3,997.1
   * - gl-eco-12
     - both levels, own checks on top-eco-12's database (3 threads each)
     - eb4619f
     - model check PASS (42 groups within 5 ps, worst +2.0 ps); flat timing FAIL (hold at SS -1.4 ps, setup +5.7 ps); SLVT share and layout summary PASS; the static checks' planted faults refused; SLVT 0.55%; scan shift PASS at both levels; power shares PASS (idle 5.56%, partial 28.48% of peak); SRAM enable rate PASS (0.382%); the gate-level planted faults not finished
     - 268,589
     - +5.7 (flat)
     - 0
     - -1.4 (flat, SS)
     - 
     - 
     - 
   * - views-check-12
     - both levels, the hand-off views of top-eco-12 read back by their consumers (3 threads)
     - eb4619f
     - 29 of 33 items pass; FAIL: hold at SS -1.4 ps (flat), setup at SS 3.2 and 3.9 ps off flat timing and sign-off against tolerances of 3.0 and 3.4 ps; the planted faults refused
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - trunk-calibration
     - top, clock paths into each tile on top-rebuild-5's global route and routed extraction (4 threads)
     - d84d0b7
     - tile clock pins 6.6 ps late to 38.5 ps early at FF on the estimate; trunk stages 0.82 to 1.41 times their estimate routed; the band's other clocks 0.955 (FF) and 0.961 (SS)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - min-view-read
     - tile slow view with its slow_min twin, read in OpenSTA three ways on top-eco-12's database (4 threads)
     - d84d0b7
     - slow view byte-identical; shortest paths 17.8 to 28.2 ps under the longest; hit_data[15] hold at SS +22.40 ps on the slow view, +0.18 ps with slow_min read for early paths (flat -1.4 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-signoff-7
     - tile, whole sign-off on the tile views with slow_min, beside the top's build (3 threads)
     - d84d0b7
     - SIGNOFF PASS (27 checks); 37 minutes
     - 30,220
     - +14.2 (func SS)
     - 0
     - +3.6 (FF)
     - 
     - pass
     - 4,482.6
   * - top-rebuild-6a
     - top from synthesis on the new tile views, global route with the trunk calibrated stage by stage and one ratio for the other clocks (12 threads)
     - d84d0b7
     - trunk stage 5,737 hold buffers; global route hold +11.3 ps, setup -56.5 ps on mac_rpt_ready into the report collector (its leaves 19 ps late on the estimate); stopped at the start of the detailed route
     - 26,735
     - -56.5 (global route)
     - -782.6
     - +11.3 (global route)
     - 0
     - 
     - 
   * - clock-calibration
     - top, every clock cell's stage on top-rebuild-5's global route and routed extraction (6 threads each)
     - 2ffd599
     - 612 stages: 0.897 (FF) and 0.917 (SS) routed over estimated; cells 0.86 to 1.09, wires into them 0.48 to 1.93; flow/top/clock_ratios.tcl generated
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - make-signoff-1
     - both levels, ``make signoff`` from an empty build folder (threads pinned by the Makefile; a CI trial on the 3 cores that the tile's flow leaves free, and later probes, the views check and the pictures on cores that the run left free)
     - 6a96b75
     - both levels SIGNOFF PASS, every own check and its planted fault PASS; exit 0 after 3 hours 19 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-rebuild-7
     - tile from synthesis to its views (12 threads, views 3 x 4)
     - 6a96b75
     - as tile-signoff-7; 27 minutes to its views
     - 30,220
     - +14.2 (flow)
     - 0
     - +3.0 (flow, FF)
     - 0
     - 0 violations
     - 
   * - tile-signoff-8
     - tile, whole sign-off beside the top's build (3 threads)
     - 6a96b75
     - SIGNOFF PASS (27 checks), die-area goal met; IR drop 0.15% VDD, 0.12% VSS; 27 minutes
     - 30,220
     - +14.2 (func SS)
     - 0
     - +3.6 (FF)
     - 
     - pass
     - 4,482.6
   * - top-rebuild-7
     - top from synthesis through its detailed route, ECO, swaps and views (12 threads)
     - 6a96b75
     - trunk 5,737 hold buffers; global route hold +12.7, setup -24.7; detailed route 44 minutes, 0 violations; routed hold -8.9 ps on tiles 6 and 7's equalizer inputs; ECO 176 threshold swaps and 129 hold buffers, incremental route of 1,113 nets in 30 minutes, 0 violations; swaps 113 cells, setup +1.6; 1 hour 40 minutes from synthesis to views
     - 26,250
     - +1.6 (flow)
     - 0
     - +3.2 (flow, FF)
     - 0
     - 0 violations
     - 3,961.2
   * - grt-routed-7
     - top, equalizer paths into tiles 0, 3, 6 and 7 at FF on top-rebuild-7's global route (with its clock derates) and routed extraction (2 and 1 threads)
     - 6a96b75
     - tile clock pins routed later than the calibrated estimate by 1.9 (tile 0), 3.0 (tile 3), 18.9 (tile 6) and 19.5 ps (tile 7); the budget reference within 0.9 ps; trunk stages past tile 2 3 to 6 ps slower each
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-13
     - top, whole sign-off of top-rebuild-7 beside the own checks (9 threads)
     - 6a96b75
     - SIGNOFF PASS (30 checks), die-area goal met; IR drop 1.07% VDD, 1.26% VSS; 26 minutes
     - 26,250
     - +3.3 (func SS)
     - 0
     - +3.7 (FF); +8.4 (TT); +11.9 (SS)
     - 
     - pass
     - 3,971
   * - gl-rebuild-7
     - both levels, own checks on top-rebuild-7's database beside the top's sign-off (3 threads each)
     - 6a96b75
     - model check PASS (62 groups within 5 ps at SS setup, SS hold and FF hold, worst +2.0 ps); flat timing PASS (setup +7.6 ps, hold +10.7 ps at SS, +3.6 ps at FF); SLVT share 0.55% and layout summary PASS; scan shift PASS at both levels; power shares PASS (idle 5.56%, partial 28.49% of peak); SRAM enable rate PASS (0.382%); every planted fault refused; 71 minutes
     - 268,234
     - +7.6 (flat)
     - 0
     - +3.6 (flat, FF); +10.7 (flat, SS)
     - 
     - 
     - 
   * - views-check-13
     - both levels, the hand-off views of top-rebuild-7 read back by their consumers (8 threads)
     - 6a96b75
     - 37 of 37 items pass; the planted faults refused; the top's views with their own constraints read hold +0.5 ps at FF (sign-off +3.7 ps), their reference register 2.8 ps before the registers' mean
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-bars-1
     - both levels, ``signoff run --release`` on make-signoff-1's build with ``signoff/pending`` empty (tile 4 threads, top 8, beside a CI trial on 3)
     - 569dd46
     - tile SIGNOFF PASS (28 checks, 22 minutes); top SIGNOFF PASS (31 checks, 34 minutes); mutant survivors 5 in the tile and 3 in the top, within the bars
     - 
     - 
     - 
     - 
     - 
     - pass
     - 
   * - bench-mends-1
     - top, bench of the cases for four interface rules on the frozen RTL (``rtl_mends.rst``, 3 threads)
     - ededa8d
     - bench 12 of 16: ``frames``, ``timing``, ``config`` and ``resets`` fail, as they must
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-mends-2
     - top, bench, coverage and mutants on the mended RTL (15 threads)
     - 4439d87
     - bench 16 of 16; lines 99.0%, branches 98.8%; mutants pass (96.7% of all, 85.0% of control), one new survivor argued unreachable
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-place-mends
     - tile, synthesis to placement on the mended RTL (7 threads)
     - 4439d87
     - placement; worst setup on a correlator group register, as before
     - 27,575 cells
     - +0.6
     - 0
     - 
     - 
     - 
     - 3,902.2 (synthesis)
   * - bench-mends-3, -4
     - tile configuration, bench, coverage and mutants, before and after the re-origin case in an open window (3 threads)
     - 4439d87, 391a226
     - bench 15 of 15; lines 99.6%, branches 99.5%; mutants pass, 83.3% then 86.7% of all; the mends' two survivors of -3 killed in -4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-eco-trial-1, -2
     - tile, the ECO of release-1's routed tile (9 slew violations), incremental with kept wires, then every net routed again on its guides (12 threads)
     - 9909be3, dcf603b
     - -1: DRT-1231 at 30% of the first pass, and after opening that cell's nets 101 violations through 64 passes; -2: 0 violations after 6 passes, 20 minutes
     - 30,399
     - +9.3
     - 0
     - +2.5
     - 
     - 0 (-2)
     - 4,511.0
   * - tile-signoff-9, release-tile-1
     - tile, sign-off of release-1 (``release.rst``), recorded and with the release bars (3 threads)
     - dcf603b
     - FAIL: every check but the die-area goal (8,520.0 against 8,500 um2)
     - 30,400
     - +9.3
     - 0
     - +2.5 (FF)
     - 
     - 0
     - 8,520.0 die
   * - top-rebuild-8
     - top, floorplan to GDS of release-1 (12 threads)
     - dcf603b
     - GDS; global route setup -1.2 and hold -5.3, routed setup -74.2 on ``u_tile7/eq_sym``, ECO and 2,211 swaps to SLVT
     - 28,252
     - +15.0
     - 0
     - +2.7
     - 0
     - 0
     - 96,802.9 die
   * - top-signoff-14, release-top-1
     - top, sign-off of release-1, recorded and with the release bars (9 threads)
     - dcf603b
     - FAIL: slack (hold in shift at FF, -0.75 ps, one endpoint), die-area goal (96,803 against 96,700 um2), levels
     - 28,252
     - +16.3
     - 0
     - -0.75 (shift FF)
     - 
     - 0
     - 96,802.9 die
   * - gl-rebuild-8, views-check-14
     - both, own checks and views of release-1's build
     - dcf603b
     - pass, every planted fault refused; views 37 of 37
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-signoff-10 to -12, release-tile-2
     - tile, sign-off of release-2 (``release.rst``, 3 threads)
     - 7fbfeba to 6afec89
     - PASS (-11 failed on a pending row left in the tree), release bars PASS
     - 30,386
     - +9.7
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 8,418.6 die
   * - top-rebuild-9, top-signoff-15
     - top, build and sign-off of release-2 (12 and 9 threads)
     - 0596430
     - FAIL: routing (one M6 short at tile 1's east edge); power, ir and levels found no tile report
     - 28,603
     - +8.6
     - 0
     - +0.27 (shift FF)
     - 
     - 1
     - 95,882.1 die
   * - gl-rebuild-9
     - both, own checks of release-2's build
     - 0596430
     - pass, every planted fault refused
     - 
     - +9.7 (flat)
     - 0
     - +5.6 (flat, FF)
     - 
     - 
     - 
   * - top-fix-1, top-signoff-16
     - top, routing mend of release-2 (net14766 routed again) and its sign-off (``release.rst``, 12 and 9 threads)
     - 39da364
     - FAIL: slack (hold in shift at FF, -0.24 ps on scan_mode into SRAM 5), routing only on the pending row left in the tree
     - 28,603
     - 
     - 
     - -0.24 (shift FF)
     - 
     - 0
     - 95,882.1 die
   * - gl-rebuild-10
     - both, own checks of top-fix-1's build
     - 39da364
     - pass, every planted fault refused
     - 
     - +9.7 (flat)
     - 0
     - +5.2 (flat, SS)
     - 
     - 
     - 
   * - top-fix-2, top-signoff-17
     - top, hold and routing mend of release-2 (one hold buffer, net14766 routed again) and its recorded sign-off (``release.rst``, 12 and 9 threads)
     - 6e74aa4, edef9fc
     - PASS (30 checks)
     - 28,604
     - +8.5
     - 0
     - +6.5 (FF, both modes)
     - 
     - 0
     - 95,882.1 die
   * - gl-rebuild-11
     - both, own checks of release-2's final build, beside top-signoff-17
     - edef9fc
     - pass, every planted fault refused
     - 
     - +9.7 (flat)
     - 0
     - +5.6 (flat, FF)
     - 
     - 
     - 
   * - release-top-3
     - top, release bars of release-2's final build (9 threads)
     - edef9fc
     - PASS (31 checks), four mutant survivors (``release.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - views-check-15
     - both, ``make views`` on release-2's final build
     - edef9fc
     - pass, 37 of 37; the moved pin, the missing slew limit and the renamed port refused
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Records:

* ``tile_trial_synthesis.rst``: the delimiter length from the trial synthesis
* ``tile_placement.rst``: the scan enable tree and the tile grid's IR estimate
* ``tile_route.rst``: the tile's clock tree and routing
* ``top_placement.rst``: the top's first placement and floorplan IR estimate
* ``tile_signoff.rst``: the tile's whole sign-off runs
* ``top_clock_tree.rst``: the top's clock structure, its clock pin slew, and the global router's view of the tiles
* ``top_route.rst``: the top's detailed routes, where their violations lie, the router's crash and the ECO
* ``top_signoff.rst``: the whole sign-off runs of the routed top, and the own checks on them
* ``top_eco.rst``: the top's ECO stage: why each miss arose, what the stage does, and its runs
* ``top_rebuild.rst``: both levels built again with the clock gates, the top flow's changes for it, its ECO and sign-off
* ``top_closure.rst``: the timing models against flat timing, the views' pin limits, the cause of DRT-1231, the top rebuilt with its repairs ahead of the only detailed route, the global route's clock estimates, the ECO that repaired hold on the routed extraction, and both levels rebuilt by ``make signoff`` from an empty build folder
* ``rtl_freeze.rst``: the RTL freeze, its commit and the rule for later changes
* ``rtl_mends.rst``: the four interface rules that the frozen RTL broke, their bench cases, the mends and the survivors
* ``release.rst``: both levels rebuilt from a clean checkout with the mended RTL, the misses and their fixes
* ``scripts/``: the model probe, the DRT-1231 study, the clock probes and the layer RC fit (``top_closure.rst``), the slew trials (``top_rebuild.rst``), the trial global routes (``top_eco.rst``) and the power splits of the top's own cells and of the tiles by unit (``top_signoff.rst``), the hold reference probe (``release.rst``), the scripts behind those records' figures

Pictures, drawn by ``make pictures`` (``flow/pictures/``) from release-2's
final build (the tile of tile-signoff-12 and the top of top-fix-2), with
sign-off's IR solutions of runs tile-signoff-12 and top-signoff-17:

.. list-table::
   :header-rows: 1

   * - Picture
     - Shows
   * - ``bdd_tile_place.png``, ``bdd_top_place.png``, ``bdd_top_band.png``
     - the final placement coloured by unit, with a legend. Cells that
       synthesis or repair named take the unit of most of their connected
       cells.
   * - ``bdd_tile_route.png``, ``bdd_top_route.png``
     - signal routing, one colour a layer (M2 to M6 in the tile, M2 to M7 in
       the top)
   * - ``bdd_tile_route_west.png``, ``bdd_top_route_corner.png``
     - crops of 20 um at the tile's west pin edge and of 40 um at the
       north-west corner of ``u_tile0``, with the supply nets pale
   * - ``bdd_tile_ir_VDD.png``, ``bdd_tile_ir_VSS.png``, ``bdd_top_ir_VDD.png``, ``bdd_top_ir_VSS.png``
     - static IR drop of each rail in mV, from sign-off's per-instance
       voltages
   * - ``bdd_top_congestion.png``
     - the global route's usage over capacity in each gcell, summed over the
       layers
   * - ``bdd_tile_worst_path.png``, ``bdd_top_worst_path.png``
     - each level's worst setup path (func, SS, routed extraction) on its
       placement: data red, launch clock blue, capture clock green
