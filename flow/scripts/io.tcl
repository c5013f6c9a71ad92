# Rhodesite-VCE pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Collect the ports whose names match any of the patterns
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

# Find the span of a macro by its instance path
proc macro_span {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$path.*" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box xMax]]
    }
  }
  error "io: no macro under $path"
}

# Converter pins on the south edge, between the two input rings
# conv_clk takes the middle of the opening, next to the converter logic.
set west_ring [macro_span u_ring_adc0]
set east_ring [macro_span u_ring_adc1]
set from [expr {[lindex $west_ring 1] / double($dbu) + 4.0}]
set to [expr {[lindex $east_ring 0] / double($dbu) - 4.0}]
set middle [expr {($from + $to) / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] \
  -pin_names [ports_matching {conv_clk}]
set_io_pin_constraint -region bottom:$from-$to \
  -pin_names [ports_matching {adc_* dac_* conv_rst_n}]

# Host streams, clocks, resets and status on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [ports_matching {s_axis_* m_axis_* core_clk host_clk core_rst_n host_rst_n abort_req status_*}]

# Scan pins on the north edge, clear of the top macro row
# scan_clk enters at the middle, in the gap between frf0 and frf1, on its way
# to the clock muxes at the centre of the core.
set west_macro [macro_span u_mac_array.u_frf0]
set east_macro [macro_span u_mac_array.u_frf1]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] \
  -pin_names [ports_matching {scan_clk}]
set_io_pin_constraint -region top:[expr {[$core xMin] / double($dbu)}]-[expr {[lindex $west_macro 0] / double($dbu) - 4.0}] \
  -pin_names [ports_matching {scan_in* scan_mode scan_en}]
set_io_pin_constraint -region top:[expr {[lindex $east_macro 1] / double($dbu) + 4.0}]-[expr {[$core xMax] / double($dbu)}] \
  -pin_names [ports_matching {scan_out*}]
