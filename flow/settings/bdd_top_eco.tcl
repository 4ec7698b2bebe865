# eco on the routed top, from extracted parasitics (flow/top/eco.tcl)

# What the eco repairs (slew, setup, hold). Setup is left to the threshold swaps that follow: on the
# routed rebuilt top they took setup from -45.2 to +15.2 ps with no new wire (run top-swap-only),
# while the eco's own setup repair changed 110 cells, and the incremental detailed route around them
# stopped in its third pass on two scan inputs without an access point (DRT-1231, run top-eco-7).
# Slew and hold stay: with no eco at all, sign-off found six slews at the tile-return registers of
# the tiles' tied hit_data[41] (up to 2.47 ns) and hold in shift at FF from scan_mode to tile 0's
# SRAM enable (-23.1 ps) (run top-signoff-5), and no threshold swap mends either.
set eco_repair {slew hold}
# (these replace the eco figures that flow/settings/bdd_top_back_end.tcl still carries from the first eco script)
# Setup is repaired with 20 ps of margin, since the long nets' new routes cost the register band's
# read paths up to 16.5 ps (run top-signoff-1).
set eco_setup_margin_ps 20
# A repair to 5 ps ended at +3.3 ps at FF after the reroute of run top-eco-9, so the repair keeps
# 8 ps for a final 5.
set eco_hold_margin_ps 8
# Every net is routed again (eco_open_all_nets below), so a net that the routed top left under the
# limit can end over it: wire12932/A went from 250.8 to 344.2 ps against 320 in the reroute of run
# top-eco-9 (37% more, from coupling), and from under 288 to 343 ps in top-eco-8. A margin of 30%
# leaves such a rise under the limit.
set eco_slew_margin_pct 30
# the library's slew limit (default_max_transition at every corner), set on the whole design during
# the repair, since the tiles' timing models give their pins none
set eco_block_input_slew_ps 320
# The tiles' tied hit_data[41] pins have no timing arc, and their nets run up to 600 um to the
# tile-return registers (up to 2.46 ns of slew in run top-signoff-6, which the repair did not see):
# each such net gets this buffer at the pin, and pieces of at most this length after it. At 32 ohm and
# 0.17 fF a micron (the kit's signal wire estimate), 100 um is about 60 ps of RC.
set eco_block_pin_buffer BUFx4f
set eco_block_pin_max_length_um 100
# margin of the first slew repair, on placement estimates of every net (those estimates gave the
# three drivers of run top-signoff-1 0.257 to 0.277 ns against the limit of 0.32)
set eco_placement_slew_margin_pct 25

# Long wires on M1 in the side strips gave the configuration bus 3.2 kohm a tile (run top-route-3),
# so the eco routed on M2 and up, and gave every net whose pins lay further apart than 40 um a new route.
# The global route now routes signals on M2 to M7, resistance-aware (bdd_top_back_end.tcl), so the long
# nets already have their layers and the eco routes only the nets that it changes (0: no long-net reroute).
set eco_signal_layers {M2 M7}
set eco_reroute_span_um 0

# 1: every net loses its wires and is routed again on its guides, as in runs top-eco-2 to top-eco-6
# (85 minutes to four hours of detailed routing), in the stage's first detailed route. (0: only the
# changed nets and the nets of cells within eco_open_neighbour_um of a changed cell lose their wires;
# the eco falls back to the full route if that stops on a pin without an access point, DRT-1231.)
# In run top-eco-8 the incremental route stopped twice on DRT-1231, and the full route that followed
# in the same session began with 642 violations that it never removed, all in the north band, while
# the same full route as the session's first (top-eco-3) ended with none.
set eco_open_all_nets 1
set eco_open_neighbour_um 1.0
# If it stops so, the nets of the pins' cells that the router names lose their wires too, and it runs
# again this many times before the fallback (a routed block's eco stopped so and then routed clean).
set eco_access_retries 1

# Global route of those nets: resistance-aware layer assignment for the critical ones, with clk's setup
# uncertainty raised by this much during that route alone, so that the whole configuration bus counts
# as critical (at +222 ps, a trial global route on the ECO'd top of run top-eco-3 took the bus to M7
# with no overflow; without it, the router moved only the one bit that missed).
set eco_route_flags {-resistance_aware}
set eco_route_critical_uncertainty_ps 222

# The first row above or below a tile had its rail on the halo's edge, where the grid drops its vias,
# so that rail was fed only from the side strips (27.3 mV at the middle of the row above tile 2 in run
# top-signoff-0). The floorplan now cuts those rows, so the eco has none to clear.
set eco_clear_block_rows 0

# cells whose nets are routed again: OR2x2 _19974_ held the V0.M1.AUX.3 marker of run top-signoff-0;
# the rebuilt top is another netlist, in which that name is another cell, so none is named now
set eco_reroute_instances {}
