# last misses of the routed top, mended by ECO (flow/top/fix.tcl)

# Hold in the shift mode at FF, read as sign-off reads it, is mended to this margin by a buffer of
# this cell and threshold at the input pin of each short path's last cell. Sign-off's extraction read
# these paths 2.6 ps worse than the flow's (run top-signoff-9).
set fix_hold_margin_ps 5
set fix_hold_buffer {BUFx2 RVT}

# Rounds of the incremental route: the first routes the hold buffers' nets and the nets that the eco's
# detailed-route report names, each later one the nets that the last round's report names. The
# routing stage of run release-2 left one short on M6 between net14766 and tile 1's obstruction, on
# the tile's east edge, and the eco, which routes only the nets of the cells that it changes, kept
# that wire (run top-signoff-15). Each round costs an incremental detailed route over the whole die
# (about 35 minutes at 12 threads).
set fix_rounds 2
