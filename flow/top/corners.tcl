# The top's corners: the kit's cells and the macros' views as read_kit_corners reads them, except
# that a macro view with a twin for early paths (macro_min_views: corner, then pairs of view and
# twin) is read for that corner's late paths alone and its twin for the early ones. The tiles' slow
# views carry their outputs' longest paths, their slow_min twins the shortest (flow/views.tcl), so
# hold at SS is repaired on what flat timing reads. OpenSTA keeps the first library read for a
# corner's early paths, so a twin read after read_kit_corners would never be used (run min-view-read).
proc read_top_corners {corners} {
  global platform_dir macro_views macro_min_views
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [liberty_files $corner {LVT RVT SLVT}] {
      read_liberty -corner $name $file
    }
    read_macro_views $corner $name
  }
}

# the macros' views of one corner; scene is empty in a session without define_corners
proc read_macro_views {corner {scene ""}} {
  global macro_views macro_min_views
  set twins {}
  if {[info exists macro_min_views] && [dict exists $macro_min_views $corner]} {
    set twins [dict get $macro_min_views $corner]
  }
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [dict get $macro_views $corner] {
    if {[dict exists $twins $file]} {
      set twin [dict get $twins $file]
      if {![file exists $twin]} {
        error "no early view $twin for $file"
      }
      read_liberty {*}$where -max $file
      read_liberty {*}$where -min $twin
    } else {
      read_liberty {*}$where $file
    }
  }
}
