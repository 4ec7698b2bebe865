# slew trial (run repeater-trial, runs/top_rebuild.rst): a repeater on the one net over the slew limit after the
# swaps, and an incremental route of the changed nets; run from the checkout, in a scratch folder that holds
# 5_swap.odb and reports/eco.spef, as
#   THREADS=6 SETTINGS=flow/settings/bdd_top.tcl BUILD=<folder> openroad -exit -no_init -threads 6 runs/scripts/slew_trials/repeater_route.tcl
source flow/platform.tcl
source $::env(SETTINGS)
source flow/settings/bdd_top_eco.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
read_db $build/5_swap.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set crossed [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
mark_dont_use $dont_use
estimate_parasitics -placement
foreach corner [dict keys $corners] { read_spef -corner $corner $build/reports/eco.spef }
report_check_types -max_slew -violators
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
foreach master $crossed { $master setType CORE }
global_route -start_incremental
foreach master $crossed { $master setType BLOCK }
set n [get_nets net12934]
rsz::repair_net_cmd $n [expr {100 * 1e-6}] 20 20
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend kept $inst }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  puts "changed: $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  puts "reroute $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach master $crossed { $master setType CORE }
set_routing_layers -signal [join $eco_signal_layers -] -clock [join $clock_layers -]
global_route -end_incremental -congestion_report_file $build/reports/congestion_fix.rpt
foreach master $crossed { $master setType BLOCK }
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach master $crossed {
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master && [$inst getPinAccessIdx] >= 0} { $master clearPinAccess [$inst getPinAccessIdx] }
  }
}
check_placement -verbose
write_db $build/5_fix_grt.odb
detailed_route -output_drc $build/reports/fix_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
write_db $build/5_fix.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/reports/fix.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/reports/fix.spef }
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
