source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_kit_lefs
foreach file $macro_lefs {
  read_lef $file
}
read_kit_liberty WC
foreach file [dict get $macro_views WC] {
  read_liberty $file
}
read_verilog $build/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# macros by query
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}
set tile_master [$db findMaster $tile_cell]
set sram_master [$db findMaster $sram_cell]
if {$tile_master eq "NULL" || $sram_master eq "NULL"} {
  error "no LEF for $tile_cell or $sram_cell"
}
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# tile N is the one whose eq_valid comes from port eqN_valid
set tiles {}
foreach inst [instances_of $tile_cell] {
  set net [[$inst findITerm eq_valid] getNet]
  set port ""
  foreach bterm [$net getBTerms] {
    regexp {^eq([0-9]+)_valid$} [$bterm getName] -> port
  }
  if {$port eq ""} {
    error "[$inst getName] has no eqN_valid port on its eq_valid pin"
  }
  dict set tiles $port $inst
}
set tile_count [dict size $tiles]
set srams [instances_of $sram_cell]
if {$tile_count != 8 || [llength $srams] != 8} {
  error "expected 8 tiles and 8 srams, found $tile_count and [llength $srams]"
}

# outline in whole rows and sites
set site NULL
foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
proc rows {length} {
  global row_height
  return [expr {$row_height * round($length / $row_height)}]
}
proc sites {length} {
  global site_width
  return [expr {$site_width * round($length / $site_width)}]
}
set core_width [expr {$site_width * ceil(($tile_width + 2 * ($strip_width - $core_margin)) / $site_width)}]
set channel [rows $channel_height]
set tile_pitch [expr {$row_height * ceil(($tile_height + $channel) / $row_height)}]
set south [rows $south_height]
set band [rows $band_height]
set column_height [expr {$south + ($tile_count - 1) * $tile_pitch + $tile_height}]
set core_height [expr {$row_height * ceil(($column_height + $band) / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
puts [format "outline: die %.3f x %.3f um (1:%.2f), tile %.3f x %.3f um, channel %.2f um, band %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $tile_width $tile_height \
  [expr {$tile_pitch - $tile_height}] [expr {$core_height - $column_height}]]

# tiles 0 to 7 north to south, all R0, between the port buffer strips
set tile_x [sites $strip_width]
set column_base [expr {$core_margin + $south}]
dict for {port inst} $tiles {
  set y [expr {$column_base + ($tile_count - 1 - $port) * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $tile_x $y] -orientation R0
}
set tile_top [expr {$column_base + ($tile_count - 1) * $tile_pitch + $tile_height}]
set tile_east [expr {$tile_x + $tile_width}]
dict for {port inst} $tiles {
  lassign [$inst getLocation] x y
  puts [format "tile %d: %s at (%.3f, %.3f) R0" $port [$inst getName] [um $x] [um $y]]
}

# The sram pins all lie on one vertical edge. Each pair of srams faces a logic column with its pin
# edges, so the west one of a pair is mirrored when its pins are on the west edge in R0.
set pin_west [$sram_master getWidth]
set pin_east 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set box [$mterm getBBox]
  set pin_west [expr {min($pin_west, [$box xMin])}]
  set pin_east [expr {max($pin_east, [$box xMax])}]
}
if {$pin_east <= [$sram_master getWidth] / 10} {
  set pins_west 1
} elseif {$pin_west >= 9 * [$sram_master getWidth] / 10} {
  set pins_west 0
} else {
  error "$sram_cell has pins on more than one vertical edge"
}
set face_east [expr {$pins_west ? "MY" : "R0"}]
set face_west [expr {$pins_west ? "R0" : "MY"}]

# gaps across the band, by weight: outer, pin column, centre, pin column, outer
set band_base $tile_top
set band_top [expr {$core_margin + $core_height}]
set core_east [expr {$core_margin + $core_width}]
set free_width [expr {$core_width - 4 * $sram_width}]
set unit [expr {$free_width / (2 * [dict get $sram_gaps outer] + 2 * [dict get $sram_gaps column] + [dict get $sram_gaps centre])}]
foreach gap_name {outer column centre} {
  set $gap_name [expr {[dict get $sram_gaps $gap_name] * $unit}]
}
if {$column < 2 * $sram_pin_channel} {
  error [format "sram pin column %.2f um is narrower than two %.1f um pin channels" $column $sram_pin_channel]
}
set columns [list \
  [list [expr {$core_margin + $outer}] $face_east] \
  [list [expr {$core_margin + $outer + $sram_width + $column}] $face_west] \
  [list [expr {$core_margin + $outer + 2 * $sram_width + $column + $centre}] $face_east] \
  [list [expr {$core_margin + $outer + 3 * $sram_width + 2 * $column + $centre}] $face_west]]
set free_height [expr {$band_top - $band_base - 2 * $sram_height}]
set gap [expr {$free_height / 3}]
set sram_rows [list [expr {$band_base + $gap}] [expr {$band_base + 2 * $gap + $sram_height}]]
set index 0
foreach inst $srams {
  lassign [lindex $columns [expr {$index % 4}]] x orientation
  set y [lindex $sram_rows [expr {$index / 4}]]
  place_macro -macro_name [$inst getName] -location [list [sites $x] [rows $y]] -orientation $orientation
  lassign [$inst getLocation] x y
  puts [format "sram %d: %s at (%.3f, %.3f) %s" $index [$inst getName] [um $x] [um $y] [$inst getOrient]]
  incr index
}
puts [format "band: %.2f to %.2f um, sram gaps %.2f um outer, %.2f um pin column, %.2f um centre, %.2f um rows" \
  $band_base $band_top $outer $column $centre $gap]

# channels and strips take repeaters and port buffers only
set blockages {}
for {set port 1} {$port < $tile_count} {incr port} {
  set low [expr {$column_base + ($tile_count - 1 - $port) * $tile_pitch + $tile_height}]
  lappend blockages [list $core_margin $low $core_east [expr {$low + $tile_pitch - $tile_height}]]
}
lappend blockages [list $core_margin $core_margin $core_east $column_base]
lappend blockages [list $core_margin $column_base $tile_x $tile_top]
lappend blockages [list $tile_east $column_base $core_east $tile_top]
foreach region $blockages {
  create_blockage -region $region -soft
}

# pins
proc read_pin_order {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

proc track_near {layer_name along horizontal} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set pattern [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  lassign $pattern origin count step
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {round(($along * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc pin_size {layer_name length} {
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer_name] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list $length $width]
}

# west and east ports at the height of the tile pin on their net
foreach edge {west east} {
  set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  foreach name [read_pin_order flow/pins/$design.$edge.txt] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin order names $name, which is no port of the design"
    }
    set tile_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getMaster] eq $tile_master} {
        set tile_pin $iterm
      }
    }
    if {$tile_pin eq ""} {
      error "$name reaches no tile pin"
    }
    set box [$tile_pin getBBox]
    set y [track_near $pin_layer_horizontal [um [expr {([$box yMin] + [$box yMax]) / 2}]] 1]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
      -pin_size [pin_size $pin_layer_horizontal $pin_length] -force_to_die_boundary
  }
}

# north ports spread evenly, the clock in the middle slot
set names [read_pin_order flow/pins/$design.north.txt]
set first [expr {2 * $core_margin}]
set step [expr {($die_width - 2 * $first) / [llength $names]}]
set index 0
foreach name $names {
  set x [track_near $pin_layer_vertical [expr {$first + ($index + 0.5) * $step}] 0]
  incr index
  if {$name eq "-"} continue
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which is no port of the design"
  }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$die_height - $pin_length / 2}]] \
    -pin_size [lreverse [pin_size $pin_layer_vertical $pin_length]] -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is in no pin order file"
  }
}

# well taps, with the rows cut around every macro
# The rail of the first row beyond a macro's halo lies on the halo's edge, where the grid drops its
# vias (one via instead of 127 on each such rail beside tile 2), so that row is cut as well.
tapcell -distance $tap_distance \
  -tapcell_master [cell_name TAPCELL $flop_vt] \
  -endcap_master [cell_name TAPCELL $flop_vt] \
  -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height}]

write_db $build/2_1_floorplan.odb
