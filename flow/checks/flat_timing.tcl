source flow/platform.tcl
suppress_msg 1212
set corner $::env(CHECK_CORNER)
set path_count $::env(CHECK_PATHS)

set kinds {max setup min hold}

proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc path_line {group path} {
  global kinds
  puts [format "path %s %s %.1f %s %s" [dict get $kinds [$path min_max]] $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# libraries of the corner
foreach file [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $file
}
foreach file $::env(CHECK_MACRO_LIBERTY) {
  read_liberty $file
}

# The tile's own netlist is read, so that bdd_tile links to it and not to a timing model.
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design bdd_top
set tiles [get_cells -filter "ref_name == bdd_tile" *]
set tile_names [lmap tile $tiles {get_full_name $tile}]
puts "figure tiles [llength $tiles]"

# parasitics
# The top's SPEF is read first, because read_spef replaces a net's whole network, and each
# tile's SPEF read with -path then adds its part to the network of the net outside the tile pin.
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_spef $::env(CHECK_TOP_SPEF)
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}
report_parasitic_annotation

# constraints of the mode, after the parasitics so that the mean arrival is measured on them
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock label
  set pin $::clock_arrival::chosen($name)
  set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  puts [format "reference %s %s %.1f" $clock $label $latency]
}

# totals
puts "figure setup_wns_ps [in_ps [sta::worst_slack_cmd max]]"
puts "figure setup_tns_ps [in_ps [sta::total_negative_slack_cmd max]]"
puts "figure setup_failing [sta::endpoint_violation_count max]"
puts "figure hold_wns_ps [in_ps [sta::worst_slack_cmd min]]"
puts "figure hold_tns_ps [in_ps [sta::total_negative_slack_cmd min]]"
puts "figure hold_failing [sta::endpoint_violation_count min]"

# slew and capacitance against the library's limits, which reach the cells inside the tiles here
puts "figure slew_failing [sta::max_slew_violation_count]"
puts "figure capacitance_failing [sta::max_capacitance_violation_count]"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set shown 0
foreach line [split $report "\n"] {
  if {$shown < 20 && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    puts "limit $pin $limit $value $slack"
    incr shown
  }
}

set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set unconstrained [concat $unconstrained [lrange $error 1 end]]
}
puts "figure unconstrained [llength $unconstrained]"
foreach name [lrange $unconstrained 0 19] {
  puts "unconstrained $name"
}

# worst paths overall
set paths [find_timing_paths -path_delay min_max -group_path_count 1 -sort_by_slack]
foreach delay {max min} {
  foreach path $paths {
    if {[$path min_max] eq $delay} {
      path_line all $path
      break
    }
  }
}

# paths through a tile pin, in one filtered search for setup and hold
set tile_pins [get_pins -of_objects $tiles]
set paths [find_timing_paths -path_delay min_max -through $tile_pins \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach delay {max min} {
  set shown 0
  foreach path $paths {
    if {[$path min_max] ne $delay || $shown == $path_count} continue
    path_line crossing $path
    incr shown
  }
}

# paths that start and end in one tile
# Scan paths from one tile's lock-up latch into the next tile also match, so they are left out by name.
set launch {}
set capture {}
foreach pin [all_registers -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
    lappend launch $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
    lappend capture $pin
  }
}
set paths [find_timing_paths -path_delay min_max -from $launch -to $capture \
  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
foreach delay {max min} {
  foreach path $paths {
    if {[$path min_max] ne $delay} continue
    set start [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
    set end [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
    if {$start eq $end} {
      path_line inside $path
      break
    }
  }
}
puts "flat timing done"
