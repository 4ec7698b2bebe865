source flow/platform.tcl
source flow/top/corners.tcl
source flow/summary.tcl
source $::env(SETTINGS)
source flow/top/repair.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/4_cts.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set crossed [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]

read_top_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
source flow/top/layer_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
mark_dont_use $dont_use

# The estimate reads the clock trees otherwise than the routed extraction: the trunk's wires up to 1.9
# times as slow once routed, the report collector's leaf buffers 0.86 times, the clock nets overall
# 0.91 times (run clock-calibration on top-rebuild-5). That put tile 6's clock pin 38.5 ps early at FF
# and the band's budget reference 18.6 ps late, so that the equalizer inputs read +34.6 ps of hold here
# and -25.0 ps routed, and the report collector 19 ps late, so that mac_rpt_ready's paths, whose setup
# and hold windows nearly touch, took hold buffers that broke their setup (-56.5 ps in run
# top-rebuild-6a, with one ratio for every clock cell but the trunk). Every clock cell and net is
# derated by its measured ratio, on top of the constraints' 5% OCV, for this stage's repairs alone.
source flow/top/clock_ratios.tcl
derate_clock_network [ord::get_db_block] $grt_clock_ratio $grt_clock_cell_ratios $grt_clock_wire_ratios

# Tile outputs without an arc are buffered on placement estimates, since insert_buffer crashed in the
# detailed placer's legalisation once the global route had run in the session (SIGFPE in
# dpl::Opendp::pointOffMacro).
estimate_parasitics -placement
buffer_unarced_block_outputs $block $crossed $micron [cell_name $block_pin_buffer $flop_vt] $block_pin_max_length_um \
  $slew_margin_pct
detailed_placement

# The global router takes every layer over a block as blocked, even where the block's abstract
# leaves it free, so the blocks that signals must cross count as plain cells until its grid is
# set up. Their obstructions still block the layers that they name.
foreach master $crossed { $master setType CORE }
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
pin_access
if {[info exists route_critical_uncertainty_ps]} {
  raise_setup_uncertainty $route_critical_uncertainty_ps
}
if {![info exists route_flags]} {
  set route_flags {}
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/reports/congestion.rpt \
  -verbose {*}$route_flags
if {[info exists route_critical_uncertainty_ps]} {
  raise_setup_uncertainty 0
}
foreach master $crossed { $master setType BLOCK }
estimate_parasitics -global_routing
write_summary 5_1_0_global_route

# slew, tile pins included
repair_slew $block $crossed $micron $slew_margin_pct $block_input_slew_ps [cell_name $block_pin_buffer $flop_vt] \
  $block_pin_max_length_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
write_summary 5_1_1_slew

# setup, then hold in both modes
repair_timing -setup -setup_margin $setup_margin_routed_ps -repair_tns 100 -max_passes $repair_passes
repair_hold $micron $hold_margin_ps [cell_name $hold_buffer $flop_vt] $hold_breaks_setup {}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_timing.rpt
check_placement -verbose

write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
write_summary 5_1_grt
report_checks -path_delay max -fields {slew capacitance} -digits 1 > $build/reports/grt_setup.txt
report_checks -path_delay min -scenes fast -fields {slew capacitance} -digits 1 > $build/reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
