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
foreach c {slow fast} { read_spef -corner $c $::env(PAR) }
proc st {tag} {
  puts [format "%s: latch3 %.1f latch1 %.1f latch2 %.1f wns %.1f whs %.1f latchD hold %.1f" $tag \
    [get_property [get_pins u_tile0/scan_in[3]] slack_max] [get_property [get_pins u_tile0/scan_in[1]] slack_max] \
    [get_property [get_pins u_tile0/scan_in[2]] slack_max] \
    [expr {[sta::worst_slack_cmd max]*1e12}] [expr {[sta::worst_slack_cmd min]*1e12}] [get_property [get_pins scan_lockup_core_3/D] slack_min]]
}
st base
replace_cell clkbuf_leaf_36_clk_regs BUFx8_ASAP7_75t_SL
st leaf36_SL
replace_cell clkbuf_leaf_36_clk_regs BUFx8_ASAP7_75t_L
st leaf36_back
# fall-rise asymmetry along the clock to the latch
foreach pin {clk_delay_2715587/Y clk_delay_015560/Y clkbuf_0_clk/Y clkbuf_regs_0_clk/Y clkbuf_2_1_0_clk_regs/Y clkbuf_leaf_36_clk_regs/Y scan_lockup_core_3/CLK u_tile0/clk} {
  set p [get_pins $pin]
  puts [format "arr %s rise %.1f fall %.1f" $pin [get_property $p arrival_max_rise] [get_property $p arrival_max_fall]]
}
