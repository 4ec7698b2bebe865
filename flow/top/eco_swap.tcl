# threshold swaps on the routed top: each cell keeps its footprint and pins, so no wire changes
source flow/platform.tcl
source flow/top/corners.tcl
source flow/summary.tcl
source $::env(SETTINGS)
source flow/settings/bdd_top_eco.tcl
source flow/settings/bdd_top_swap.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_eco.odb
read_top_corners $eco_swap_corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner [dict keys $eco_swap_corners] {
  read_spef -corner $corner $build/reports/eco.spef
}
set scan_ports [get_ports {scan_en scan_mode}]
write_summary 5_4_0_eco
set limit [sta::max_slew_check_limit]

proc vt_twin {master vt} {
  global vt_tag
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_[dict get $vt_tag $vt]" name
  return $name
}

proc vt_of {master} {
  global vt_tag
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag
  dict for {vt name} $vt_tag {
    if {$name eq $tag} { return $vt }
  }
  error "eco: $master has no threshold flavour"
}

set swaps {}
proc swap_cell {cell vt reason} {
  global swaps
  set master [get_property $cell ref_name]
  set twin [vt_twin $master $vt]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  lappend swaps [list [get_full_name $cell] $master $twin $reason]
}

# the cells of a path's data arc, with their delays, flip-flops and clock gates left out; latches (the
# scan chains' lock-up latches) stay in, since a lock-up latch launches half a cycle early into the next
# tile's first scan input, and its clock-to-output was most of the one path that flat timing failed
# (-1.6 ps at SS, scan_lockup_core_1 into tile 0, run top-signoff-5), where nothing else could be swapped
# A path's points as {pin arrival} pairs. Timing queries can free the paths of a search, so every
# path of a search is read out this way before any query.
proc path_points {path} {
  return [lmap point [get_property $path points] {list [get_property $point pin] [get_property $point arrival]}]
}
proc path_cells {points {latch_leaf 0}} {
  set cells {}
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {$previous eq "" && [get_property $pin direction] eq "output"} {
      # a latch's path starts at its output: its delay counts from the opening edge at its clock pin
      # (falling for DLL, rising for DHL)
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(DLL|DHL)} $master -> kind]} {
        set edge [expr {$kind eq "DLL" ? "arrival_max_fall" : "arrival_max_rise"}]
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        set opening [get_property $clock_pin $edge]
        lappend cells [list $cell [expr {$arrival - $opening}] $pin]
        # The band tree passes a falling edge 69 ps later than a rising one at SS (53 ps of it in the
        # delay chain at its root), so a lock-up latch opens late, and its half cycle into a tile's
        # scan input was the one setup miss left after the swaps (run top-signoff-9). For setup, the
        # leaf buffer that clocks the latch is a candidate too. Its other sinks move with it, and
        # the later rounds judge the result.
        set leaf [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] \
                                                  -filter "direction == output"]]
        if {$latch_leaf && [llength $leaf] == 1 && [regexp {^BUF} [get_property $leaf ref_name]]} {
          set leaf_in [get_pins [get_full_name $leaf]/A]
          lappend cells [list $leaf [expr {$opening - [get_property $leaf_in $edge]}] \
                           [get_pins [get_full_name $leaf]/Y]]
        }
      }
    } elseif {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(SDF|DFF|ICG)} $master]} {
        lappend cells [list $cell [expr {$arrival - $previous}] $pin]
      }
    }
    set previous $arrival
  }
  return $cells
}

proc worst_hold {} {
  global scan_ports
  unset_case_analysis $scan_ports
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $scan_ports
  return $slack
}

# setup: on each path under its target, the slowest cell that is not yet SLVT goes to SLVT
set block_masters [lmap name $blocks_crossed {[ord::get_db] findMaster $name}]
proc setup_target {path} {
  global block_masters eco_swap_setup_target_ps eco_swap_block_setup_target_ps
  set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects [get_property $path endpoint]]]
  if {$inst ne "NULL" && [lsearch -exact $block_masters [$inst getMaster]] >= 0} {
    return $eco_swap_block_setup_target_ps
  }
  return $eco_swap_setup_target_ps
}

# The blocks' inputs are searched on their own: in one search under the larger target, the 500 worst
# paths were all the band's (under 45 ps but over their own 15), and the lock-up latches' paths into
# the tiles' scan inputs (34 to 38 ps on the models, run swap-dll-trial) never came up.
set block_inputs {}
foreach name $blocks_crossed {
  foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
    set block_inputs [concat $block_inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]]
  }
}
# On each path under its target, the slowest cell that is not yet SLVT is picked. Each search's paths
# are read out before the next search, which frees them.
proc pick_setup_cells {paths picked_name} {
  upvar $picked_name picked
  set short {}
  foreach path $paths {
    if {[get_property $path slack] < [setup_target $path]} {
      lappend short [path_points $path]
    }
  }
  foreach points $short {
    set best ""
    set best_delay 0
    foreach item [path_cells $points 1] {
      lassign $item cell delay
      if {[vt_of [get_property $cell ref_name]] ne "SLVT" && $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      dict set picked [get_full_name $best] $best
    }
  }
}

for {set round 0} {$round < $eco_swap_rounds} {incr round} {
  set picked [dict create]
  pick_setup_cells [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $eco_swap_setup_target_ps] picked
  if {[llength $block_inputs] > 0} {
    pick_setup_cells [find_timing_paths -path_delay max -to $block_inputs -group_path_count 500 \
                        -endpoint_path_count 1 -slack_max $eco_swap_block_setup_target_ps] picked
  }
  if {[dict size $picked] == 0} break
  dict for {name cell} $picked {
    swap_cell $cell SLVT setup
  }
  puts [format "eco: setup round %d, %d cells to SLVT, worst setup %.1f ps" $round [dict size $picked] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# hold, with the scan ports free as in the eco's hold repair: on each path under the target, the cell
# with the most setup slack goes to the next slower flavour, and back if setup then drops under its target
set slower {SLVT LVT LVT RVT}
for {set round 0} {$round < $eco_swap_rounds} {incr round} {
  unset_case_analysis $scan_ports
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
               -slack_max $eco_swap_hold_target_ps]
  # each path's cells are read out before any slack query, which can free the paths' data
  set path_items [lmap points [lmap path $paths {path_points $path}] {path_cells $points}]
  set picked [dict create]
  foreach items $path_items {
    set best ""
    set best_setup $eco_swap_hold_setup_floor_ps
    foreach item $items {
      lassign $item cell delay pin
      if {![dict exists $slower [vt_of [get_property $cell ref_name]]]} continue
      set setup [sta::time_sta_ui [get_property $pin slack_max]]
      if {$setup > $best_setup} {
        set best $cell
        set best_setup $setup
      }
    }
    if {$best ne ""} {
      dict set picked [get_full_name $best] $best
    }
  }
  set_case_analysis 0 $scan_ports
  if {[dict size $picked] == 0} break
  dict for {name cell} $picked {
    swap_cell $cell [dict get $slower [vt_of [get_property $cell ref_name]]] hold
  }
  puts [format "eco: hold round %d, %d paths under %.1f ps, %d cells slower, worst hold %.1f ps, worst setup %.1f ps" \
    $round [llength $path_items] $eco_swap_hold_target_ps [dict size $picked] [worst_hold] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# slew: the driver of each pin over the limit less the margin goes to SLVT
set ceiling [expr {$limit * (1.0 - $eco_slew_margin_pct / 100.0)}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[catch {vt_of $master} vt] || $vt eq "SLVT"} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $ceiling} {
      swap_cell $cell SLVT slew
      break
    }
  }
}

foreach swap $swaps {
  puts "eco: swap [join $swap { }]"
}
puts "eco: [llength $swaps] cells swapped"
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps (scan ports free), %d slew violations" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [worst_hold] [sta::max_slew_violation_count]]
write_db $build/5_swap.odb
write_summary 5_swap
report_checks -path_delay max -fields {slew capacitance} -digits 1 > $build/reports/swap_setup.txt
report_checks -path_delay min -fields {slew capacitance} -digits 1 > $build/reports/swap_hold.txt
