# eco on the routed top, from extracted parasitics (flow/top/eco.tcl)

# Setup is left to the threshold swaps that follow, which need no new wire. Slew is repaired at the
# global route with a margin for the detailed route, so the eco buffers only where the routed
# extraction misses the slew limit less 5% (for the difference between this extraction and
# sign-off's). Where nothing changes, nothing is routed again.
# Hold is repaired here too, as a second guard. On the platform's layer values the tiles' clock pins
# arrived 47 to 59 ps earlier at the global route than once routed (the trunk), so the equalizer inputs
# read +60 ps there and -5.2 ps routed (run top-rebuild-4); the global route now estimates with the
# fitted layer values (flow/top/layer_rc.tcl) and repairs hold there. Any buffer put in here costs an
# incremental route whose first two passes cover the whole die (82 minutes in run top-eco-11), so the
# margin only covers sign-off's extraction, which read those paths 2.6 ps worse than this one (run
# top-signoff-9); the threshold swaps that follow take hold on to their 5 ps target where setup allows.
# Input ports also meet the reference register that the mean clock arrival picks, and sign-off picked
# one 4.1 ps earlier at FF than this stage did, so scan_mode into SRAM 5's ce_in read +3.35 ps here
# and -0.75 ps at sign-off (run release-1). The swaps could not help, since that path was all RVT.
set eco_repair {slew hold}
set eco_setup_margin_ps 20
set eco_hold_margin_ps 7
set eco_slew_margin_pct 5
set eco_block_input_slew_ps 320
set eco_block_pin_buffer BUFx4f
set eco_block_pin_max_length_um 100
set eco_placement_slew_margin_pct 25

# Long wires on M1 in the side strips gave the configuration bus 3.2 kohm a tile (run top-route-3),
# so the eco routed on M2 and up, and gave every net whose pins lay further apart than 40 um a new route.
# The global route now routes signals on M2 to M7, resistance-aware (bdd_top_back_end.tcl), so the long
# nets already have their layers and the eco routes only the nets that it changes (0: no long-net reroute).
set eco_signal_layers {M2 M7}
set eco_reroute_span_um 0

# 0: only the changed nets, the nets of cells within eco_open_neighbour_um of a changed cell, and the
# nets whose wire the routing stage cut across their own pin lose their wires (the last kind stopped
# the incremental routes of runs top-eco-7 and top-eco-8 on DRT-1231). 1: every net loses its wires
# and is routed again on its guides (74 to 101 minutes at 12 threads).
set eco_open_all_nets 0
set eco_open_neighbour_um 1.0
# If the incremental route still stops on DRT-1231, the nets of the pins' cells that the router names lose their wires too, and it runs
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
