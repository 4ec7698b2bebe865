set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set vt_tag [dict create LVT L RVT R SLVT SL]
set corner_tag [dict create WC SS TC TT BC FF]
set corner_temperature [dict create WC 100 TC 0 BC 25]
set corner_voltage [dict create WC 0.63 TC 0.70 BC 0.77]

proc liberty_files {corner vts} {
  global lib_dir corner_tag
  set process [dict get $corner_tag $corner]
  set files {}
  foreach vt $vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach file $files {
    if {![file exists $file]} { error "missing liberty $file" }
  }
  return $files
}

proc cell_lef_files {vts} {
  global platform_dir vt_tag
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc cell_name {base vt} {
  global vt_tag
  return ${base}_ASAP7_75t_[dict get $vt_tag $vt]
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site_name asap7sc7p5t

proc read_kit_lefs {} {
  global tech_lef
  read_lef $tech_lef
  foreach file [cell_lef_files {LVT RVT SLVT}] {
    read_lef $file
  }
}

proc read_kit_liberty {corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach file [liberty_files $corner {LVT RVT SLVT}] {
    read_liberty $file
  }
}

proc mark_dont_use {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# one scene a corner, as {name corner name corner ...}
proc read_kit_corners {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [liberty_files $corner {LVT RVT SLVT}] {
      read_liberty -corner $name $file
    }
    if {[info exists ::macro_views]} {
      foreach file [dict get $::macro_views $corner] {
        read_liberty -corner $name $file
      }
    }
  }
}

# clk's setup uncertainty as the SDC sets it, raised by extra_ps (0 restores it)
proc raise_setup_uncertainty {extra_ps} {
  global sdc_file clock_port
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]$} $text -> uncertainty]} {
    error "no setup uncertainty for all clocks in $sdc_file"
  }
  set_clock_uncertainty -setup [expr {$uncertainty + $extra_ps}] [get_clocks $clock_port]
}
