# clock tree
# Clock wires are estimated at M5's resistance, as in the tile, because the trunk runs on M5 to M7.
set clock_port clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f
set clock_buffers {BUFx4f BUFx8 BUFx12f}
set clock_cluster_size 16
set clock_cluster_diameter 20
set sram_clock_reach 25
set clock_leaf_layer M3
set clock_leaf_slew_ps 45
set clock_leaf_rounds 4
set trunk_buffer BUFx12f
set branch_buffer BUFx4f
set trunk_row_height 0.27
set pad_buffer BUFx4f
set pad_tolerance_ps 4
set balance_tolerance_ps 10
set balance_limit 40
# two of the band delay chain's buffers become this inverter
set delay_inverter INVx4

# timing repair from the tree on, at both corners
set corners {slow WC fast BC}
# Setup read 42 ps worse after the detailed route than at the global route, and hold 7.3 ps worse
# (+9.4 to +2.1 ps, run top-rebuild-2). The global route's repair keeps 13 ps for hold, for 5 ps
# after the only detailed route, and 10 ps for setup, the rest being left to the threshold swaps.
# With 20 ps the setup repair sped up mac_rpt_ready's paths into the report collector, whose hold
# then could not be repaired past 2.1 ps without breaking their setup (run top-rebuild-3).
set setup_margin_routed_ps 10
set hold_margin_ps 13

# routing
set blocks_crossed {bdd_tile}
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set congestion_iterations 50
# Resistance-aware layer assignment gives M6 and M7 to the nets that the router finds critical. Clk's
# setup uncertainty is raised by this much during the first global route alone, so that the whole
# configuration bus counts as critical (the ECO's trial routes of run top-grt-trial).
set route_flags {-resistance_aware}
set route_critical_uncertainty_ps 222

# Hold repair after the global route must keep setup. Allowed to break it, the repair put 143 ps of
# buffers (at SS) on mac_rpt_ready and left setup at -126.4 ps (run top-rebuild-1); held to it, the
# same stage ended at -2.9 ps with hold at +9.4 ps (run top-rebuild-2).
set hold_breaks_setup 0

# Slew is repaired at the global route with the tiles' pins judged by their views' limits, and with the
# library's limit on the whole design as a second guard. A full reroute raised one net's slew by 37%
# (run top-eco-9), so the margin is 30%.
set slew_margin_pct 30
set block_input_slew_ps 320
# The tiles' tied hit_data[41] pins have no timing arc, and their nets run up to 600 um to the
# tile-return registers (up to 2.46 ns of slew in run top-signoff-6): each such net gets this buffer
# at the pin, and pieces of at most this length after it (about 60 ps of RC at the kit's signal wire
# estimate).
set block_pin_buffer BUFx4f
set block_pin_max_length_um 100

set route_end_iteration 64

# finish
set fill_cells {FILLER FILLERxp5}

# eco on the routed top, from extracted parasitics
set eco_setup_margin_ps 3
set eco_hold_margin_ps 5
set eco_slew_margin_pct 10
set hold_buffer BUFx2
