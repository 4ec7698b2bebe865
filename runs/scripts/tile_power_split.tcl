# power of each named tile's cells for one workload, with the register clock pins apart (figures in
# runs/top_signoff.rst); environment as for runs/scripts/top_power_split.tcl, plus TILES (instance names).
# Then: python3 runs/scripts/tile_power_split.py NAME:TILE ... splits the reports by unit.
source tests/gatelevel/power.tcl

set out $::env(OUT)
set name $::env(NAME)

report_power -instances [get_cells -filter "ref_name == bdd_tile" *] -digits 6 > $out/${name}_tiles.txt

set top_cells [get_cells -filter "ref_name != bdd_tile && ref_name != fakeram_256x64" *]
report_power -instances $top_cells -digits 6 > $out/${name}_top.txt

set filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*"
foreach tile $::env(TILES) {
  set cells [get_cells -filter $filter $tile/*]
  puts "split: $tile [llength $cells] cells"
  report_power -instances $cells -digits 6 > $out/${name}_${tile}.txt
}

# Register clock pins alone: every other register pin is set still afterwards, so this comes last.
foreach tile $::env(TILES) {
  set registers [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DLL*" $tile/*]
  set_power_activity -pins [get_pins -of_objects $registers -filter "lib_pin_name != CLK"] -density 0
  report_power -instances $registers -digits 6 > $out/${name}_${tile}_clock_pins.txt
}
