source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# the top finishes from its threshold swaps, which follow the eco
set input 5_eco.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set input $::env(FINISH_INPUT)
}
read_db $build/$input

# fill, in each threshold flavour for its implant
filler_placement [concat {*}[lmap vt {LVT RVT SLVT} {lmap base $fill_cells {cell_name $base $vt}}]]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the database and DEF go out ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
