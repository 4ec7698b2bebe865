# threshold swaps on the routed and mended top: each cell keeps its footprint and pins, so no wire changes
source flow/platform.tcl
source flow/top/corners.tcl
source flow/summary.tcl
source $::env(SETTINGS)
source flow/settings/bdd_top_eco.tcl
source flow/settings/bdd_top_swap.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/5_fix.odb
read_top_corners $eco_swap_corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner [dict keys $eco_swap_corners] {
  read_spef -corner $corner $build/reports/fix.spef
}
set scan_ports [get_ports {scan_en scan_mode}]
write_summary 5_4_0_eco
set limit [sta::max_slew_check_limit]

source flow/top/swaps.tcl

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

# hold (flow/top/swaps.tcl)
hold_swaps $eco_swap_hold_target_ps $eco_swap_hold_setup_floor_ps $eco_swap_rounds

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
