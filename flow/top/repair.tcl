# A block's output pin without a timing arc (the tiles' tied hit_data[41]) drives its net with no slew
# that the repair can see: repair_design passes over such a driver, and sign-off then read up to 2.46 ns
# at the tile-return registers at the far end of those wires (run top-signoff-6). Each such net gets a
# buffer at the pin, and the buffer's net is cut into pieces of at most eco_block_pin_max_length_um.
proc buffer_unarced_block_outputs {block crossed micron cell max_length_um slew_margin_pct} {
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $crossed [$inst getMaster]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
      # none, or only the buffer of an earlier stage
      if {[llength $loads] == 0} continue
      if {[llength $loads] == 1 && [string match block_pin_* [get_full_name [get_cells -of_objects $loads]]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength [get_timing_edges -to $pin]] > 0} continue
      if {[llength [$net getBTerms]] > 0} {
        error "repair: [get_full_name $pin] has no timing arc and drives a port of the top"
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "repair: no location for [get_full_name $pin]"
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name block_pin_$count -net_name block_pin_${count}_net
      set buffer [get_cells block_pin_${count}*]
      if {[llength $buffer] != 1} {
        error "repair: the buffer at [get_full_name $pin] was not found"
      }
      set out [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      # repair_design passes over these nets too (its wire model saw no slew limit at the far end), so
      # the net is repaired on its own with a length limit (in meters)
      rsz::repair_net_cmd $out [expr {$max_length_um * 1e-6}] $slew_margin_pct $slew_margin_pct
      puts "repair: [get_full_name $pin] has no timing arc; buffered at the pin ([get_full_name $buffer])"
      incr count
    }
  }
  puts "repair: $count block outputs without a timing arc took a buffer at the pin"
}

# nets over the limit less the margin, after repair_design
proc slew_margin_nets {limit margin_pct} {
  set ceiling [expr {$limit * (1.0 - $margin_pct / 100.0)}]
  set nets [dict create]
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $ceiling} {
        dict set nets [get_full_name $net] $net
        break
      }
    }
  }
  return [dict values $nets]
}


# Slew and capacitance with the scan ports free, since scan_en reached tile 7 with 2.59 ns while
# func's case analysis hid it (run top-eco-9). The tiles' views limit their pins' slew, and the
# library's limit is set on the whole design as well.
proc repair_slew {block crossed micron margin_pct limit_ps pin_buffer max_length_um} {
  set scan_ports [get_ports {scan_en scan_mode}]
  set_max_transition $limit_ps [current_design]
  unset_case_analysis $scan_ports
  buffer_unarced_block_outputs $block $crossed $micron $pin_buffer $max_length_um $margin_pct
  repair_design -slew_margin $margin_pct -cap_margin $margin_pct

  # repair_design keeps a net whose wire estimate meets the margin while its routed parasitics do not
  set left [slew_margin_nets $limit_ps $margin_pct]
  foreach net $left {
    if {[llength [[sta::sta_to_db_net $net] getBTerms]] > 0} {
      error "repair: [get_full_name $net] is over the slew margin and joins a port of the top"
    }
    puts "repair: [get_full_name $net] is still over [expr {100 - $margin_pct}]% of the slew limit; cut into pieces"
    rsz::repair_net_cmd $net [expr {$max_length_um * 1e-6}] $margin_pct $margin_pct
  }
  puts "repair: [llength $left] nets cut after repair_design, [llength [slew_margin_nets $limit_ps $margin_pct]] still over the margin"
  set_case_analysis 0 $scan_ports
}

# Hold in func first, held to setup where breaks_setup is 0, since the swaps that follow cannot undo
# a hold buffer. Then with the scan ports free, so that the shift mode's paths from them are seen
# too, up to func's figure: with those ports free the repair does not protect setup (it put 68 ps on
# mac_rpt_ready's loads and took setup from -7 to -41 ps at the global route of run top-rebuild-3).
# With a prefix, an endpoint that it leaves gets a buffer of its own, so named (not after a global
# route in the session: see buffer_unarced_block_outputs).
proc repair_hold {micron margin_ps buffer breaks_setup prefix} {
  set flags [expr {$breaks_setup ? "-allow_setup_violations" : ""}]
  repair_timing -hold -hold_margin $margin_ps -setup_margin 0 {*}$flags
  set func_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set scan_margin [expr {max(0.0, min($margin_ps, $func_hold))}]
  puts [format "repair: hold %.1f ps in func; the scan ports' paths are repaired to %.1f ps" $func_hold $scan_margin]
  set scan_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_ports
  repair_timing -hold -hold_margin $scan_margin -setup_margin 0 {*}$flags
  set count 0
  set left [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0]
  if {$prefix eq ""} {
    puts "repair: [llength $left] hold endpoints left under 0 ps"
    set left {}
  }
  foreach path $left {
    set pin [get_property $path endpoint]
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 0} {
      error "repair: hold miss at [get_full_name $pin], which is no cell's pin"
    }
    lassign [[sta::sta_to_db_inst $cells] getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins $pin \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    incr count
  }
  set_case_analysis 0 $scan_ports
  puts "repair: $count hold endpoints took a buffer of their own"
}

# Every clock net and the cell that drives it derated by ratio on top of the constraints' 5% OCV, then
# each cell in cell_ratios by its own ratio, and each net into a cell of wire_ratios (cell, its clock
# pin, ratio) by the mean ratio of its cells, for the global route's estimate: see
# flow/top/clock_ratios.tcl. A calibrated cell that this build lacks keeps the common ratio.
proc derate_clock_network {block ratio cell_ratios wire_ratios} {
  set nets 0
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "derate: clock net [$net getName] is not one net in the timer"
    }
    derate_object -net_delay $sta_net $ratio
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  foreach name [dict keys $cells] {
    derate_object -cell_delay [get_cells $name] $ratio
  }
  set own 0
  set absent 0
  foreach {name cell_ratio} $cell_ratios {
    if {[$block findInst $name] eq "NULL"} {
      incr absent
      continue
    }
    derate_object -cell_delay [get_cells $name] $cell_ratio
    incr own
  }
  set sums [dict create]
  foreach {name pin wire_ratio} $wire_ratios {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      incr absent
      continue
    }
    set net [[[$inst findITerm $pin] getNet] getName]
    dict lappend sums $net $wire_ratio
  }
  dict for {net values} $sums {
    derate_object -net_delay [get_nets $net] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts [format "derate: %d clock nets and %d clock cells at %.3f; %d cells and %d nets at their own ratios, %d calibrated cells absent" \
    $nets [dict size $cells] $ratio $own [dict size $sums] $absent]
}

# one object's early and late derates: the constraints' 5% OCV times ratio
proc derate_object {kind object ratio} {
  set_timing_derate -early [expr {0.95 * $ratio}] $kind $object
  set_timing_derate -late [expr {1.05 * $ratio}] $kind $object
}
