# Rhodesite-VCE placement set-up

# Buffer the scan controls, which buffer_ports skips under case analysis
foreach port {scan_mode scan_en} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Gather the always-on core_clk registers beside the clock muxes
# The registers that reach the core mux through buffers only run while the engine waits, so their
# branch toggles all the time. In one region beside the muxes it needs no long wires, and the clock
# stage needs no long chains to balance it. The region fences them in global placement only, sized
# for the registers at half density, and the clock stage finds the root point that it stores.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc buffered_sinks {net} {
  set sinks [list]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [$inst getFirstOutput] ne "NULL" &&
        [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend sinks {*}[buffered_sinks [[$inst getFirstOutput] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set core_mux [$block findInst u_clock_reset.u_core_mux.root_mux]
if {$core_mux eq "NULL"} {
  error "place: no core clock mux"
}
set always_on [list]
set area 0
foreach iterm [buffered_sinks [[$core_mux findITerm X] getNet]] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp_* [$master getName]]} {
    lappend always_on $inst
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {[llength $always_on] == 0} {
  error "place: no register on the ungated core_clk branch"
}

# Find the root point at the core_clk centroid, off any macro and its halo
set x_sum 0.0
set y_sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
set x [expr {round($x_sum / $count)}]
set y [expr {round($y_sum / $count)}]
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set halo [expr {round(25.0 * $dbu)}]
foreach box $macros {
  if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
      $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $halo : [$box yMax] + $halo}]
  }
}

# Size the region and put it on the first side of the roots that is clear of macros
# The muxes and their buffers take about 30 um east of the point, and the root gates 40 um west.
set side [expr {round(sqrt(2.0 * $area))}]
set side [expr {max($side, round(20.0 * $dbu))}]
set gap [expr {round(40.0 * $dbu)}]
set core [$block getCoreArea]
set region_box ""
foreach {x0 y0} [list [expr {$x + $gap}] [expr {$y - $side / 2}] \
                     [expr {$x - $gap - $side}] [expr {$y - $side / 2}] \
                     [expr {$x - $side / 2}] [expr {$y + $gap}] \
                     [expr {$x - $side / 2}] [expr {$y - $gap - $side}]] {
  set x1 [expr {$x0 + $side}]
  set y1 [expr {$y0 + $side}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    continue
  }
  set clear 1
  foreach box $macros {
    if {$x1 > [$box xMin] - $halo && $x0 < [$box xMax] + $halo && $y1 > [$box yMin] - $halo && $y0 < [$box yMax] + $halo} {
      set clear 0
    }
  }
  if {$clear} {
    set region_box [list $x0 $y0 $x1 $y1]
    break
  }
}
if {$region_box eq ""} {
  error "place: no room for the always-on region beside the clock roots"
}

# Create the region and its group
set region [odb::dbRegion_create $block always_on]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region always_on]
foreach inst $always_on {
  $group addInst $inst
}
odb::dbIntProperty_create $block clock_root_x $x
odb::dbIntProperty_create $block clock_root_y $y
puts [format "place: %d always-on core_clk registers in a region of %.0f um at %.1f %.1f um, clock roots at %.1f %.1f um" \
  [llength $always_on] [expr {$side / double($dbu)}] [expr {[lindex $region_box 0] / double($dbu)}] \
  [expr {[lindex $region_box 1] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
