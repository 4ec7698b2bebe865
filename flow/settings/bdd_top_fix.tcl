# routing mend on the routed top (flow/top/fix.tcl)

# Rounds of rerouting the nets that the last detailed route's violations name. The routing stage of
# run release-2 left one short on M6 between net14766 and tile 1's obstruction, on the tile's east
# edge, and the eco, which routes only the nets of the cells that it changes, kept that wire (run
# top-signoff-15). Each round costs an incremental detailed route over the whole die.
set fix_rounds 2
