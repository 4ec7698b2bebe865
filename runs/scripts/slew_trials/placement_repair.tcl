# slew trial (run slew-trials, runs/top_rebuild.rst): run from the checkout as
#   SETTINGS=flow/settings/bdd_top.tcl BUILD=build/bdd_top openroad -exit -no_init -threads 3 runs/scripts/slew_trials/placement_repair.tcl
source flow/platform.tcl
source flow/summary.tcl
source $::env(SETTINGS)
source flow/settings/bdd_top_eco.tcl
set build $::env(BUILD)
set_thread_count 3
read_db $build/5_route.odb
set block [ord::get_db_block]
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
mark_dont_use $dont_use
estimate_parasitics -placement
foreach corner [dict keys $corners] { read_spef -corner $corner $build/5_route.spef }
puts "== SPEF slews before"
report_check_types -max_slew -violators
foreach n [get_nets -hier *hit_data*41*] { }
puts "== estimate-only slews"
estimate_parasitics -placement
report_check_types -max_slew -violators
foreach pin [get_pins -hier */hit_data\[41\]] {
  puts "pin [get_full_name $pin] dir [get_property $pin direction]"
}
set n0 [llength [get_cells -hier *]]
repair_design -slew_margin $eco_placement_slew_margin_pct -cap_margin $eco_placement_slew_margin_pct -verbose
puts "cells added: [expr {[llength [get_cells -hier *]] - $n0}]"
estimate_parasitics -placement
foreach corner [dict keys $corners] { read_spef -corner $corner $build/5_route.spef }
puts "== after estimate repair, spef for unchanged nets"
report_check_types -max_slew -violators
