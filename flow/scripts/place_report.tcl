# Rhodesite-VCE placement report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Report setup at both corners
foreach corner {slow fast} {
  set slack 1e30
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  puts "place: $corner corner worst setup slack [format %.3f $slack] ns"
}
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $reports/3_place_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 3 > $reports/3_place_setup_paths.rpt

# Sum the failing endpoints by the units that launch and capture them
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}
set worst [dict create]
set count [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  set from [unit_of [get_full_name [get_property $path_end startpoint]]]
  set to [unit_of [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  set key "$from -> $to"
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
set units [open $reports/3_place_units.rpt w]
puts $units [format "%-40s %10s %9s" "launch -> capture" "worst ns" "endpoints"]
foreach key [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
  puts $units [format "%-40s %10.3f %9d" $key [dict get $worst $key] [dict get $count $key]]
}
close $units
puts "place: failing endpoints by unit in $reports/3_place_units.rpt"

# Report endpoints that no constraint reaches
check_setup -verbose -unconstrained_endpoints > $reports/3_place_unconstrained.rpt

# Count the nets that cross each macro row through its openings
# A row is the set of macros that share a vertical span. A net crosses it when
# it has pins both below and above that span.
set spans [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]]
  }
}
set rows [list]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high width
  set last [lindex $rows end]
  if {[llength $last] && $low < [lindex $last 1]} {
    set rows [lreplace $rows end end [list [lindex $last 0] [expr {max($high, [lindex $last 1])}] \
      [expr {[lindex $last 2] + $width}]]]
  } else {
    lappend rows $span
  }
}
set crossings [lrepeat [llength $rows] 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ys [list]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $ys] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set index 0
  foreach row $rows {
    if {$low < [lindex $row 0] && $high > [lindex $row 1]} {
      lset crossings $index [expr {[lindex $crossings $index] + 1}]
    }
    incr index
  }
}
set core [$block getCoreArea]
set index 0
foreach row $rows {
  set open [expr {([$core xMax] - [$core xMin] - [lindex $row 2]) / double($dbu)}]
  set tracks [expr {2 * int($open / 0.48)}]
  puts [format "place: macro row at %.0f-%.0f um: %d nets cross %.0f um of openings (%d vertical tracks, %.0f%%)" \
    [expr {[lindex $row 0] / double($dbu)}] [expr {[lindex $row 1] / double($dbu)}] \
    [lindex $crossings $index] $open $tracks [expr {100.0 * [lindex $crossings $index] / $tracks}]]
  incr index
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_place_grid_$net.rpt
}
