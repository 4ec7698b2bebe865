source runs/scripts/grt_clock/grclk.tcl
foreach tile {0 3 6 7} {
  set p [get_pins u_tile$tile/clk]
  puts [format "tile %d clk fast rise %.1f" $tile [get_property $p arrival_max_rise]]
}
report_checks -path_delay min -through [get_pins u_tile6/eq_valid] -scenes fast -format full_clock_expanded -digits 1
