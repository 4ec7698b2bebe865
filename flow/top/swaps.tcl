# Threshold swaps on a routed top: each cell keeps its footprint and pins, so no wire changes. Shared by
# the ECO (flow/top/eco.tcl), whose hold swaps come before any hold buffer, and the swap stage
# (flow/top/eco_swap.tcl). The caller sets scan_ports.

# a master's name without its threshold flavour: a swap keeps it
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t} name
  return $name
}

set swaps {}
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


# hold, with the scan ports free as in the eco's hold repair: on each path under target, the cell with
# the most setup slack over floor goes to the next slower flavour; returns the number of swaps
proc hold_swaps {target floor rounds} {
  global scan_ports
  set slower {SLVT LVT LVT RVT}
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    unset_case_analysis $scan_ports
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $target]
    # each path's cells are read out before any slack query, which can free the paths' data
    set path_items [lmap points [lmap path $paths {path_points $path}] {path_cells $points}]
    set picked [dict create]
    foreach items $path_items {
      set best ""
      set best_setup $floor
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
      incr count
    }
    puts [format "eco: hold round %d, %d paths under %.1f ps, %d cells slower, worst hold %.1f ps, worst setup %.1f ps" \
      $round [llength $path_items] $target [dict size $picked] [worst_hold] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  return $count
}
