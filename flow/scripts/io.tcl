# Rhodesite-VCE pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Collect ports by pattern
proc ports_matching {patterns} {
  set names [list]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "io: no port matches $patterns"
  }
  return $names
}

# Find a macro's box in um
proc macro_box {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$path.*" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "io: no macro under $path"
}

# Find a clock's sink centroid
proc sink_centroid {clock} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "io: $clock reaches no register"
  }
  return [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]]
}

# Keep a bus in bit order
proc bus {region name width} {
  set names [list]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  set_io_pin_constraint -region $region -pin_names $names -group -order
}

# Pin a clock to 4 um
proc clock_pin {name side position low high} {
  set position [expr {min(max($position, $low + 2.0), $high - 2.0)}]
  set_io_pin_constraint -region $side:[expr {$position - 2.0}]-[expr {$position + 2.0}] -pin_names $name
  puts [format "io: %s on the %s edge at %.1f um" $name $side $position]
}

# Find the openings between the rings
# conv_clk enters in the west opening, because its column runs clear of every macro up to the clock
# muxes, while work stands above the east one.
set keep 4.0
set west_ring [macro_box u_ring_adc0]
set middle_ring [macro_box u_ring_adc1]
set east_ring [macro_box u_ring_dac]
set adc_from [expr {[lindex $west_ring 2] + $keep}]
set adc_to [expr {[lindex $middle_ring 0] - $keep}]
set dac_from [expr {[lindex $middle_ring 2] + $keep}]
set dac_to [expr {[lindex $east_ring 0] - $keep}]
lassign [sink_centroid core_clk] root_x root_y
puts [format "io: core_clk sink centroid at %.1f %.1f um" $root_x $root_y]

# Place the converter pins on the south edge
# Put one ADC bus on each side of conv_clk, so no bus group lands on the clock's slot. adc_drdy and conv_rst_n
# stand at the two ends of the opening, outside the bus regions, because the pin placer put a free pin inside a
# bus region once the core grew by 6 um, and the 24 pins then found no run of free slots.
set adc_middle [expr {($adc_from + $adc_to) / 2.0}]
clock_pin conv_clk bottom $adc_middle $adc_from $adc_to
set_io_pin_constraint -region bottom:$adc_from-[expr {$adc_from + 3.0}] -pin_names [ports_matching adc_drdy]
set_io_pin_constraint -region bottom:[expr {$adc_to - 3.0}]-$adc_to -pin_names [ports_matching conv_rst_n]
bus bottom:[expr {$adc_from + 4.0}]-[expr {$adc_middle - 4.0}] adc_data0 24
bus bottom:[expr {$adc_middle + 4.0}]-[expr {$adc_to - 4.0}] adc_data1 24
bus bottom:$dac_from-$dac_to dac_data0 16
bus bottom:$dac_from-$dac_to dac_data1 16
set_io_pin_constraint -region bottom:$dac_from-$dac_to -pin_names [ports_matching {dac_load}]

# Find the west span between the halos
set west_low 1e9
set west_high -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    set west_low [expr {min($west_low, [$box yMin] / double($dbu))}]
    set west_high [expr {max($west_high, [$box yMax] / double($dbu))}]
  }
}

# Place the host, clock and status pins on the west edge
# Put core_clk level with its sink centroid, where the clock muxes stand, so its trunk runs straight east.
clock_pin core_clk left $root_y $west_low $west_high
clock_pin host_clk left [expr {$root_y + 8.0}] $west_low $west_high
bus left:$west_low-[expr {$root_y - 12.0}] s_axis_tdata 32
bus left:[expr {$root_y + 20.0}]-$west_high m_axis_tdata 32
set_io_pin_constraint -region left:$west_low-$west_high \
  -pin_names [ports_matching {s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tready
                              core_rst_n host_rst_n abort_req status_*}]

# Place the scan pins on the north edge
set north_low [expr {[lindex [macro_box u_mac_array.u_frf0] 2] + $keep}]
set north_high [expr {[lindex [macro_box u_mac_array.u_frf1] 0] - $keep}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
clock_pin scan_clk top $middle $north_low $north_high
bus top:$north_low-[expr {$middle - $keep}] scan_in 8
set_io_pin_constraint -region top:$north_low-[expr {$middle - $keep}] -pin_names [ports_matching {scan_mode scan_en}]
bus top:[expr {$middle + $keep}]-$north_high scan_out 8
