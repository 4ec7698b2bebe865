# Clock paths to each tile's clk pin at FF (hold, late capture) and SS (setup, early capture), through
# the tile's eq_valid, printed in order tile 0 fast, tile 0 slow, ..., tile 7 slow; the calibration
# (calibrate.py) reads them from a global-route session (gr.tcl) and a routed one (routed.tcl).
proc tile_clock_reports {} {
  foreach tile {0 1 2 3 4 5 6 7} {
    foreach {scene delay} {fast min slow max} {
      report_checks -path_delay $delay -through [get_pins u_tile$tile/eq_valid] -scenes $scene \
        -format full_clock_expanded -digits 2 -no_line_splits
    }
  }
}
