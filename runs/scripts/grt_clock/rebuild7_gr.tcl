# global-route half of run grt-routed-7: build/bdd_top's global-route database routed again globally and derated as its stage does
source flow/platform.tcl
source flow/top/corners.tcl
source $::env(SETTINGS)
source flow/top/repair.tcl
set_thread_count $::env(THREADS)
read_db build/bdd_top/5_1_grt.odb
set block [ord::get_db_block]
set crossed [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]
read_top_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
puts "reference [array names ::clock_arrival::chosen]"
source $rc_script
source flow/top/layer_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
source flow/top/clock_ratios.tcl
derate_clock_network $block $grt_clock_ratio $grt_clock_cell_ratios $grt_clock_wire_ratios
foreach master $crossed { $master setType CORE }
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
pin_access
global_route -congestion_iterations $congestion_iterations {*}$route_flags
foreach master $crossed { $master setType BLOCK }
estimate_parasitics -global_routing
source runs/scripts/grt_clock/rebuild7_paths.tcl
