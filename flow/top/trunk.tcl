source flow/platform.tcl
source flow/top/corners.tcl
source flow/summary.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/4_1_band.odb
read_top_corners $corners
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
mark_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set root [$block findNet $clock_port]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    lappend tiles $inst
  }
}
set band_roots [lmap iterm [$root getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

# tile trunk
# A root beside the port drives a chain of buffers down the column, one in the channel above each
# tile over that tile's clock pin. Each drives the next and a branch buffer beside it, and the
# branch drives the tile's pin, so that padding on a branch leaves the trunk's loads alone.
proc place_buffer {inst x y} {
  global micron
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
}
proc new_buffer {name cell input} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}
set ordered [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $tiles]
set port_box [[$block findBTerm $clock_port] getBBox]
set trunk_cell [cell_name $trunk_buffer $flop_vt]
set trunk_root [new_buffer clk_trunk_root $trunk_cell $root]
place_buffer $trunk_root [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}] \
  [expr {[$port_box yMin] / double($micron) - 2 * $trunk_row_height}]
set feed [[$trunk_root findITerm Y] getNet]
set index 0
foreach inst $ordered {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {[$box xMin] / double($micron)}]
  set y [expr {[$box yMax] / double($micron) + $trunk_row_height}]
  set buffer [new_buffer clk_trunk_$index $trunk_cell $feed]
  place_buffer $buffer $x $y
  set feed [[$buffer findITerm Y] getNet]
  set branch [new_buffer clk_branch_$index [cell_name $branch_buffer $flop_vt] $feed]
  place_buffer $branch [expr {$x + 2.0}] $y
  $pin connect [[$branch findITerm Y] getNet]
  incr index
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc move_to_loads {inst} {
  set x 0
  set y 0
  set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {$iterm getInst}] $inst]
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
}

# long leaves
# The router keeps nets that reach registers on the lower layers, so leaves are judged at the
# resistance of M3 rather than of the tree's own layer. A leaf whose sinks (registers, clock gates
# and SRAMs) see too slow an edge hands half of its sinks, split along its longer side, to a copy
# of its driver, and each of the two drivers moves to the centre of its own sinks.
set_wire_rc -clock -layer $clock_leaf_layer
set splits 0
for {set round 0} {$round < $clock_leaf_rounds} {incr round} {
  estimate_parasitics -placement
  sta::find_delays
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      incr loads
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || $loads < 2 || ![llength $sinks]} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set worst 0
    foreach sink $sinks {
      set pin [get_pins [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_leaf_slew_ps} {
      lappend slow $net
    }
  }
  if {![llength $slow]} break
  foreach net $slow {
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set placed {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend placed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set copy [new_buffer clkbuf_split_$splits [[$driver getMaster] getName] [[$driver findITerm A] getNet]]
    set output [[$copy findITerm Y] getNet]
    foreach iterm [lmap entry [lrange $placed $half end] {lindex $entry 1}] {
      $iterm disconnect
      $iterm connect $output
    }
    move_to_loads $driver
    move_to_loads $copy
    incr splits
  }
  puts "cts: round $round split [llength $slow] leaves over $clock_leaf_slew_ps ps"
}
if {$round == $clock_leaf_rounds} {
  error "leaves still over $clock_leaf_slew_ps ps after $clock_leaf_rounds rounds"
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "cts: $splits leaf copies"

# clock arrivals at the slow corner, {band mean} {tile name {pin arrival}}
proc arrivals {} {
  global tile_cell
  set band {}
  set tiles [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set time [expr {[dict get $corners slow] * 1e12}]
    set inst [$pin instance]
    if {[[$inst cell] name] eq $tile_cell} {
      dict set tiles [get_full_name $inst] $time
    } else {
      lappend band $time
    }
  }
  if {![llength $band] || [dict size $tiles] != 8} {
    error "clock arrivals of [llength $band] band registers and [dict size $tiles] tiles"
  }
  return [list [expr {[::tcl::mathop::+ {*}$band] / double([llength $band])}] $tiles]
}

# tile pins padded to the latest of them
# One pad on the earliest branch measures a pad's delay, and each branch then gets the number of
# pads nearest to its lag behind the latest pin.
set pad_cell [cell_name $pad_buffer $flop_vt]
set names [lmap inst $ordered {$inst getName}]
set pads 0
proc pad {name} {
  global block micron names pad_cell pads trunk_row_height
  set index [lsearch -exact $names $name]
  set box [[[$block findInst $name] findITerm clk] getBBox]
  insert_buffer -buffer_cell $pad_cell -load_pins [get_pins clk_branch_$index/A] \
    -location [list [expr {[$box xMin] / double($micron) + 3.0 + $pads % 20}] \
      [expr {[$box yMax] / double($micron) + (1 + $pads % 2) * $trunk_row_height}]] \
    -buffer_name clk_pad_$pads -net_name clk_pad_${pads}_clk
  incr pads
}
proc pin_arrivals {} {
  lassign [arrivals] band tiles
  puts "cts: tile pins at [lmap time [dict values $tiles] {format %.1f $time}] ps"
  return $tiles
}

set tiles [pin_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $tiles]]
set earliest ""
dict for {name time} $tiles {
  if {$earliest eq "" || $time < [dict get $tiles $earliest]} {
    set earliest $name
  }
}
pad $earliest
estimate_parasitics -placement
set padded [pin_arrivals]
set pad_delay [expr {[dict get $padded $earliest] - [dict get $tiles $earliest]}]
if {$pad_delay <= 0} {
  error "a pad buffer added no delay"
}
dict for {name time} $padded {
  set count [expr {round(($latest - $time) / $pad_delay)}]
  for {set index 0} {$index < $count} {incr index} {
    pad $name
  }
}
estimate_parasitics -placement
set tiles [pin_arrivals]
set spread [expr {[tcl::mathfunc::max {*}[dict values $tiles]] - [tcl::mathfunc::min {*}[dict values $tiles]]}]
puts [format "cts: %d pad buffers of %.1f ps, tile pins within %.1f ps" $pads $pad_delay $spread]
if {$spread > $pad_delay + $pad_tolerance_ps} {
  error [format "tile pins still %.1f ps apart" $spread]
}

# band against tiles
# A tile's registers are clocked later than its pin by the tile's own insertion, read from its
# slow model, and the earlier side is delayed by buffers until the band's registers and the
# tiles' registers are clocked together at the slow corner.
set handle [open [lindex [dict get $macro_views WC] 0]]
set model [read $handle]
close $handle
set tile_insertion {}
foreach type {min max} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $model -> value]} {
    error "no ${type}_clock_tree_path in the tile's slow model"
  }
  lappend tile_insertion $value
}
set tile_insertion [expr {([lindex $tile_insertion 0] + [lindex $tile_insertion 1]) / 2.0}]

# the input of the buffer that drives a pin, since insert_buffer numbers the names that it is given
proc driver_input {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [get_pins [get_full_name [$other instance]]/A]
    }
  }
  error "no driver for [get_full_name $pin]"
}

proc balance {} {
  global band_roots balance_tolerance_ps balance_limit delays chain micron pad_cell port_box tile_insertion \
    trunk_row_height
  while 1 {
    lassign [arrivals] band tiles
    set inside [expr {[::tcl::mathop::+ {*}[dict values $tiles]] / 8.0 + $tile_insertion}]
    if {abs($band - $inside) <= $balance_tolerance_ps} break
    if {$delays == $balance_limit} {
      error [format "band %.1f ps against the tiles' %.1f ps after %d delay buffers" $band $inside $delays]
    }
    if {$band < $inside} {
      set loads $band_roots
    } else {
      set loads [get_pins clk_trunk_root/A]
    }
    insert_buffer -buffer_cell $pad_cell -load_pins $loads \
      -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron - 1.0 - $delays % 8}] \
        [expr {[$port_box yMin] / double($micron) - (3 + $delays / 8) * $trunk_row_height}]] \
      -buffer_name clk_delay_$delays -net_name clk_delay_${delays}_clk
    if {$band < $inside} {
      set band_roots [driver_input [lindex $loads 0]]
      lappend chain [get_full_name [$band_roots instance]]
    }
    incr delays
    estimate_parasitics -placement
  }
  puts [format "cts: tile insertion %.1f ps, %d delay buffers, band at %.1f ps, tile registers at %.1f ps" \
    $tile_insertion $delays $band $inside]
}

set delays 0
set chain {}
balance

# The chain passed a falling edge 52.9 ps later than a rising one at SS, which opened the band's
# negative lock-up latches late (run top-signoff-9). Its last buffer and the one halfway along
# become inverters, so that each edge runs half of the chain inverted, and the chain is balanced again.
if {[llength $chain] >= 2} {
  set inverter [$db findMaster [cell_name $delay_inverter $flop_vt]]
  foreach name [list [lindex $chain 0] [lindex $chain [expr {[llength $chain] / 2}]]] {
    [$block findInst $name] swapMaster $inverter
    puts "cts: $name to [$inverter getName]"
  }
  estimate_parasitics -placement
  balance
}
detailed_placement

# port budgets follow the tree
read_sdc $sdc_file
estimate_parasitics -placement
write_summary 4_0_tree

# setup, then hold at the fast corner
# The hold repair put in 6,333 buffers in run release-1 and stopped on RSZ-0060 (its default limit of
# 20% of the instances) at 6,757 in release-2, so the limit is raised.
repair_timing -setup -setup_margin $setup_margin_routed_ps -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 -allow_setup_violations -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_cts.odb

estimate_parasitics -placement
write_summary 4_cts
report_checks -path_delay max -fields {slew capacitance} -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes fast -fields {slew capacitance} -digits 1 > $build/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
