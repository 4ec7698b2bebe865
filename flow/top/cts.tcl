source flow/platform.tcl
source flow/summary.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/3_place.odb
read_kit_corners $corners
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

# Each SRAM joins the free-running leaf that clocks most of the registers launching its address,
# write enable and chip enable, so that those paths see no skew between launch and capture. Its
# read data has most of a cycle to spare. Without such a leaf it takes the nearest register's.
set free_names [lmap net $free {$net getName}]
foreach inst $srams {
  set iterm [$inst findITerm clk]
  set name [$inst getName]
  set votes [dict create]
  foreach start [all_fanin -to [get_pins [list $name/addr_in* $name/we_in $name/ce_in]] -startpoints_only -flat] {
    set clock [[[sta::sta_to_db_inst [$start instance]] findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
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
    $iterm connect [$block findNet $best]
    puts [format "cts: %s clock on %s, with %d of its %d launching registers" $name $best \
      [dict get $votes $best] [::tcl::mathop::+ {*}[dict values $votes]]]
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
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
  $iterm connect $best
  puts [format "cts: %s clock on %s, beside %s at %.1f um" $name [$best getName] $best_sink \
    [expr {$best_distance / double($micron)}]]
}

write_db $build/4_1_band.odb
