source flow/platform.tcl
suppress_msg 1212

read_kit_liberty $::env(PICTURE_CORNER)
foreach file $::env(PICTURE_LIBERTY) {
  read_liberty $file
}
read_db $::env(PICTURE_ODB)

# parasitics ahead of the constraints, so that the mean clock arrival is measured on them
read_spef $::env(PICTURE_SPEF)
set ::env(SIGNOFF_MODE) $::env(PICTURE_MODE)
set ::clock_tree_built 1
read_sdc $::env(PICTURE_SDC)
set_propagated_clock [all_clocks]

set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "no setup path in $::env(PICTURE_ODB)"
}
set worst [lindex $ends 0]
set slack [get_property $worst slack]
set startpoint [get_full_name [get_property $worst startpoint]]
set endpoint_pin [get_property $worst endpoint]
set endpoint [get_full_name $endpoint_pin]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# The clock paths are read from the expanded report, since the path object holds only the data path.
# The report deletes the path objects found above.
sta::redirect_string_begin
report_checks -path_delay max -to $endpoint_pin -format full_clock_expanded -digits 2
set report [sta::redirect_string_end]
set start_instance [lindex [split $startpoint /] 0]
set role launch
set points {}
foreach line [split $report "\n"] {
  if {[string match "*data arrival time*" $line]} {
    set role capture
    continue
  }
  if {![regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+) \((\S+)\)$} $line -> arrival name cell]} continue
  lappend points [list $role $name $arrival]
  if {$role eq "launch" && [lindex [split $name /] 0] eq $start_instance} {
    set role data
  }
}

set handle [open $::env(PICTURE_OUT) w]
puts $handle "slack $slack"
puts $handle "startpoint $startpoint"
puts $handle "endpoint $endpoint"
foreach point $points {
  lassign $point role name arrival
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    set box [$term getBBox]
    puts $handle [format "%s port %s %s %s %s" $role $name $arrival [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    continue
  }
  # Brackets are escaped in flattened instance names and plain in the bus pins of a macro.
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "no pin $name of the report in the database"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set cell [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  }
  puts $handle [format "%s pin %s %s %s %s %s %s %s %s %s" $role $name $arrival [um $x] [um $y] [[$inst getMaster] getName] \
    [um [$cell xMin]] [um [$cell yMin]] [um [$cell xMax]] [um [$cell yMax]]]
}
close $handle
puts $report
