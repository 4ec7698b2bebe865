read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(PICTURE_ODB) holds no global route grid"
}
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]

# capacity and usage of each gcell and routing layer, as the global router left them
set handle [open $::env(PICTURE_OUT) w]
puts $handle "grid [join [lmap x $xs {expr {$x / double($dbu)}}] ,]"
puts $handle "grid [join [lmap y $ys {expr {$y / double($dbu)}}] ,]"
set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
set columns [llength $xs]
set rows [llength $ys]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1} continue
  set capacity {}
  set usage {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend capacity [$grid getCapacity $layer $column $row]
      lappend usage [$grid getUsage $layer $column $row]
    }
  }
  if {[tcl::mathop::+ {*}$capacity] == 0} continue
  puts $handle "layer [$layer getName] [$layer getDirection] [join $capacity ,]"
  puts $handle "usage [$layer getName] [join $usage ,]"
}
close $handle
puts "congestion: $columns x $rows gcells to $::env(PICTURE_OUT)"
