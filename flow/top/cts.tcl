source flow/platform.tcl
source flow/top/corners.tcl
source flow/summary.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/3_place.odb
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
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_cell} {
    lappend srams $inst
  } elseif {$master eq $tile_cell} {
    lappend tiles $inst
  }
}
if {[llength $srams] != 8 || [llength $tiles] != 8} {
  error "expected 8 grant SRAMs and 8 tiles, found [llength $srams] and [llength $tiles]"
}

# The builder would hang the SRAMs on a macro tree, well ahead of the band registers that launch
# and capture their pins, and it balances eight tiles in one column poorly, so the SRAM and tile
# clock pins leave the net until the band's tree is built.
foreach inst [concat $srams $tiles] {
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $root} {
    error "[$inst getName] is not clocked by $clock_port"
  }
  $iterm disconnect
}

# band tree
set root_cell [cell_name $clock_root_buffer $flop_vt]
set buffers [lmap base $clock_buffers {cell_name $base $flop_vt}]
clock_tree_synthesis -root_buf $root_cell -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -repair_clock_nets -dont_use_dummy_load


# free-running nets of the band, from the port through the tree's buffers
set free [list $root]
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend free [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
}

# copy of a leaf's driver, fed from the same net, so that its loads keep the leaf's stage count
proc leaf_copy {net name} {
  global block
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  return $output
}

# Each SRAM joins the free-running leaf, among those driven from within reach of its clock pin,
# that clocks most of the registers launching its address, write enable and chip enable, so that
# those paths see little skew between launch and capture. Its read data has most of a cycle to
# spare. A leaf from further away would add a long unbuffered wire to the SRAM's clock. Without
# such a leaf the SRAM takes the nearest register's. The SRAM's clock pin loads a leaf as much as
# 25 registers do, so it gets a copy of the leaf's driver to itself.
set reach [expr {$sram_clock_reach * $micron}]
set sram_leaves {}
foreach inst $srams {
  set iterm [$inst findITerm clk]
  set name [$inst getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set free_names {}
  foreach net $free {
    set driver ""
    foreach net_pin [$net getITerms] {
      if {[$net_pin isOutputSignal]} {
        set driver [$net_pin getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $reach} {
      lappend free_names [$net getName]
    }
  }
  set votes [dict create]
  set sta_name [string map {\\ {}} $name]
  set inputs [get_pins [list $sta_name/addr_in* $sta_name/we_in $sta_name/ce_in]]
  if {[llength $inputs] != 10} {
    error "expected 10 address and enable pins on $name, found [llength $inputs]"
  }
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set start_inst [sta::sta_to_db_inst $start]
    if {$start_inst eq "NULL"} continue
    set clock_pin [$start_inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set clock [$clock_pin getNet]
    if {[lsearch -exact $free_names [$clock getName]] < 0} continue
    dict incr votes [$clock getName]
  }
  set best ""
  dict for {net count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $net
    }
  }
  if {$best ne ""} {
    $iterm connect [leaf_copy [$block findNet $best] clkbuf_sram_[llength $sram_leaves]]
    lappend sram_leaves $name
    puts [format "cts: %s clock on %s, with %d of its %d launching registers" $name $best \
      [dict get $votes $best] [::tcl::mathop::+ {*}[dict values $votes]]]
    continue
  }
  set x $pin_x
  set y $pin_y
  set best_distance 0
  foreach net $free {
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_sink [[$sink getInst] getName]
      }
    }
  }
  if {$best eq ""} {
    error "no free-running register leaf for $name"
  }
  $iterm connect [leaf_copy $best clkbuf_sram_[llength $sram_leaves]]
  lappend sram_leaves $name
  puts [format "cts: %s clock on %s, beside %s at %.1f um" $name [$best getName] $best_sink \
    [expr {$best_distance / double($micron)}]]
}

write_db $build/4_1_band.odb
