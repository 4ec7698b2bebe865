source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
read_kit_liberty $corner
if {[info exists macro_views]} {
  foreach file [dict get $macro_views $corner] {
    read_liberty $file
  }
}

# The models are written without the input driving cell, because write_timing_model counts
# its delay into every arc and the top times its own driver again.
set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle
set views_sdc $views/$design.views.sdc
set handle [open $views_sdc w]
foreach line $lines {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  puts $handle $line
}
close $handle

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $views_sdc
read_spef $build/6_final.spef

set tag [dict get {WC slow TC typical BC fast} $corner]
set liberty $views/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $liberty

# write_timing_model lists the supply pins as signal inputs, so they become pg_pins
set handle [open $liberty]
set text [read $handle]
close $handle
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$net getName]
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set replacement [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }" $name $pg_type $name]
  if {![regsub $pattern $text $replacement text]} {
    error "no supply pin $name in $liberty"
  }
  lappend supplies "  voltage_map($name, [expr {$type eq "POWER" ? [dict get $corner_voltage $corner] : 0}]);"
}
if {![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1[join $supplies \n]\n" text]} {
  error "no nom_voltage in $liberty"
}
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle
puts "views: $liberty"

# the tile's own power at the peak workload's input activity, for the top's IR estimate
if {$corner eq "TC"} {
  set_power_activity -input -activity $ir_input_activity
  foreach port {scan_en scan_mode rst_n} {
    set_power_activity -input_port $port -activity 0
  }
  set power [lindex [sta::design_power [sta::cmd_scene]] 3]
  set handle [open $views/${design}_power.txt w]
  puts $handle [format "%.6f" $power]
  close $handle
  puts [format "views: %s power %.2f mW at %s" $design [expr {$power * 1e3}] $corner]
}

# abstract, netlist and parasitics once, beside the slow model
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $build/6_final.spef $views/$design.spef
  puts "views: $views/$design.lef, $design.v, $design.spef"
}
