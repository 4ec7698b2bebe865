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
  source flow/top/corners.tcl
  read_macro_views $corner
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

# The scan ports are left free, so that the model keeps their arcs for the shift mode; the user's
# case analysis on them disables those arcs in func.
foreach port [get_ports -quiet {scan_en scan_mode}] {
  unset_case_analysis $port
}

# The clock ports get the slew that they see in use: at the tile, that of the top's tree at the
# tiles' clock pins (38.9, 27.0 and 20.9 ps at SS, TT and FF in run top-eco-10), and at the top,
# that of the constraints' BUFx2 driver at its clock ports. With an ideal edge the tile's
# clock-to-output arcs read 6.5 to 7.9 ps faster at SS than flat timing in the top.
set clock_slews {
  bdd_tile {clk {WC 39 TC 27 BC 21}}
  bdd_top {clk {WC 27 TC 19 BC 15} pclk {WC 37 TC 25 BC 20}}
}
foreach clock [all_clocks] {
  set slew [dict get $clock_slews $design [get_name $clock] $corner]
  foreach source [get_property $clock sources] {
    set_input_transition $slew [get_ports [get_full_name $source]]
  }
}

set tag [dict get {WC slow TC typical BC fast} $corner]
set liberty $views/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $liberty

# write_timing_model leaves the derates out, and its scalar checks assume an ideal edge at the pin.
# The user derates the model's delay arcs but never its checks, and the top drives the tiles' inputs
# with 12 to 216 ps of slew at SS, so each check arc is replaced by a table over the input's slew,
# taken from the block's own derated timing: with the input delay and the uncertainty at zero, a
# setup check is the period less the pin's worst setup slack, and a hold check is the negated hold
# slack.
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set inputs {}
set periods [dict create]
foreach port [all_inputs -no_clocks] {
  set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
  if {[llength $paths] == 0} continue
  set clock [get_property [lindex $paths 0] startpoint_clock]
  set_input_delay 0 -clock $clock $port
  dict set periods [get_full_name $port] [get_property $clock period]
  lappend inputs $port
}
set_clock_uncertainty 0 [all_clocks]

# VIEWS_SLACK_AT_PIN reads each input's slack at its pin instead of searching its paths, which is
# faster for the top's 1,798 inputs and agreed within 0.001 ps on the tile.
set slack_at_pin [info exists ::env(VIEWS_SLACK_AT_PIN)]
set arcs {}
foreach slew {5 40 80 160 320} {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      if {$slack_at_pin} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
      } else {
        set setup [worst_slack -${edge}_from $port -path_delay max]
        set hold [worst_slack -${edge}_from $port -path_delay min]
      }
      if {$setup ne "" && $setup < 1e29} {
        lappend arcs [format "check %s setup_rising %s %g %.3f" $name $edge $slew [expr {[dict get $periods $name] - $setup}]]
      }
      if {$hold ne "" && $hold < 1e29} {
        lappend arcs [format "check %s hold_rising %s %g %.3f" $name $edge $slew [expr {-$hold}]]
      }
    }
  }
}
unset_timing_derate

# The model's clock-to-output arcs missed flat timing by up to 11 ps, so each table is shifted to the
# flat path at one load: the longest path in the slow view, where setup binds, and the shortest in
# the others, where hold does.
# The arrival counts from the clock's rising edge at its source, and the period goes with it for
# the arcs that launch on the falling edge.
proc output_arrival {port edge min_max} {
  set paths [find_timing_paths -unconstrained -${edge}_to $port -path_delay $min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [list $arrival [get_property [get_property $path startpoint_clock] period]]
}
# The slow view's arcs carry the longest path, so a user that times hold at SS on it never sees an
# output's shortest path: flat timing of the top missed hold at SS by 1.4 ps on u_tile1's hit_data[15]
# where sign-off, on the models, passed (run gl-eco-12). The slow session therefore also writes a
# slow_min view, the same model with each table shifted to the shortest path, which the user reads
# for the slow corner's early paths (read_liberty -min).
set load_ff 1.44
set_load $load_ff [all_outputs]
set min_arcs {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set arrival [output_arrival $port $edge [expr {$tag eq "slow" ? "max" : "min"}]]
    if {$arrival ne ""} {
      lappend arcs [format "delay %s %s %.3f %g %.3f" [get_full_name $port] $edge {*}[linsert $arrival 1 $load_ff]]
    }
    if {$tag eq "slow"} {
      set shortest [output_arrival $port $edge min]
      if {$shortest ne ""} {
        lappend min_arcs [format "delay %s %s %.3f %g %.3f" [get_full_name $port] $edge {*}[linsert $shortest 1 $load_ff]]
      }
    }
  }
}
# write_timing_model gives an input the load of its net with the cells' largest input capacitance,
# which early paths do not see: the tile's clock pin read 10.41 fF against 9.27 fF, so its branch
# buffer clocked the tile's model 3 ps later than flat timing (run gl-eco-11). Each input gets the
# range instead.
foreach port [all_inputs] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {$net eq ""} {
    error "no net on input [get_full_name $port]"
  }
  set low [expr {[$net capacitance [sta::cmd_scene] min] * 1e15}]
  set high [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  lappend arcs [format "cap %s %.4f %.4f" [get_full_name $port] $low $high]
}

set handle [open $views/${design}_$tag.arcs w]
puts $handle [join $arcs \n]
close $handle
if {$tag eq "slow"} {
  set handle [open $views/${design}_slow_min.arcs w]
  puts $handle [join [concat [lsearch -all -inline -not -glob $arcs {delay *}] $min_arcs] \n]
  close $handle
}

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

# pin limits: the cells' default_max_transition (320 ps at every corner) at the inputs, and at the
# outputs the load at which the pin's own transition reaches it
if {$tag eq "slow"} {
  set min_liberty $views/${design}_slow_min.lib
  set min_text $text
  if {![regsub "^library \\(${design}_slow\\)" $min_text "library (${design}_slow_min)" min_text]} {
    error "no library ${design}_slow in $liberty"
  }
  set handle [open $min_liberty w]
  puts -nonewline $handle $min_text
  close $handle
  exec python3 flow/liberty_limits.py $min_liberty --arcs $views/${design}_slow_min.arcs --slew-limit 320 >@ stdout
  puts "views: $min_liberty"
}
exec python3 flow/liberty_limits.py $liberty --arcs $views/${design}_$tag.arcs --slew-limit 320 >@ stdout
puts "views: $liberty"

# abstract, netlist and parasitics once, beside the slow model
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $build/6_final.spef $views/$design.spef
  puts "views: $views/$design.lef, $design.v, $design.spef"
}
