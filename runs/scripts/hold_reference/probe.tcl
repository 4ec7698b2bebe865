# hold of one path at FF in shift on the swapped top, with the ECO's parasitics
# SETTINGS=flow/settings/bdd_top.tcl BUILD=build/bdd_top openroad -exit -no_init runs/scripts/hold_reference/probe.tcl

source flow/platform.tcl
source flow/top/corners.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count 4
read_db $build/5_swap.odb
read_top_corners {fast BC}
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef -corner fast $build/reports/eco.spef
report_checks -path_delay min -to [get_pins {g_port[5].u_ring.u_sram.u_ram/ce_in}] -digits 2
report_checks -path_delay min -group_path_count 5 -digits 2 -format end
