source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set corner WC
set_thread_count 4
read_db $build/6_final.odb
read_kit_liberty $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $build/views/bdd_tile.views.sdc
read_spef $build/6_final.spef
write_timing_model -library_name a -cell_name bdd_tile $::env(OUT)/derated.lib
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
write_timing_model -library_name a -cell_name bdd_tile $::env(OUT)/plain.lib
