# routed half of run grt-routed-7: build/bdd_top's routed database and its extraction
source flow/platform.tcl
source flow/top/corners.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db build/bdd_top/5_route.odb
read_top_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
puts "reference [array names ::clock_arrival::chosen]"
foreach c [dict keys $corners] { read_spef -corner $c build/bdd_top/5_route.spef }
source runs/scripts/grt_clock/rebuild7_paths.tcl
