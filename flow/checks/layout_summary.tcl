source flow/platform.tcl
set_thread_count $::env(CHECK_THREADS)

read_db $::env(CHECK_ODB)
read_kit_liberty $::env(CHECK_CORNER)
foreach file $::env(CHECK_MACRO_LIBERTY) {
  read_liberty $file
}
read_spef $::env(CHECK_SPEF)
report_parasitic_annotation

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# core utilization
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square}]
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [$inst getName] [$master getName]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "figure core_um2 %.1f" $core_area]
puts [format "figure cell_um2 %.1f" $cell_area]
puts [format "figure fill_um2 %.1f" $fill_area]
puts [format "figure macro_um2 %.1f" $macro_area]

# Insertion is the mean of the early and late arrival of the rising edge, which takes out the
# 5% derates of the SDC. Clock pins of macros are listed apart from the registers.
# odb keeps the brackets of a name escaped, as get_cells takes it, and get_full_name drops them
set macro_names [lmap name [dict keys $macros] {string map {\\ ""} $name}]

proc insertion {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

foreach clock $::env(CHECK_CLOCKS) {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[file dirname [get_full_name $pin]] ni $macro_names} {
      dict lappend groups registers [insertion $pin]
    }
  }
  dict for {name master} $macros {
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        dict lappend groups $master [insertion $pin]
      }
    }
  }
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %s %s %d %.1f %.1f %.1f" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
puts "layout summary done"
