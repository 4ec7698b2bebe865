source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set mode $::env(SIGNOFF_MODE)
file mkdir $build/views

# one session a mode, because a second read_sdc adds to the first
read_db $build/6_final.odb
read_kit_liberty WC
if {[info exists macro_views]} {
  foreach file [dict get $macro_views WC] {
    read_liberty $file
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc $build/views/${design}_$mode.sdc
puts "views: $build/views/${design}_$mode.sdc"
