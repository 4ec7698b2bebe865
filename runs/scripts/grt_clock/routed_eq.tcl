source flow/platform.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db build/bdd_top/5_route.odb
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
foreach c {slow fast} { read_spef -corner $c build/bdd_top/5_route.spef }
report_checks -path_delay min -through [get_pins u_tile6/eq_valid] -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
