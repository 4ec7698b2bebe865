source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count 4
read_db $build/6_final.odb
read_kit_liberty $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $build/views/bdd_tile.views.sdc
read_spef $build/6_final.spef
foreach d {on off} {
  if {$d eq "off"} {
    foreach e {-early -late} { foreach k {-cell_delay -net_delay} { set_timing_derate $e 1.0 $k } }
  }
  foreach p {fec_valid} {
    foreach mm {max min} {
      set pe [find_timing_paths -to [get_ports $p] -path_delay $mm -sort_by_slack]
      foreach e $pe { puts "$d $p $mm slack [get_property $e slack]" }
    }
  }
  foreach p {scan_in[0] eq_valid} {
    foreach mm {max min} {
      foreach rf {-rise_from -fall_from} {
        set pe [find_timing_paths $rf [get_ports $p] -path_delay $mm -sort_by_slack]
        foreach e $pe { puts "$d $p $mm $rf slack [get_property $e slack] end [get_full_name [get_property $e endpoint]]" }
      }
    }
  }
}
report_checks -to [get_ports fec_valid] -path_delay min -format full_clock_expanded -fields {slew cap}
report_checks -from [get_ports scan_in[0]] -path_delay max -format full_clock_expanded
