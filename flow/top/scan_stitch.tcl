source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc required_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    $iterm disconnect
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUFx* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    } else {
      error "[$net getName] is driven by [$driver getName] ($master), not by a constant"
    }
  }
}

proc is_first_stage {inst} {
  global sync_first_stage
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# the port that a clock pin is fed from, through buffers and clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [[$driver findITerm CLK] getNet]]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      return [clock_root [[$driver findITerm A] getNet]]
    }
    error "clock net [$net getName] is driven by [$driver getName] ($master)"
  }
  error "clock net [$net getName] has no driver"
}

# one column of the band a chain, west to east, each snaking from the north edge to the south edge
proc snake {flops columns} {
  global scan_band
  set band [expr {round($scan_band * 1000)}]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set orders {}
  for {set column 0} {$column < $columns} {incr column} {
    set keyed {}
    foreach flop [lrange $flops [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]] {
      lassign $flop inst x y
      set row [expr {-($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    # a chain must not end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [is_first_stage [lindex $order $end]]} {
      incr end -1
    }
    lappend orders [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }
  return $orders
}

# stitch a segment from the net given, closed by a lock-up latch on the last flop's clock
proc stitch {name first_net order {last_net NULL}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  global lockup_latch flop_vt
  set previous $first_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  set last [lindex $order end]
  if {[is_first_stage $last]} {
    error "$name ends on the synchronizer stage [$last getName]"
  }
  set latch [odb::dbInst_create $block [$db findMaster [cell_name $lockup_latch $flop_vt]] scan_lockup_$name]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block scan_$name]
  }
  [$latch findITerm Q] connect $last_net
  puts "scan: $name has [llength $order] flops, from [[lindex $order 0] getName] to [$last getName]"
  return $last_net
}

# flops by clock port and location
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_base}x* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from $root"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# tile N is the one on port eqN_valid
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  foreach bterm [[[$inst findITerm eq_valid] getNet] getBTerms] {
    if {[regexp {^eq([0-9]+)_valid$} [$bterm getName] -> port]} {
      dict set tiles $port $inst
    }
  }
}
set first_tile [dict get $tiles 0]

# chains 0 to 7, a band segment each ahead of the tiles
set core_chains 0
foreach iterm [$first_tile getITerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName]]} {
    incr core_chains
  }
}
set chain 0
foreach order [snake [dict get $domains clk] $core_chains] {
  set tile_pin [$first_tile findITerm scan_in\[$chain\]]
  set port [port_net scan_in\[$chain\]]
  if {[$tile_pin getNet] ne $port} {
    error "scan_in\[$chain\] does not reach [$first_tile getName] directly"
  }
  $tile_pin disconnect
  $tile_pin connect [stitch core_$chain $port $order]
  incr chain
}

# chain 8, the pclk flops
set apb_chain $core_chains
set order [lindex [snake [dict get $domains pclk] 1] 0]
# the tie cell, and the port buffer behind it, that held the port low in the netlist go
set out_net [port_net scan_out\[$apb_chain\]]
remove_constant_driver $out_net
if {[llength [$out_net getITerms]]} {
  error "scan_out\[$apb_chain\] has loads besides its constant driver"
}
stitch apb_$apb_chain [port_net scan_in\[$apb_chain\]] $order $out_net

# The tiles take scan_en 40% into the period and lie up to the column's length away, so they get a
# branch of their own from the port, apart from the band's thousands of scan enable pins. Their
# scan_mode pins get one too, apart from the band's SRAM enables.
foreach {port name} {scan_en scan_enable scan_mode scan_mode} {
  set port_net [port_net $port]
  set tile_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$first_tile getMaster]} {
      lappend tile_pins $iterm
    }
  }
  set branch [odb::dbInst_create $block [$db findMaster [cell_name $scan_enable_root_buffer $flop_vt]] ${name}_tile_buffer]
  set branch_net [odb::dbNet_create $block ${name}_tiles]
  [$branch findITerm A] connect $port_net
  [$branch findITerm Y] connect $branch_net
  foreach iterm $tile_pins {
    $iterm disconnect
    $iterm connect $branch_net
  }
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $branch setLocation [$port_box xMin] [expr {[$port_box yMin] - 5 * [$block getDbUnitsPerMicron]}]
  $branch setPlacementStatus PLACED
  puts "scan: $port branch to [llength $tile_pins] tile pins"
}
set scan_enable [port_net scan_en]

# The resizer buffers a net of this fanout as a chain across the band, so the band's scan enable
# pins get a tree split into quarters by location, and its nets are left alone by later repair.
proc tree_buffer {master name x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  return [list [$inst findITerm A] $x $y]
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc halves {sinks index} {
  set sorted [lsort -real -index $index $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc enable_tree {sinks prefix} {
  global scan_enable_leaf scan_enable_leaf_buffer scan_enable_branch_buffer flop_vt
  set db [ord::get_db]
  lassign [centre $sinks] x y
  if {[llength $sinks] <= $scan_enable_leaf} {
    set loads [lmap sink $sinks {lindex $sink 0}]
    return [tree_buffer [$db findMaster [cell_name $scan_enable_leaf_buffer $flop_vt]] $prefix $x $y $loads]
  }
  set children {}
  set quarter 0
  foreach half [halves $sinks 1] {
    foreach part [halves $half 2] {
      lappend children [enable_tree $part ${prefix}_$quarter]
      incr quarter
    }
  }
  set loads [lmap child $children {lindex $child 0}]
  return [tree_buffer [$db findMaster [cell_name $scan_enable_branch_buffer $flop_vt]] $prefix $x $y $loads]
}

set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $branch} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm $x $y]
}
set root [lindex [enable_tree $sinks scan_enable_tree] 0]
$root connect $scan_enable
puts "scan: enable tree over [llength $sinks] band pins"

write_db $build/3_2_scan_stitch.odb
