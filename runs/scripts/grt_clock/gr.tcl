# global-route half of the clock calibration: build/bdd_top's global-route database, routed again
# globally as in its stage (fitted layer values), without its repairs
source flow/platform.tcl
source flow/summary.tcl
source $::env(SETTINGS)
set build build/bdd_top
set_thread_count $::env(THREADS)
read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set crossed [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
source flow/top/layer_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach master $crossed { $master setType CORE }
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations {*}$route_flags
foreach master $crossed { $master setType BLOCK }
estimate_parasitics -global_routing
source runs/scripts/grt_clock/clock_paths.tcl
tile_clock_reports
