source flow/platform.tcl
source flow/summary.tcl
source flow/eco_nets.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_route.odb
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
mark_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# violations on the routed wires
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/5_route.spef
}
write_summary 5_3_0_routed
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "eco: setup $setup ps, hold $hold ps, $slews slew and $loads capacitance violations"
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0} {
  puts "eco: nothing to repair"
  write_db $build/5_eco.odb
  exit
}

# cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0 -allow_setup_violations

# hold repair can leave a few endpoints, and each of those gets a buffer of its own
set micron [$block getDbUnitsPerMicron]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
  set pin [get_property $path endpoint]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell [cell_name $hold_buffer $flop_vt] -load_pins $pin \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
  incr count
}

# legalised around the cells that stay
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell are rebuilt
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Every other net loses its wires too and is routed again on its guides, with every access point
# found afresh. Routed incrementally, with the other wires kept, the router stopped on a pin without
# an access point (DRT-1231), and with that cell's nets opened as well it kept 101 shorts and spacing
# violations on its workers' lines through all 64 passes (run release-1).
puts "eco: [open_all_nets $block] more nets lose their wires and keep their guides"
drop_access_points $block
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the eco"
}
write_db $build/5_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/reports/eco.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/reports/eco.spef
}
write_summary 5_eco
report_check_types -max_slew -max_capacitance -violators
