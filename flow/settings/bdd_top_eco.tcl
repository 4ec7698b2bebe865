# eco on the routed top, from extracted parasitics (flow/top/eco.tcl)
# (these replace the eco figures that flow/settings/bdd_top_back_end.tcl still carries from the first eco script)
# Setup is repaired with 20 ps of margin, since the long nets' new routes cost the register band's
# read paths up to 16.5 ps (run top-signoff-1).
set eco_setup_margin_ps 20
set eco_hold_margin_ps 5
set eco_slew_margin_pct 10
# margin of the first slew repair, on placement estimates of every net (those estimates gave the
# three drivers of run top-signoff-1 0.257 to 0.277 ns against the limit of 0.32)
set eco_placement_slew_margin_pct 25

# Long wires on M1 in the side strips gave the configuration bus 3.2 kohm a tile (run top-route-3),
# so the eco routes on M2 and up, and gives every net whose pins lie further apart than this a new route.
set eco_signal_layers {M2 M7}
set eco_reroute_span_um 40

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

# cells whose nets are routed again: OR2x2 _19974_ held the V0.M1.AUX.3 marker of run top-signoff-0
set eco_reroute_instances {_19974_}
