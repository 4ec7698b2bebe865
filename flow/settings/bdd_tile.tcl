set design bdd_tile
set sdc_file constraints/bdd_tile.sdc

# synthesis
set rtl_files [concat [lsort [glob rtl/common/bdd_*.sv]] [lsort [glob rtl/tile/*.sv]]]
# DELIMITER_BITS stays the RTL's own default, overridden only for trial synthesis
set rtl_parameters [dict create]
if {[info exists ::env(DELIMITER_BITS)] && $::env(DELIMITER_BITS) ne ""} {
  dict set rtl_parameters DELIMITER_BITS $::env(DELIMITER_BITS)
}
set blackboxes {}
set macro_liberty {}
set synth_vts {LVT RVT}
set flop_vt LVT
set abc_delay_ps 941
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# floorplan
set utilization 0.52
set aspect_ratio 1.5
# Three rows between core and die edge hold the 0.24 um pins. At four rows (1.08 um) the ring cost
# 400 um2, and the mended RTL's outline came to 8,520 um2 (run release-1).
set core_margin 0.81
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
# M1 carries the rails and cell pins, so signals route from M2
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# scan
set scan_flop_base SDFH
set lockup_latch DLLx1
set scan_chains 8
set scan_band 2.7
set scan_enable_leaf 24
set scan_enable_leaf_buffer BUFx4f
set scan_enable_branch_buffer BUFx12f
set sync_first_stage {\.stage1(\[[0-9]+\])?\$}

# power grid
# the input, metric and correlator columns (west 78% of the core) get twice the M5 straps
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.35}
set strap_m5_dense {width 0.12 spacing 0.072 pitch 2.7 offset 2.7 from 0.0 to 0.78}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# placement
set place_density 0.62
set cell_padding 0
set setup_margin_ps 0
set repair_passes 10

# reports
set ir_input_activity 0.5
set ir_limit_pct 0.6
set image_width 900

# clock tree
# Clock wires are estimated at M5's resistance in place of the platform's average of 51 ohm/um,
# because the tree is routed on M4 to M6 and the repairs would otherwise see it too slow.
set clock_wire_layer M5
set clock_root_buffer BUFx12f
set clock_buffers {BUFx4f BUFx8 BUFx12f}
set clock_cluster_size 16
set clock_cluster_diameter 20

# timing repair from the tree on, at both corners
set corners {slow WC fast BC}
set setup_margin_routed_ps 5
set hold_margin_ps 10

# routing
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set congestion_iterations 50
set route_end_iteration 64

# finish
# Decap cells hold M1 shapes that the router did not see, so only plain fill goes in after routing.
set fill_cells {FILLER FILLERxp5}

# eco on the routed tile, from extracted parasitics
set eco_setup_margin_ps 3
set eco_hold_margin_ps 5
set eco_slew_margin_pct 10
set hold_buffer BUFx2
