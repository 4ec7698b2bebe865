source flow/platform.tcl

# typical corner, as sign-off's power
foreach file [liberty_files TC {LVT RVT SLVT}] {
  read_liberty $file
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bdd_top

set ::env(SIGNOFF_MODE) func
read_sdc constraints/bdd_top.sdc

# parasitics
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
set tiles [get_cells -filter "ref_name == bdd_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "power: [llength $tiles] tiles with parasitics"

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation

report_power -digits 6
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
puts "power: [llength $srams] grant tables"
report_power -instances $srams -digits 6
