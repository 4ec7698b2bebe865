# slew trial (run slew-trials, runs/top_rebuild.rst): run from the checkout as
#   SETTINGS=flow/settings/bdd_top.tcl BUILD=build/bdd_top openroad -exit -no_init -threads 3 runs/scripts/slew_trials/pin_buffer.tcl
source flow/platform.tcl
source flow/summary.tcl
source $::env(SETTINGS)
source flow/settings/bdd_top_eco.tcl
set build $::env(BUILD)
set_thread_count 3
read_db $build/5_route.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
mark_dont_use $dont_use
estimate_parasitics -placement
foreach corner [dict keys $corners] { read_spef -corner $corner $build/5_route.spef }
set crossed [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]
set count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $crossed [$inst getMaster]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set edges [get_timing_edges -to $pin]
    if {[llength $edges] > 0} continue
    lassign [$iterm getAvgXY] ok x y
    puts "unarced: [get_full_name $pin] net [$net getName] at [expr {$x/double($micron)}] [expr {$y/double($micron)}] loads [llength [$net getITerms]]"
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} { lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]] }
    }
    insert_buffer -buffer_cell [cell_name BUFx4f $flop_vt] -load_pins $loads \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -buffer_name eco_pin_$count -net_name eco_pin_${count}_net
    incr count
  }
}
puts "buffers at unarced pins: $count"
report_check_types -max_slew -violators
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_check_types -max_slew -violators
foreach i [get_cells eco_pin_*] { puts "[get_full_name $i] [get_property $i ref_name]" }
foreach i [get_cells eco_pin_*] {
  foreach p [get_pins -of_objects $i] {
    set n [get_nets -of_objects $p]
    puts "[get_full_name $p] [get_property $p direction] net [get_full_name $n] slew [get_property $p slew_max]"
    foreach q [get_pins -of_objects $n] { puts "   on net: [get_full_name $q]" }
  }
}
set d [get_pins {g_port[7].u_return.hit_data[41]$_DFF_P_/D}]
set n [get_nets -of_objects $d]
puts "D net [get_full_name $n]"
foreach q [get_pins -of_objects $n] { puts "   on D net: [get_full_name $q] [get_property $q direction]" }
report_net -digits 3 [get_full_name $n]
