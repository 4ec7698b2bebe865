# slew trial (run slew-trials, runs/top_rebuild.rst): run from the checkout as
#   SETTINGS=flow/settings/bdd_top.tcl BUILD=build/bdd_top openroad -exit -no_init -threads 3 runs/scripts/slew_trials/net_layers.tcl
# with DB and SPEF set to the database and parasitics to read
source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
read_db $::env(DB)
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
foreach corner [dict keys $corners] { read_spef -corner $corner $::env(SPEF) }
foreach q [get_pins -of_objects [get_nets net12934]] { puts "[get_full_name $q] slew [get_property $q slew_max]" }
set blk [ord::get_db_block]
set dbn [$blk findNet net12934]
set len [dict create]
set dec [odb::dbWireDecoder]
$dec begin [$dbn getWire]
set layer ""
set last ""
while {1} {
  set op [$dec next]
  if {$op == $odb::dbWireDecoder_END_DECODE} break
  set l [$dec getLayer]
  if {$l ne "NULL"} { set layer [$l getName] }
  if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
    set pt [$dec getPoint]
    if {$last ne "" && [lindex $last 2] eq $layer} {
      set d [expr {abs([lindex $pt 0]-[lindex $last 0]) + abs([lindex $pt 1]-[lindex $last 1])}]
      dict incr len $layer $d
    }
    set last [list {*}[lrange $pt 0 1] $layer]
  } else { set last "" }
}
dict for {l d} $len { puts "layer $l [expr {$d/1000.0}] um" }
