# Rhodesite-VCE global route set-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep signals and clocks on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve part of each layer for the detailed router
# Metal2 carries the cell pin access, so crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Find the macro rows, as spans of macros that share a vertical range
set spans [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
set rows [list]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  set last [lindex $rows end]
  if {[llength $last] && $low < [lindex $last 1]} {
    lset rows end 1 [expr {max($high, [lindex $last 1])}]
  } else {
    lappend rows $span
  }
}

# Free Metal2 beside each pair of rows that stand back to back
# No vertical wire passes over a macro, so every net between the bands above and below such a
# pair crosses in the openings beside it, where the stock reserve left too few tracks.
set gap [expr {round(20.0 * $dbu)}]
for {set index 1} {$index < [llength $rows]} {incr index} {
  lassign [lindex $rows $index-1] low_below high_below
  lassign [lindex $rows $index] low_above high_above
  if {$low_above - $high_below > $gap} {
    continue
  }
  set region [list [expr {[$core xMin] / double($dbu)}] [expr {($low_below - $gap) / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {($high_above + $gap) / double($dbu)}]]
  puts [format "route: Metal2 reserve 0.15 from %.1f to %.1f um beside back-to-back macro rows" \
    [lindex $region 1] [lindex $region 3]]
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.15
}
