# Rhodesite-VCE floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Measure the cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core for the planned utilization and aspect ratio
# Width is a whole number of sites and height a whole number of rows, so the
# utilization lands a little under the target.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find each store's macro by its instance path and master
proc find_macro {path master} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$path.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master under $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# Macro rows, south to north
# Each row lists its stores west to east with their master and orientation, and the gap between
# them. Pins sit on a macro's bottom edge in R0, so MX faces them north.
set ring RM_IHPSG13_2P_512x32_c2_bm_bist
set work RM_IHPSG13_1P_512x64_c2_bm_bist
set spectrum RM_IHPSG13_1P_256x48_c2_bm_bist
set line RM_IHPSG13_1P_256x64_c2_bm_bist
set rows [dict create \
  S  [list [list u_ring_adc0 $ring MX u_ring_adc1 $ring MX] 199.68] \
  M  [list [list u_ring_dac $ring R0 u_work_store.u_work $work MX] 120.0] \
  N0 [list [list u_mac_array.u_auto $spectrum R0 u_mac_array.u_cross $spectrum R0] 120.0] \
  N1 [list [list u_mac_array.u_ref $line MX u_mac_array.u_drive $line MX] 38.4] \
  N2 [list [list u_mac_array.u_frf0 $line R0 u_mac_array.u_frf1 $line R0] 38.4]]

# Share the height between the rows and the three logic bands
# Band A (converter side) gets a quarter, Band B (transform and lane front end)
# about half, Band C (lane back end) the rest. Rows N0 and N1 stand back to back,
# two cell rows apart.
set pair_gap [expr {2 * $row_height}]
set rows_height 0.0
dict for {row entry} $rows {
  set height 0.0
  foreach {path master orient} [lindex $entry 0] {
    set master [[find_macro $path $master] getMaster]
    set height [expr {max($height, [$master getHeight] / double($dbu))}]
  }
  dict set row_heights $row $height
  set rows_height [expr {$rows_height + $height}]
}
set bands [expr {$core_height - $rows_height - $pair_gap}]
if {$bands < 0} {
  error "floorplan: the macro rows need [format %.1f $rows_height] um of a [format %.1f $core_height] um core"
}
set band_a [expr {round(0.25 * $bands / $row_height) * $row_height}]
set band_b [expr {round(0.48 * $bands / $row_height) * $row_height}]
dict set row_bottoms S $core_ly
dict set row_bottoms M [expr {$core_ly + [dict get $row_heights S] + $band_a}]
dict set row_bottoms N0 [expr {[dict get $row_bottoms M] + [dict get $row_heights M] + $band_b}]
dict set row_bottoms N1 [expr {[dict get $row_bottoms N0] + [dict get $row_heights N0] + $pair_gap}]
dict set row_bottoms N2 [expr {$core_uy - [dict get $row_heights N2]}]

# Place each row centred on the core, on the site grid
# A macro that is lower than its row is pushed to the row edge that its pins face.
set middle [expr {($core_lx + $core_ux) / 2.0}]
dict for {row entry} $rows {
  lassign $entry stores gap
  set width $gap
  foreach {path master orient} $stores {
    set width [expr {$width + [[[find_macro $path $master] getMaster] getWidth] / double($dbu)}]
  }
  set x [expr {round(($middle - $width / 2.0) / $site_width) * $site_width}]
  set bottom [dict get $row_bottoms $row]
  set top [expr {$bottom + [dict get $row_heights $row]}]
  foreach {path master orient} $stores {
    set inst [find_macro $path $master]
    set master [$inst getMaster]
    set y $bottom
    if {$orient eq "MX"} {
      set y [expr {$top - [$master getHeight] / double($dbu)}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: row %-2s %-28s %s at (%.2f, %.2f)" $row [$inst getName] $orient $x $y]
    set x [expr {$x + [$master getWidth] / double($dbu) + $gap}]
  }
  set open [expr {$core_width - $width}]
  puts [format "floorplan: row %-2s %.1f um wide, %.1f um open, %d vertical tracks open on Metal2 and Metal4" \
    $row $width $open [expr {2 * int($open / 0.48)}]]
}

# Keep cells out of a halo around every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
puts "floorplan: the nets that cross each row are counted once the cells are placed, in the placement report"
