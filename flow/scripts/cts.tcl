# Rhodesite-VCE clock roots

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find an instance by name, and stop on a name that matches nothing
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no instance $name"
  }
  return $inst
}

# Average the clock pins of the core_clk registers and macros
set x_sum 0.0
set y_sum 0.0
set sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
if {$sinks == 0} {
  error "cts: core_clk reaches no register"
}
set x [expr {round($x_sum / $sinks)}]
set y [expr {round($y_sum / $sinks)}]
puts [format "cts: %d core_clk sinks, centroid at %.1f %.1f um" $sinks \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Move the point off any macro and its halo
# The centroid can fall on a macro row, so the roots go to the nearer row edge of the logic band.
set halo [expr {round(25.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
      $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
  }
}
puts [format "cts: clock roots at %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Place the three clock muxes side by side at the core_clk centroid
# In shift mode scan_clk leaves all three muxes at one point, which keeps its three trees alike.
set step [expr {round(8.0 * $dbu)}]
set offset 0
foreach name {u_clock_reset.u_core_mux.root_mux u_clock_reset.u_conv_mux.root_mux \
                u_clock_reset.u_host_mux.root_mux} {
  set inst [instance $name]
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus PLACED
  incr offset $step
}

# Place the root gates of the engine branches in a column beside the core_clk mux
set row_height [expr {round(3.78 * $dbu)}]
set offset $row_height
foreach name {u_clock_reset.u_fft_gate.latch_gate u_clock_reset.u_work_gate.latch_gate \
                u_clock_reset.u_mac_gate.latch_gate u_clock_reset.u_fio_gate.latch_gate \
                u_clock_reset.u_parser_gate.latch_gate} {
  set inst [instance $name]
  $inst setLocation $x [expr {$y + $offset}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset > 0 ? -$offset : -$offset + $row_height}]
}

# Legalize the moved cells
detailed_placement
check_placement
