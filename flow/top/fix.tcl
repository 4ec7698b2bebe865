# Last misses of the routed top, mended by ECO:
# - hold in the shift mode at FF, read as sign-off reads it: the fast corner alone, the parasitics
#   before the constraints, so that the input ports' reference register is the one that sign-off
#   picks. Each endpoint under fix_hold_margin_ps takes a buffer at the input pin of the path's
#   last cell, which delays that path's branch alone (for the scan ports, a branch that func holds
#   constant). Release-2's eco read scan_mode into SRAM 5's ce_in against a reference register 6 ps
#   earlier than sign-off's, and sign-off read -0.24 ps (run top-signoff-16).
# - routing violations: every net that the eco's detailed-route report names loses its wire and its
#   guides and is globally routed again with the new cells' nets; the detailed route runs again
#   incrementally, up to fix_rounds times, on the nets that the last report names.
# With neither, the database and its parasitics pass through unchanged. Violations that remain after
# the last round are written to reports/fix_drc.rpt and left to sign-off's routing check.
source flow/platform.tcl
source flow/top/corners.tcl
source flow/summary.tcl
source $::env(SETTINGS)
source flow/settings/bdd_top_eco.tcl
source flow/settings/bdd_top_fix.tcl
source flow/eco_nets.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# The eco writes its report only when it routes something; otherwise the routing stage's stands.
# Either report must come from the runs that wrote the eco's database, and not from an earlier build.
proc eco_report {build} {
  set log $build/logs/5_3_eco.log
  foreach file [list $log $build/5_route.odb $build/5_eco.odb] {
    if {![file exists $file]} {
      error "fix: $file is missing"
    }
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {[string match "*eco: nothing to route again*" $text]} {
    set report $build/reports/route_drc.rpt
    set after [file mtime $build/4_cts.odb]
  } else {
    set report $build/reports/eco_drc.rpt
    set after [file mtime $build/5_route.odb]
  }
  if {![file exists $report]} {
    error "fix: no detailed-route report $report"
  }
  if {[file mtime $report] < $after || [file mtime $report] > [file mtime $build/5_eco.odb]} {
    error "fix: $report is not from the runs that wrote 5_eco.odb"
  }
  return $report
}

# Violations of a detailed-route report, each as {type sources layer box}. Every line must parse.
proc read_violations {report} {
  set violations {}
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set current {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} continue
    if {[regexp {^violation type: (\S+)$} $text -> type]} {
      if {[llength $current] > 0} {
        error "fix: violation [lindex $current 0] in $report has no box"
      }
      set current [list $type {}]
    } elseif {[regexp {^srcs:(.*)$} $text -> sources] && [llength $current] == 2} {
      lset current 1 [string trim $sources]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $text \
        -> x0 y0 x1 y1 layer] && [llength $current] == 2} {
      lappend violations [list {*}$current $layer [list $x0 $y0 $x1 $y1]]
      set current {}
    } else {
      error "fix: unparsed line in $report: '$line'"
    }
  }
  if {[llength $current] > 0} {
    error "fix: violation [lindex $current 0] in $report has no box"
  }
  return $violations
}

# the nets that the violations name; a violation that names no net can't be mended here
proc violation_nets {block violations} {
  set nets [dict create]
  foreach violation $violations {
    lassign $violation type sources layer box
    set named 0
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "fix: net $name of a $type violation is not in the design"
      }
      if {[$net isSpecial]} continue
      dict set nets $name $net
      set named 1
    }
    if {!$named} {
      error "fix: the $type violation on $layer at $box names no signal net ($sources)"
    }
  }
  return $nets
}

read_db $build/5_eco.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set crossed [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]
set report [eco_report $build]
set violations [read_violations $report]
puts "fix: [llength $violations] violations in $report"

# timing as sign-off reads hold in the shift mode at FF
read_top_corners {fast BC}
read_spef -corner fast $build/reports/eco.spef
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
write_summary 5_3_2_0_eco_shift_fast

# cells and places before the mend
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set hold_buffer_cell [cell_name {*}$fix_hold_buffer]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $fix_hold_margin_ps] {
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  set end [lindex $pins end]
  set slack [get_property $path slack]
  # the input pin of the path's last cell, or the endpoint where the path has no cell before it
  set pin $end
  if {[llength $pins] >= 4} {
    set candidate [lindex $pins end-2]
    if {[llength [get_cells -quiet -of_objects $candidate]] > 0 && [get_property $candidate direction] eq "input"} {
      set pin $candidate
    }
  }
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0} {
    error "fix: hold miss at [get_full_name $end] has no cell pin to buffer"
  }
  lassign [[sta::sta_to_db_inst $cells] getLocation] x y
  puts [format "fix: hold %s ps at %s from %s: a %s at %s" $slack [get_full_name $end] \
    [get_full_name [lindex $pins 0]] $hold_buffer_cell [get_full_name $pin]]
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name fix_hold_$count -net_name fix_hold_${count}_net
  incr count
}
puts "fix: $count hold buffers under $fix_hold_margin_ps ps in shift at FF"

# legalised around the cells that stay
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
if {$count > 0} {
  detailed_placement
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed_insts $inst
}
puts "fix: [llength $changed_insts] cells new or moved"

# Nets of new and moved cells lose wires and guides, and the nets of cells within
# eco_open_neighbour_um of them lose their wires and keep their guides, as in the eco.
proc changed_nets {block insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
proc open_neighbour_nets {block insts near} {
  set opened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set b [$inst getBBox]
    foreach changed $insts {
      set c [$changed getBBox]
      if {[$b xMax] > [$c xMin] - $near && [$b xMin] < [$c xMax] + $near && [$b yMax] > [$c yMin] - $near && [$b yMin] < [$c yMax] + $near} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr opened
          }
        }
        break
      }
    }
  }
  return $opened
}
set fix_log $build/logs/5_3_2_fix.log
set round 0
set opened_total 0
while {([llength $violations] > 0 || ($round == 0 && [llength $changed_insts] > 0)) && $round < $fix_rounds} {
  incr round
  set nets [violation_nets $block $violations]
  if {$round == 1} {
    set nets [dict merge $nets [changed_nets $block $changed_insts]]
  }
  foreach violation $violations {
    puts "fix: round $round: [join $violation { }]"
  }
  # the nets lose wires and guides, and are routed globally again alone, over the tiles as plain
  # cells, as in the eco
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    grt::add_net_to_route $net
  }
  incr opened_total [dict size $nets]
  puts "fix: round $round: [dict size $nets] nets routed again ([join [dict keys $nets] {, }])"
  if {$round == 1 && [llength $changed_insts] > 0} {
    set neighbours [open_neighbour_nets $block $changed_insts [expr {round($eco_open_neighbour_um * $micron)}]]
    incr opened_total $neighbours
    puts "fix: $neighbours more nets of cells next to the new and moved ones lose their wires and keep their guides"
  }
  foreach master $crossed { $master setType CORE }
  set_routing_layers -signal [join $eco_signal_layers -] -clock [join $clock_layers -]
  dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_iterations -verbose {*}$eco_route_flags
  foreach master $crossed { $master setType BLOCK }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

  # the tiles' access points from the plain-cell view crash the router, as in the eco
  drop_access_points $block $crossed
  set fix_report $build/reports/fix_drc.rpt
  file delete -force $fix_report
  set route_args [list -output_drc $fix_report -droute_end_iter $route_end_iteration -verbose 1]
  set done [expr {![catch {detailed_route {*}$route_args} message]}]
  # a pin without an access point (DRT-1231): every net of the named pins' cells loses its wires and
  # the route runs once more, as in the eco
  if {!$done && [string match *DRT-1231* $message]} {
    set pins [access_failed_pins $fix_log]
    if {[llength $pins] == 0} {
      error "fix: the route stopped on DRT-1231 and the log names no pin"
    }
    puts "fix: [open_pin_nets $block $pins] more nets lose their wires for [join $pins {, }]"
    set done [expr {![catch {detailed_route {*}$route_args} message]}]
  }
  if {!$done} {
    error "fix: $message"
  }
  if {![file exists $fix_report]} {
    error "fix: the detailed route wrote no report $fix_report"
  }
  set violations [read_violations $fix_report]
  puts "fix: round $round left [llength $violations] violations"
}
if {![design_is_routed]} {
  error "fix: unrouted nets remain"
}
if {[llength $violations] > 0} {
  puts "fix: [llength $violations] violations remain after $round rounds; sign-off's routing check judges them"
}
write_db $build/5_fix.odb

# with no net routed again, the eco's extraction stands
if {$opened_total == 0} {
  file copy -force $build/reports/eco.spef $build/reports/fix.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/reports/fix.spef
}
read_spef -corner fast $build/reports/fix.spef
write_summary 5_3_2_fixed_shift_fast
report_checks -path_delay min -group_path_count 3 -format end -digits 2
