source flow/platform.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_kit_corners $corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
foreach c {slow fast} { read_spef -corner $c $::env(PAR) }
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
proc loc {inst} { global u; lassign [$inst getLocation] x y; return [format "(%.1f %.1f)" [expr {$x/double($u)}] [expr {$y/double($u)}]] }
foreach inst [$block getInsts] {
  if {![string match scan_lockup* [$inst getName]]} continue
  set n [$inst getName]
  set clknet [[$inst findITerm CLK] getNet]
  set drv [[$clknet getFirstOutput] getInst]
  set qpins [get_pins $n/Q]
  set p [find_timing_paths -from $qpins -path_delay max -scenes slow]
  set s [expr {[llength $p] ? [get_property [lindex $p 0] slack] : "none"}]
  set e [expr {[llength $p] ? [get_full_name [get_property [lindex $p 0] endpoint]] : ""}]
  set dp [find_timing_paths -to [get_pins $n/D] -path_delay max -scenes slow]
  set src [get_full_name [get_property [lindex $dp 0] startpoint]]
  set srcinst [$block findInst [lindex [split $src /] 0]]
  set srcclk "?"
  if {$srcinst ne "NULL" && [$srcinst findITerm CLK] ne "NULL"} {
    set sn [[$srcinst findITerm CLK] getNet]
    set srcclk "[$sn getName] drv [[[$sn getFirstOutput] getInst] getName] [loc [[$sn getFirstOutput] getInst]] arr [format %.1f [get_property [get_pins [$srcinst getName]/CLK] arrival_max_rise]]"
  }
  puts "lockup $n [[$inst getMaster] getName] at [loc $inst] clk [$clknet getName] drv [$drv getName] [loc $drv] arr_fall [format %.1f [get_property [get_pins $n/CLK] arrival_max_fall]] | Q slack [format %.1f $s] to $e | src $src [expr {$srcinst ne "NULL" ? [loc $srcinst] : ""}] $srcclk"
}
