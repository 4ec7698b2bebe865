source flow/platform.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
foreach index {0 1 2 3 4 5 6 7} {
  set p [get_pins scan_lockup_core_$index/CLK]
  puts [format "latch %d rise %.1f fall %.1f slack into tile %s" $index [get_property $p arrival_max_rise] [get_property $p arrival_max_fall] \
    [get_property [get_pins scan_lockup_core_$index/Q] slack_max]]
}
foreach scene {slow fast} {
  puts "$scene: wns [sta::worst_slack_cmd max] whs [sta::worst_slack_cmd min]"
}
