read_db $::env(ODB)
set_thread_count 2
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set patterns [dict create]
foreach inst [$block getInsts] {
  set idx [$inst getPinAccessIdx]
  if {$idx >= 0} { dict lappend patterns [[$inst getMaster] getName] $idx }
}
dict for {name indices} $patterns {
  set master [[ord::get_db] findMaster $name]
  foreach idx [lsort -unique -integer $indices] { $master clearPinAccess $idx }
}
puts "access points dropped on [dict size $patterns] masters"
detailed_route -output_drc $::env(OUT)_drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1
