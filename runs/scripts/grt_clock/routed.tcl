# routed half of the clock calibration: build/bdd_top's routed database and its extraction
source flow/platform.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db build/bdd_top/5_route.odb
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
foreach c {slow fast} { read_spef -corner $c build/bdd_top/5_route.spef }
source runs/scripts/grt_clock/clock_paths.tcl
tile_clock_reports
