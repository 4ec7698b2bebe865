source flow/platform.tcl
source flow/settings/bdd_tile.tcl
read_db build/bdd_tile/6_final.odb
read_kit_corners {slow WC}
read_spef build/bdd_tile/6_final.spef
report_net -digits 3 clk
foreach port [all_inputs] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [get_nets -quiet [[$bterm getNet] getName]]
  puts [format "%s %.4f %.4f" [get_full_name $port] [expr {[$net capacitance [sta::cmd_scene] min] * 1e15}] \
    [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
}
