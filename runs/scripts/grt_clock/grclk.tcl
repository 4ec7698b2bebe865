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
set nets {}
foreach n {clk_trunk_root clk_trunk_0 clk_trunk_1 clk_trunk_2 clk_trunk_5 clk_trunk_6 clk_branch_6 clkbuf_0_clk clkbuf_regs_0_clk clkbuf_2_1_0_clk_regs} {
  lappend nets [get_full_name [get_nets -of_objects [get_pins $n/Y]]]
}
foreach net $nets {
  set dbnet [$block findNet $net]
  set ndr [$dbnet getNonDefaultRule]
  puts "net $net ndr [expr {$ndr eq "NULL" ? "none" : [$ndr getName]}] sigtype [$dbnet getSigType]"
  report_net -digits 2 $net
}
report_wire_length -net $nets -global_route -detailed_route -verbose
report_checks -path_delay min -through [get_pins u_tile6/eq_sym[81]] -scenes fast -format full_clock_expanded -fields {slew capacitance} -digits 1
