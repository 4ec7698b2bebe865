source flow/platform.tcl
source flow/summary.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(PAR) eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach c {WC BC} {
    read_spef -corner [dict get {WC slow BC fast} $c] $::env(PAR)
  }
}
proc arr {pin} {
  foreach c {slow fast} {
    set p [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $c]
    puts -nonewline " "
  }
}
foreach n {clk_trunk_root clk_trunk_0 clk_trunk_1 clk_trunk_2 clk_trunk_3 clk_trunk_4 clk_trunk_5 clk_trunk_6 clk_trunk_7 clk_branch_6 clk_branch_0} {
  set pin [get_pins $n/Y]
  set net [get_nets -of_objects $pin]
  puts [format "clk %s arrival fast %s slow %s" $n [get_property $pin arrival_max_rise] ""]
}
report_checks -path_delay min -through [get_pins u_tile6/eq_sym[81]] -scenes fast -format full_clock_expanded -fields {slew capacitance} -digits 1
report_net -digits 2 clk_trunk_3_clk
