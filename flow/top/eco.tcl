# eco on the routed top: rows on the tiles' edges cleared, timing, hold in both modes and slew
# repaired from extracted parasitics, and the changed (and, if set, the long) nets routed again
source flow/platform.tcl
source flow/top/corners.tcl
source flow/summary.tcl
source $::env(SETTINGS)
source flow/settings/bdd_top_eco.tcl
source flow/settings/bdd_top_swap.tcl
source flow/top/swaps.tcl
source flow/eco_nets.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_route.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set crossed {}
if {[info exists blocks_crossed]} {
  set crossed [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]
}
read_top_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
mark_dont_use $dont_use

# Changed nets are estimated from placement, every other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/5_route.spef
}
write_summary 5_3_0_routed
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: setup $setup ps, hold $hold ps, [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations on the routed top"

# cells and places before the eco
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}

# The long nets are routed again below, so their old routes do not judge their drivers: slew and
# capacitance are first repaired on placement estimates of every net. Three long nets into tile 1,
# judged on their old routes alone, broke the slew limit on their new ones (run top-signoff-1).
# (A repair on the new global routes crashed the router, net by net or whole, in run top-eco-4.)
# Without that reroute (eco_reroute_span_um 0) every net keeps its extracted parasitics here.
if {"slew" in $eco_repair && $eco_reroute_span_um > 0} {
  estimate_parasitics -placement
  repair_design -slew_margin $eco_placement_slew_margin_pct -cap_margin $eco_placement_slew_margin_pct
  estimate_parasitics -placement
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/5_route.spef
  }
}

# rows on the tiles' edges: blocked for placement, and their cells set free to move
set blockages {}
set freed {}
set refix {}
if {$eco_clear_block_rows} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $crossed [$inst getMaster]] < 0} continue
    set box [$inst getBBox]
    # the nearest row above the tile and the nearest below it, over the tile's width
    set above {}
    set below {}
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} continue
      if {[$r yMin] >= [$box yMax] && ($above eq "" || [$r yMin] < [lindex $above 0])} {
        set above [list [$r yMin] [$r yMax]]
      }
      if {[$r yMax] <= [$box yMin] && ($below eq "" || [$r yMax] > [lindex $below 1])} {
        set below [list [$r yMin] [$r yMax]]
      }
    }
    foreach rows [list $above $below] {
      if {$rows eq ""} continue
      lassign $rows y0 y1
      set region [list [$box xMin] $y0 [$box xMax] $y1]
      lappend blockages [odb::dbBlockage_create $block {*}$region]
      foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$other getMaster] getName]]} continue
        set b [$other getBBox]
        if {[$b xMax] <= [lindex $region 0] || [$b xMin] >= [lindex $region 2]} continue
        if {[$b yMax] <= $y0 || [$b yMin] >= $y1} continue
        if {[$other getPlacementStatus] eq "FIXED"} {
          lappend refix $other
          $other setPlacementStatus PLACED
        }
        lappend freed $other
      }
    }
  }
  puts "eco: [llength $freed] cells leave the rows next to the tiles' edges, [llength $refix] of them fixed clock cells"
  if {[llength $blockages] == 0} {
    error "eco: no row lies next to a tile"
  }
}

# repair, with the tiles typed as blocks again: eco_repair lists what is repaired (slew, setup,
# hold); left empty, the threshold swaps that follow do all of the eco's work
foreach item $eco_repair {
  if {$item ni {slew setup hold}} {
    error "eco: eco_repair names $item, which is none of slew, setup and hold"
  }
}
source flow/top/repair.tcl

if {"slew" in $eco_repair} {
  repair_slew $block $crossed $micron $eco_slew_margin_pct $eco_block_input_slew_ps \
    [cell_name $eco_block_pin_buffer $flop_vt] $eco_block_pin_max_length_um
}
if {"setup" in $eco_repair} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes $repair_passes
}
# Hold takes threshold swaps first (flow/top/swaps.tcl): a swap keeps the cell's footprint and pins, so
# it routes nothing again, where any hold buffer costs an incremental route whose first two passes
# cover the whole die (82 minutes in run top-eco-12). Buffers go only where the swaps leave hold under
# the margin.
if {"hold" in $eco_repair} {
  set scan_ports [get_ports {scan_en scan_mode}]
  set count [hold_swaps $eco_hold_margin_ps $eco_swap_hold_setup_floor_ps $eco_swap_rounds]
  foreach swap $swaps {
    puts "eco: swap [join $swap { }]"
  }
  puts "eco: $count hold swaps ahead of the hold buffers"
  repair_hold $micron $eco_hold_margin_ps [cell_name $hold_buffer $flop_vt] $hold_breaks_setup eco_hold
}
if {[llength $eco_repair] == 0} {
  puts "eco: no repair (eco_repair empty)"
}

# legalised around the cells that stay
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $freed $inst] >= 0} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach inst $refix {
  $inst setPlacementStatus FIXED
}
write_summary 5_3_1_repaired

proc check_cleared_rows {block blockages micron} {
  foreach blockage $blockages {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
      set b [$inst getBBox]
      if {[$b xMax] > [$box xMin] && [$b xMin] < [$box xMax] && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax]} {
        error "eco: [$inst getName] is still in a cleared row at [expr {[$b xMin] / double($micron)}] [expr {[$b yMin] / double($micron)}]"
      }
    }
  }
}
# no cell may be left in a cleared row (the rows' tap cells stay there, so check_placement waits until
# the blockages are gone, after the global route)
check_cleared_rows $block $blockages $micron

# nets routed again: those on a new, resized or moved cell, those whose pins lie far apart, and those of the named cells
set reroute [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set reroute [$net getName] $net
  }
}
set changed [dict size $reroute]
set span [expr {$eco_reroute_span_um * $micron}]
foreach net [$block getNets] {
  if {$span <= 0} break
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { lappend ys $y }
  }
  if {[llength $ys] > 1 && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
    dict set reroute [$net getName] $net
  }
}
set long [expr {[dict size $reroute] - $changed}]
foreach name $eco_reroute_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name, named in eco_reroute_instances, is not in the design"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  grt::add_net_to_route $net
}
puts "eco: [dict size $reroute] nets routed again ($changed on changed cells, $long long ones)"

# global route of those nets alone, over the tiles as plain cells, as in the global-route stage
foreach master $crossed { $master setType CORE }
set_routing_layers -signal [join $eco_signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router gives its low-resistance layers (M6 and M7 here) to the nets that it finds critical.
# During this global route alone, the setup uncertainty of clk is raised, so that every long path of
# the configuration bus counts as critical, and not only the few that miss (run top-eco-3 left the
# bus on M3 in the side strips, at 36 ohm/um against M7's 12.5).
if {[dict size $reroute] > 0} {
  raise_setup_uncertainty $eco_route_critical_uncertainty_ps
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/reports/congestion_eco.rpt \
    -verbose {*}$eco_route_flags
  raise_setup_uncertainty 0
}

foreach master $crossed { $master setType BLOCK }
check_cleared_rows $block $blockages $micron
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
write_db $build/5_3_eco_grt.odb
if {[info exists ::env(ECO_GLOBAL_ONLY)]} {
  puts "eco: stopped after the global route (ECO_GLOBAL_ONLY)"
  exit
}

# nets whose wire ends on a gcell line across one of their own cell pins
proc boundary_cut_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  set lines_y [dict create]
  foreach y [$grid getGridY] { dict set lines_y $y 1 }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext != 0} continue
        if {[dict exists $lines_x $x]} {
          lappend ends [list $layer $x $y x]
        }
        if {[dict exists $lines_y $y]} {
          lappend ends [list $layer $x $y y]
        }
      }
    }
    if {[llength $ends] > 0 && [ends_on_own_pin $net $ends]} {
      lappend nets $net
    }
  }
  return $nets
}

proc ends_on_own_pin {net ends} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set low [odb::new_Point [$box xMin] [$box yMin]]
        set high [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $low
        $transform apply $high
        set x0 [expr {min([$low x], [$high x])}]
        set x1 [expr {max([$low x], [$high x])}]
        set y0 [expr {min([$low y], [$high y])}]
        set y1 [expr {max([$low y], [$high y])}]
        foreach end $ends {
          lassign $end layer x y line
          if {[$box getTechLayer] ne $layer} continue
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
          # only a line across the shape's length can leave every access point on one side
          if {($line eq "x" && $x1 - $x0 > $y1 - $y0) || ($line eq "y" && $y1 - $y0 > $x1 - $x0)} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

if {$eco_open_all_nets} {
  # Every other net loses its wires too and is routed again on its old guides: with only the changed
  # nets opened, the router stopped in its third pass on a pin of an untouched net (DRT-1231 in run
  # top-eco-2). The old guides may use M1, so the router gets the routing stage's layers.
  set opened [open_all_nets $block]
  puts "eco: $opened more nets lose their wires and keep their guides"
} else {
  # Incremental: besides the changed nets, only the nets of cells within eco_open_neighbour_um of a
  # changed cell lose their wires (keeping their guides), since a new cell can take the access points
  # of its neighbours' pins (DRT-1231 in run top-eco-2, where only the changed nets were opened).
  set near [expr {round($eco_open_neighbour_um * $micron)}]
  set bin [expr {20 * $micron}]
  set boxes [dict create]
  foreach inst $changed_insts {
    set b [$inst getBBox]
    set box [list [expr {[$b xMin] - $near}] [expr {[$b yMin] - $near}] [expr {[$b xMax] + $near}] [expr {[$b yMax] + $near}]]
    for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
      for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
        dict lappend boxes $i,$j $box
      }
    }
  }
  set opened 0
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set b [$inst getBBox]
    set hit 0
    foreach key [list [expr {[$b xMin] / $bin}],[expr {[$b yMin] / $bin}] [expr {[$b xMax] / $bin}],[expr {[$b yMax] / $bin}]] {
      if {![dict exists $boxes $key]} continue
      foreach box [dict get $boxes $key] {
        if {[$b xMax] > [lindex $box 0] && [$b xMin] < [lindex $box 2] && [$b yMax] > [lindex $box 1] && [$b yMin] < [lindex $box 3]} {
          set hit 1
          break
        }
      }
    }
    if {!$hit} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr opened
      }
    }
  }
  puts "eco: $opened more nets of $neighbours cells next to [llength $changed_insts] changed ones lose their wires and keep their guides"

  # The routing stage leaves some wires cut on a gcell line that crosses the net's own M2 pin shape
  # beyond the pin's last access point. A kept wire of that kind stops the incremental route in the
  # first pass whose workers start on that line (DRT-1231 on the same three SDFHx1 pins in runs
  # top-eco-7 and top-eco-8), so those nets are routed again as well.
  if {[dict size $reroute] > 0} {
    set cut 0
    foreach net [boundary_cut_nets $block] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
      }
    }
    incr opened $cut
    puts "eco: $cut nets with a wire cut across their own pin lose their wires"
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set eco_log $build/logs/5_3_eco.log

if {$eco_open_all_nets} {
  drop_access_points $block
} else {
  drop_access_points $block $crossed
}

if {[dict size $reroute] == 0 && $opened == 0} {
  puts "eco: nothing to route again"
} else {
  set route_args [list -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
  set done [expr {![catch {detailed_route {*}$route_args} message]}]
  if {!$done && ($eco_open_all_nets || ![string match *DRT-1231* $message])} {
    error $message
  }
  # A pin without an access point (DRT-1231) on a net that kept its wires: the router names the pins
  # in this stage's log. Those nets, and every net of those pins' cells, lose their wires too and the
  # incremental route runs again (eco_access_retries times); then every net is opened, as with
  # eco_open_all_nets, and routed again on its guides. A log that names no pin goes straight to that.
  for {set retry 0} {!$done && $retry < $eco_access_retries} {incr retry} {
    set pins [access_failed_pins $eco_log]
    if {[llength $pins] == 0} break
    set reopened [open_pin_nets $block $pins]
    puts "eco: the incremental route stopped on [llength $pins] pins without an access point ([join $pins {, }]);\
      $reopened more nets lose their wires, and it runs again"
    set done [expr {![catch {detailed_route {*}$route_args} message]}]
    if {!$done && ![string match *DRT-1231* $message]} {
      error $message
    }
  }
  if {!$done} {
    puts "eco: the incremental route stopped ($message); every net is routed again"
    puts "eco: [open_all_nets $block] more nets lose their wires and keep their guides"
    drop_access_points $block
    detailed_route {*}$route_args
  }
}
if {![design_is_routed]} {
  error "unrouted nets remain after the eco"
}
write_db $build/5_eco.odb

# with nothing changed, the routing stage's extraction stands
if {[llength $changed_insts] == 0 && [dict size $reroute] == 0 && $opened == 0} {
  file copy -force $build/5_route.spef $build/reports/eco.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/reports/eco.spef
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/reports/eco.spef
}
write_summary 5_eco
report_checks -path_delay max -fields {slew capacitance} -digits 1 > $build/reports/eco_setup.txt
report_checks -path_delay min -scenes fast -fields {slew capacitance} -digits 1 > $build/reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators
