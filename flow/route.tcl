source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Access points that the global route found for the blocks as plain cells are dropped, since the
# detailed router crashes when it writes its own over them.
if {[info exists blocks_crossed]} {
  set block [ord::get_db_block]
  foreach name $blocks_crossed {
    set master [[ord::get_db] findMaster $name]
    set patterns {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $master} {
        lappend patterns [$inst getPinAccessIdx]
      }
    }
    foreach pattern [lsort -unique -integer $patterns] {
      $master clearPinAccess $pattern
    }
  }
}

detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build/5_route.odb

# parasitics for the eco, extracted only once the database is written, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_route.spef
