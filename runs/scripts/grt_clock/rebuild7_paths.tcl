# equalizer paths into tiles 0, 3, 6 and 7 with their clocks expanded, and the worst hold endpoints, at FF (run grt-routed-7)
foreach p {eq6_sym[82] eq7_valid eq0_sym[82] eq3_sym[82]} {
  report_checks -path_delay min -from [get_ports $p] -scenes fast -format full_clock_expanded -digits 2 -no_line_splits
}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
