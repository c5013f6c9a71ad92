# Clock sink table

foreach name {DATABASE SPEF CORNER MODE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_sinks: $name is not set"
  }
}
set root [file normalize [file dirname [info script]]/../..]
set corner $::env(CORNER)
set mode $::env(MODE)
set views {
  slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view macro_view

# Load the layout with one corner
read_db $::env(DATABASE)
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib
set macros [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
    lappend macros [$master getName]
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$macro_view.lib
  }
}
set here [pwd]
cd $root
read_sdc $root/flow/constraints/$mode.sdc
cd $here
set_propagated_clock [all_clocks]

# Annotate parasitics
# Without a SPEF the wires are estimated from placement, and CLOCK_WIRE_LAYER names the layer
# whose resistance and capacitance the clock wires take, as the clock stage does.
if {$::env(SPEF) eq "none"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  puts "clock_sinks: parasitics estimated from placement, clock wires on [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : {the platform's layer}}]"
} else {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
  puts "clock_sinks: parasitics from $::env(SPEF)"
}
sta::find_timing

# Find the registers on port paths
set output_registers [dict create]
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
                    -endpoint_path_count 20 -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    dict set output_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}
set input_registers [dict create]
foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_property $path_end endpoint]
  if {![$end is_top_level_port]} {
    dict set input_registers [get_full_name [get_cells -of_objects $end]] 1
  }
}

# Trace a clock pin up to its root mux
# Returns the cells passed, nearest first, each as name and master.
proc clock_path {iterm mode} {
  set path [list]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path [list [$inst getName] $master]
    if {[string match sg13g2_mux2_* $master]} {
      set input [expr {$mode eq "shift" ? "A1" : "A0"}]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
      set input A
    } else {
      break
    }
    if {[string match u_clock_reset.u_*_mux.root_mux [$inst getName]]} {
      break
    }
    set net [[$inst findITerm $input] getNet]
  }
  return $path
}

# Read a pin's rising clock arrivals, early and late, for each clock
proc rising_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {[dict exists $found $clock $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
        }
        dict set found $clock $side $time
      }
      $paths finish
    }
  }
  return $found
}

# Write one line for each register and macro clock pin of the mode's clocks
set domains [dict get {func {core_clk conv_clk host_clk} shift {scan_clk}} $mode]
set channel [open $::env(OUTPUT) w]
puts $channel [join {pin clock macro output_register input_register early late insertion launch_slack
  x y depth delay_cells gate root_gate leaf leaf_load_ff leaf_fanout path} \t]
set count 0
set dbu [$block getDbUnitsPerMicron]
foreach pin [all_registers -clock_pins] {
  set times [rising_arrivals $pin]
  dict for {clock sides} $times {
    if {$clock ni $domains || ![dict exists $sides min] || ![dict exists $sides max]} {
      continue
    }
    set early [dict get $sides min]
    set late [dict get $sides max]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set macro [[$inst getMaster] isBlock]
    set slack ""
    if {!$macro} {
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set value [get_property $output slack_max]
        if {$value ne "" && $value < 1e10 && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    set path [clock_path $iterm $mode]
    set delay_cells 0
    set gate ""
    set root_gate ""
    foreach step $path {
      lassign $step cell_name master
      if {[string match sg13g2_dlygate* $master]} {
        incr delay_cells
      }
      if {[string match sg13g2_slgcp_* $master]} {
        if {$gate eq ""} {
          set gate $cell_name
        }
        set root_gate $cell_name
      }
    }
    set leaf [lindex $path 0 0]
    set load [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]
    set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    lassign [$inst getLocation] x y
    puts $channel [join [list [get_full_name $pin] $clock $macro \
      [dict exists $output_registers $name] [dict exists $input_registers $name] \
      [format %.4f $early] [format %.4f $late] [format %.4f [expr {($early + $late) / 2.0}]] \
      [expr {$slack eq "" ? "" : [format %.4f $slack]}] \
      [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] \
      [llength $path] $delay_cells $gate $root_gate $leaf [format %.1f $load] $fanout \
      [join [lmap step $path {lindex $step 0}] ,]] \t]
    incr count
  }
}
close $channel
puts "clock_sinks: $count clock pins written to $::env(OUTPUT)"

# Report the arrival at each clock mux and root gate
foreach inst [$block getInsts] {
  if {![string match u_clock_reset.u_*_mux.root_mux [$inst getName]] && ![string match *.latch_gate [$inst getName]]} {
    continue
  }
  foreach mterm {A0 A1 CLK X GCLK} {
    set pin [get_pins -quiet [$inst getName]/$mterm]
    if {$pin eq ""} {
      continue
    }
    dict for {clock sides} [rising_arrivals $pin] {
      if {[dict exists $sides min] && [dict exists $sides max]} {
        puts [format "clock_sinks: arrival %-45s %-9s %.4f ns (early %.4f, late %.4f)" [get_full_name $pin] $clock \
          [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}] [dict get $sides min] [dict get $sides max]]
      }
    }
  }
}
