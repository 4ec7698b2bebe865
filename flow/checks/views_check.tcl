source flow/platform.tcl
suppress_msg 1212
set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)

proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# libraries of the corner
foreach file [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $file
}
foreach file $::env(CHECK_MACRO_LIBERTY) {
  read_liberty $file
}

# design of the step
if {$step eq "liberty"} {
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design views_wrapper
} elseif {$step eq "netlist"} {
  if {$::env(CHECK_TILE_LIBERTY) ne ""} {
    read_liberty $::env(CHECK_TILE_LIBERTY)
  } elseif {$::env(CHECK_TILE_NETLIST) ne ""} {
    read_verilog $::env(CHECK_TILE_NETLIST)
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_DESIGN)
} else {
  error "unknown step $step"
}

# pins and limits of the model
# Every input is driven with a slew and every output loaded far past any limit, so that
# report_check_types lists each model pin that carries a limit, with its value.
if {$step eq "liberty"} {
  set model [get_cells u_model]
  set is_clock [dict create]
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $model]] {
    dict set is_clock [get_name $lib_pin] [get_property $lib_pin is_clock]
  }
  set clock_pins {}
  foreach pin [get_pins -of_objects $model] {
    set clock [dict get $is_clock [get_property $pin lib_pin_name]]
    puts "pin [get_property $pin lib_pin_name] [get_property $pin direction] [expr {$clock ? "clock" : "data"}]"
    if {$clock} {
      lappend clock_pins $pin
    }
  }
  foreach clock_pin $clock_pins {
    set arcs [dict create]
    foreach edge [get_timing_edges -from $clock_pin] {
      set to [get_property $edge to_pin]
      if {$to ne $clock_pin} {
        dict incr arcs [get_property $to lib_pin_name]
      }
    }
    dict for {name count} $arcs {
      puts "arc [get_property $clock_pin lib_pin_name] $name $count"
    }
  }

  set_input_transition 100000 [all_inputs]
  set_load 1000000 [all_outputs]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set kind ""
  foreach line [split $report "\n"] {
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind capacitance
    } elseif {[regexp {^u_model/(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name limit]} {
      puts "limit $kind $name $limit"
    }
  }
  set_input_transition 0 [all_inputs]
  set_load 0 [all_outputs]
}

# parasitics
# The top's SPEF is read first, because read_spef replaces a net's whole network and each
# tile's SPEF read with -path then adds its part to the net outside the tile pin.
if {$step eq "netlist"} {
  set tiles [get_cells -quiet -filter "ref_name == bdd_tile" *]
  puts "figure tiles [llength $tiles]"
  read_spef $::env(CHECK_SPEF)
  if {$::env(CHECK_TILE_SPEF) ne ""} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
    }
  }
  report_parasitic_annotation
}

# constraints of the mode
# The SDC counts its port budgets from a register inside the block. In the model that register is
# hidden, so a budget whose reference pin matches nothing is taken from the clock source instead, and
# the model's slacks are not judged.
set hidden_references 0
if {$step eq "liberty"} {
  rename set_input_delay model_set_input_delay
  rename set_output_delay model_set_output_delay
  proc port_delay {command words} {
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0 && ![llength [lindex $words $index+1]]} {
      incr ::hidden_references
      set words [lreplace $words $index $index+1]
    }
    $command {*}$words
  }
  proc set_input_delay {args} {
    port_delay model_set_input_delay $args
  }
  proc set_output_delay {args} {
    port_delay model_set_output_delay $args
  }
}
read_sdc $::env(CHECK_SDC)
puts "figure clocks [llength [all_clocks]]"
puts "figure hidden_references $hidden_references"

# totals
puts "figure setup_wns_ps [in_ps [sta::worst_slack_cmd max]]"
puts "figure setup_tns_ps [in_ps [sta::total_negative_slack_cmd max]]"
puts "figure hold_wns_ps [in_ps [sta::worst_slack_cmd min]]"
puts "figure hold_tns_ps [in_ps [sta::total_negative_slack_cmd min]]"

set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set unconstrained [concat $unconstrained [lrange $error 1 end]]
}
puts "figure unconstrained [llength $unconstrained]"
foreach name $unconstrained {
  puts "unconstrained $name"
}

# worst paths
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "path %s %.1f %s %s" $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ports with a constrained path
if {$step eq "netlist"} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    # an unconnected input reads a finite slack, so only a port with a net to a pin can be timed
    set timed 0
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {$slack ne "INF" && $slack < 1e29} {
          set timed 1
        }
      }
    }
    puts "port $name $timed"
  }

  # reference registers of the port budgets against the mean clock arrival
  foreach {clock name} $::env(CHECK_REFERENCES) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "reference $clock $name missing"
      continue
    }
    set late 0.0
    set early 0.0
    set count 0
    foreach register [all_registers -clock [get_clocks $clock] -clock_pins] {
      set late [expr {$late + [get_property $register arrival_max_rise]}]
      set early [expr {$early + [get_property $register arrival_min_rise]}]
      incr count
    }
    if {$count} {
      puts [format "reference %s %s %.1f %.1f %.1f %.1f" $clock $name [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [expr {$late / $count}] [expr {$early / $count}]]
    }
  }
}
puts "views check done"
