# threshold swaps on the routed top (flow/top/eco_swap.tcl)
# All three corners are loaded, since the thinnest hold of run top-signoff-2 was at TT
# (+0.2 ps on mac_rpt_ready's paths, +1.2 ps at FF).
set eco_swap_corners {slow WC typical TC fast BC}
# Rounds of setup swaps: in run top-eco-8 each of the last six rounds swapped one cell and gained 0.2 to
# 2.4 ps, and the tenth ended at +9.6 ps, under the 15 ps target.
set eco_swap_rounds 25
set eco_swap_setup_target_ps 15

# Paths into a tile get the models' measured optimism on top: the model check read the tiles' inputs
# at most 3.6 ps better than flat timing at SS (on top-eco-10's database, commit 9903133).
set eco_swap_block_setup_target_ps 19
set eco_swap_hold_target_ps 5

# a cell is slowed for hold only where its own setup slack exceeds this
set eco_swap_hold_setup_floor_ps 40
