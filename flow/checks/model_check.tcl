source flow/platform.tcl
suppress_msg 1212
set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set delay $::env(CHECK_DELAY)

# libraries of the corner
foreach file [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $file
}
foreach file $::env(CHECK_MACRO_LIBERTY) {
  read_liberty $file
}

# design of the view
if {$view eq "flat"} {
  read_verilog $::env(CHECK_TILE_NETLIST)
} elseif {$view eq "tile_model"} {
  read_liberty $::env(CHECK_TILE_LIBERTY)
} elseif {$view eq "top_model"} {
  read_liberty $::env(CHECK_TOP_LIBERTY)
} else {
  error "unknown view $view"
}
if {$view eq "top_model"} {
  read_verilog $::env(CHECK_WRAPPER)
  link_design bdd_top_wrapper
  set tiles {}
} else {
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design bdd_top
  set tiles [get_cells -filter "ref_name == bdd_tile" *]
  puts "figure tiles [llength $tiles]"
}

# parasitics
# The top's SPEF goes first, because read_spef replaces a net's whole network and each tile's
# SPEF then adds its part to the net outside the tile pin.
if {$view ne "top_model"} {
  read_spef $::env(CHECK_TOP_SPEF)
  report_parasitic_annotation
}
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
  }
  report_parasitic_annotation
}

# port budgets from fixed clock arrivals
# The SDC counts its port budgets from the register nearest the mean clock arrival, which is a
# tile register in the flat design and a top register with the tiles as models. Every view takes
# the flat design's reference instead, as a plain delay from the clock source: the late arrival at
# the reference pin for max and the early one for min, which is how OpenSTA applies a reference pin.
namespace eval reference {
  variable arrival {}
  variable chosen {}
  variable measure [expr {$::view eq "flat"}]
  if {!$measure} {
    set arrival $::env(CHECK_REFERENCES)
  }
}
rename set_input_delay reference::set_input_delay
rename set_output_delay reference::set_output_delay

proc reference::port_delay {direction words} {
  variable arrival
  variable chosen
  variable measure
  set command set_${direction}_delay
  set pin ""
  set clock ""
  set sides {}
  set options {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -reference_pin { set pin [lindex $words [incr i]] }
      -clock { set clock [lindex $words [incr i]]; lappend options -clock $clock }
      -max - -min { lappend sides [string range $word 1 end] }
      default { lappend options $word }
    }
  }
  if {$clock eq ""} {
    return [$command {*}$words]
  }
  if {"-clock_fall" in $options} {
    error "$command: -clock_fall has no reference here"
  }
  if {$pin ne ""} {
    set name [get_full_name $pin]
    if {![dict exists $chosen $clock]} {
      dict set chosen $clock $name
    } elseif {[dict get $chosen $clock] ne $name} {
      error "$command: $clock has two reference pins, [dict get $chosen $clock] and $name"
    }
  }
  if {$measure && ![dict exists $arrival $clock]} {
    if {$pin eq ""} {
      error "$command: a budget on $clock without a reference pin"
    }
    dict set arrival $clock [dict create max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
  }
  if {![dict exists $arrival $clock]} {
    error "$command: no reference arrival given for $clock"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign [lrange $options end-1 end] value objects
  foreach side $sides {
    set shift [dict get $arrival $clock $side]
    if {$direction eq "output"} {
      set shift [expr {-$shift}]
    }
    $command {*}[lrange $options 0 end-2] -$side [expr {$value + $shift}] $objects
  }
}

proc set_input_delay {args} {
  reference::port_delay input $args
}

proc set_output_delay {args} {
  reference::port_delay output $args
}

# constraints of the mode
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

dict for {clock used} $reference::arrival {
  set name -
  set now {- -}
  if {[dict exists $reference::chosen $clock]} {
    set name [dict get $reference::chosen $clock]
    set pin [get_pins $name]
    set now [list [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]]
  }
  puts [format "reference %s %s %.3f %.3f %s %s" $clock $name [dict get $used max] [dict get $used min] {*}$now]
}
puts "figure wns_ps [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]"

# A path object lives only until the next search, so the worst path is kept as its slack and end points.
proc worst_path {option objects} {
  global delay
  set worst {}
  if {![llength $objects]} {
    return {}
  }
  foreach path [find_timing_paths -path_delay $delay $option $objects -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc group_line {level group paths} {
  global delay
  set worst {}
  foreach path $paths {
    if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
      set worst $path
    }
  }
  if {![llength $worst]} {
    puts "group $level $group $delay none"
    return
  }
  lassign $worst slack start end
  puts [format "group %s %s %s %.2f %s %s" $level $group $delay $slack $start $end]
}

# tile pin groups
if {"tile" in $::env(CHECK_LEVELS) && [llength $tiles]} {
  set grouped {}
  dict for {group patterns} $::env(CHECK_TILE_GROUPS) {
    set pins {}
    foreach tile $tiles {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet [get_full_name $tile]/$pattern]
      }
    }
    set pins [lsort -unique $pins]
    foreach pin $pins {
      dict set grouped [get_full_name $pin] $group
    }
    puts "pins tile $group [llength $pins]"
    group_line tile $group [list [worst_path -through $pins]]
  }
  foreach pin [get_pins -of_objects $tiles] {
    set name [get_full_name $pin]
    if {![dict exists $grouped $name] && [lindex [split $name /] end] ni $::env(CHECK_TILE_CLOCKS)} {
      puts "ungrouped tile $name"
    }
  }
}

# top port groups
if {"top" in $::env(CHECK_LEVELS) && $view ne "tile_model"} {
  set grouped {}
  dict for {group patterns} $::env(CHECK_TOP_GROUPS) {
    set ports {}
    foreach pattern $patterns {
      lappend ports {*}[get_ports -quiet $pattern]
    }
    set inputs {}
    set outputs {}
    foreach port [lsort -unique $ports] {
      dict set grouped [get_full_name $port] $group
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    puts "pins top $group [llength $inputs] [llength $outputs]"
    group_line top $group [list [worst_path -from $inputs] [worst_path -to $outputs]]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $grouped $name] && $name ni $::env(CHECK_TOP_CLOCKS)} {
      puts "ungrouped top $name"
    }
  }
}

# every pin of the top's model tied to the wrapper
if {$view eq "top_model"} {
  set model [get_cells u_top]
  puts "figure model_pins [llength [get_pins -of_objects $model]]"
  foreach pin [get_pins -of_objects $model] {
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      puts "unconnected [get_full_name $pin]"
    }
  }
}
puts "model check done"
