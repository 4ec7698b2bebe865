set design bdd_top
set sdc_file constraints/bdd_top.sdc

# synthesis
# the tile is a hardened block and the grant tables are macros, so both stay black boxes
set rtl_files [concat [lsort [glob rtl/common/bdd_*.sv]] [lsort [glob rtl/top/*.sv]] [lsort [glob rtl/tile/*.sv]]]
set rtl_parameters [dict create]
set blackboxes {bdd_tile {DELIMITER_BITS}}
set macro_liberty [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]
set synth_vts {LVT RVT}
set flop_vt LVT
set abc_delay_ps 941
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# floorplan
set tile_cell bdd_tile
set sram_cell fakeram_256x64
set tile_views build/bdd_tile/views
set macro_lefs [list $tile_views/bdd_tile.lef $platform_dir/lef/fakeram_256x64.lef]
set macro_views [dict create \
  WC [list $tile_views/bdd_tile_slow.lib $lib_dir/fakeram_256x64.lib] \
  TC [list $tile_views/bdd_tile_typical.lib $lib_dir/fakeram_256x64.lib] \
  BC [list $tile_views/bdd_tile_fast.lib $lib_dir/fakeram_256x64.lib]]
# The tiles' slow views carry their outputs' longest paths; each stage that times hold at SS reads the
# slow_min twin for the early paths (flow/top/corners.tcl), since the top's repairs otherwise never
# saw a tile output's shortest path there (flat timing -1.4 ps at SS in run gl-eco-12).
set macro_min_views [dict create WC [list $tile_views/bdd_tile_slow.lib $tile_views/bdd_tile_slow_min.lib]]
set core_margin 1.08
set strip_width 5.0
set channel_height 8.0
set south_height 5.0
set band_height 120.0
set sram_gaps {outer 1 column 2 centre 2}
set sram_pin_channel 6.0
set macro_halo 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.240
set tap_distance 25
set scan_flop_base SDFH
set lockup_latch DLLx1
# Long wires on M1 gave the configuration bus 3.2 kohm a tile (run top-route-3), so signals start at M2.
set signal_layers {M2 M7}

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.35}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.288 spacing 2.412 pitch 5.4 offset 1.0}
set strap_m8 {width 1.4 spacing 1.1 pitch 5.0 offset 1.42}
set strap_m9 {width 1.4 spacing 1.1 pitch 5.0 offset 1.42}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# placement
set place_density 0.65
set cell_padding 0
set clock_layers {M4 M7}
set sync_first_stage {*.stage1\[* *.stage1$*}
set scan_band 2.7
set repair_passes 20
set max_wire_length 100
set scan_enable_root_buffer BUFx12f
set scan_enable_leaf 24
set scan_enable_leaf_buffer BUFx4f
set scan_enable_branch_buffer BUFx12f
set setup_margin_ps 0

# power and IR estimate
set ir_input_activity 0.5
set sram_power 0.005
set tile_power_file $tile_views/bdd_tile_power.txt
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# picture
set image_width 600

# clock tree, routing and eco
source flow/settings/bdd_top_back_end.tcl
