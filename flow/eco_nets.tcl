# every net but the supplies loses its wires and keeps its guides, and the count is returned
proc open_all_nets {block} {
  set opened 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr opened
    }
  }
  return $opened
}

# Pins that the router named in DRT-1231 (no access point) in the log so far, each once.
proc access_failed_pins {log} {
  set pins {}
  if {![file readable $log]} {
    puts "eco: no log at $log to read the router's pins from"
    return $pins
  }
  set f [open $log]
  foreach line [split [read $f] "\n"] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $f
  return $pins
}
# Wires of the nets of every pin of each named pin's cell are destroyed; returns how many.
proc open_pin_nets {block pins} {
  set opened 0
  foreach pin $pins {
    # the log gives the name as the database keeps it (brackets escaped)
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco: no cell $name for pin $pin"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr opened
      }
    }
  }
  return $opened
}

# Access points are dropped, so that the router finds them afresh: the blocks' points from the
# plain-cell view crash it, as in routing. Routed afresh, every cell's points go; routed incrementally,
# only the blocks' (the kept wires end on the cells' old points, and the first incremental trial, with
# every point dropped, had 4,459 violations at 40% of its first pass).
proc drop_access_points {block {masters {}}} {
  set patterns [dict create]
  foreach inst [$block getInsts] {
    if {[llength $masters] > 0 && [lsearch -exact $masters [$inst getMaster]] < 0} continue
    set idx [$inst getPinAccessIdx]
    if {$idx >= 0} {
      dict lappend patterns [[$inst getMaster] getName] $idx
    }
  }
  dict for {name indices} $patterns {
    set master [[ord::get_db] findMaster $name]
    foreach idx [lsort -unique -integer $indices] {
      $master clearPinAccess $idx
    }
  }
  puts "eco: access points dropped on [dict size $patterns] masters"
}
