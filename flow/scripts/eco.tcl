# Rhodesite-VCE engineering change on the routed design

set ::eco_change 1
source [file join [file dirname [info script]] eco_load.tcl]
set step $::env(ECO_STEP)
set output $::env(ECO_OUTPUT)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Time the layout as it comes
report_slacks $step-start
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end \
  > $work/${step}_${mode}_${corner}_electrical.rpt

# Remember every net's pins, their cells and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Hold the existing cells in place
# The global router follows every change from here on, so that each new or changed net leaves this
# session with a guide for the detailed router. A net created in an earlier session is unknown to
# a later session's incremental router.
source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental
set before [net_signatures]
set masters [dict create]
set locked [list]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}

# Repair slew, capacitance, fanout and setup
# The platform keeps these cells out of synthesis and repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {$step eq "setup"} {
  # A margin of 3% on capacitance and 2% on slew, as the buffering below also takes the drivers within
  # 3% of their capacitance limit (run rc_1_4: a register output at 300.8 fF against 300 fF, which
  # report_check_types and repair_design passed and sign-off failed).
  repair_design -verbose -cap_margin 3 -slew_margin 2

  # Buffer the drivers still over a slew or capacitance limit
  # repair_design judges a routed net by its Steiner estimate, so it leaves a weak driver on a
  # detoured route alone (an o21ai_1 on 320 fF at the drive store on the fourth run).
  report_check_types -max_slew -max_capacitance -violators -format end > $work/${step}_${mode}_drivers.rpt
  set drivers [dict create]
  set lines [open $work/${step}_${mode}_drivers.rpt]
  foreach line [split [read $lines] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![[$inst getMaster] isBlock]} {
        dict set drivers [get_full_name $driver] $inst
      }
    }
  }
  close $lines
  foreach driver [near_limit_drivers 0.97] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![[$inst getMaster] isBlock]} {
      dict set drivers [get_full_name $driver] $inst
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set index 0
  set buffered 0
  dict for {name inst} $drivers {
    while {[$block findInst eco_drive_$index] ne "NULL"} {
      incr index
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_drive_$index -net_name eco_drive_net_$index
    incr index
    incr buffered
  }
  puts "eco: $buffered drivers over a slew or capacitance limit buffered"

  # Split the clock buffers over the fanout limit
  # repair_design leaves clock nets alone. A copy of the buffer on the same input takes the half of
  # the loads nearer to it, so both halves keep one buffer level. Each antenna diode moves with the
  # nearest load, which is the gate that the router placed it for.
  set split 0
  foreach violator [fanout_violators] {
    set pin [get_pins -quiet [lindex $violator 0]]
    if {[llength $pin] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set driven [[$inst findITerm X] getNet]
    set loads [list]
    set diodes [list]
    foreach iterm [$driven getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [list $x $y $iterm]
      } else {
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set count [expr {[llength $loads] / 2}]
    set moved [lrange $loads 0 [expr {$count - 1}]]
    set x_sum 0
    set y_sum 0
    foreach load $moved {
      incr x_sum [lindex $load 0]
      incr y_sum [lindex $load 1]
    }
    foreach diode $diodes {
      lassign $diode x y
      set nearest ""
      foreach load $loads {
        set distance [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $load
          set best $distance
        }
      }
      if {$nearest in $moved} {
        lappend moved $diode
      }
    }
    set copy_name ${name}_split
    while {[$block findInst $copy_name] ne "NULL" || [$block findNet ${copy_name}_net] ne "NULL"} {
      append copy_name _
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block ${copy_name}_net]
    $net setSigType [$driven getSigType]
    [$copy findITerm X] connect $net
    foreach load $moved {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $copy setPlacementStatus PLACED
    puts "eco: clock buffer $name split, $count of [llength $loads] loads and [expr {[llength $moved] - $count}] of [llength $diodes] antenna diodes moved"
    incr split
  }
  global_connect
  puts "eco: $split clock buffers over the fanout limit split"
  estimate_unrouted

  # Bring early port registers to their domain
  # Sign-off holds the flip-flops on port paths within 3% of the period or 0.5 ns, whichever is more,
  # of the mean clock arrival at the domain's registers, and the clock stage placed them on
  # placement parasitics. One early by more than 70% of that allowance gets delay cells at its
  # clock pin to come within 30% of it. Clock gates are left alone, since a delay there moves
  # their whole subtree.
  # A path without a clock at its register end gives the clock NULL, and all_registers then returns every
  # register, the spare flops among them, whose tied clock pins have no arrival, so such paths are left out.
  set port_registers [dict create]
  foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path_end startpoint_clock]
    set startpoint [get_property $path_end startpoint]
    if {$clock ni {"" NULL} && ![$startpoint is_top_level_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $startpoint]] $clock
    }
  }
  foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path_end endpoint_clock]
    set endpoint [get_property $path_end endpoint]
    if {$clock ni {"" NULL} && ![$endpoint is_top_level_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $endpoint]] $clock
    }
  }
  set means [dict create]
  foreach clock [dict values $port_registers] {
    if {[dict exists $means $clock]} {
      continue
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
      }
    }
    dict set means $clock [expr {$count ? $sum / $count : 0.0}]
  }
  set arrivals [dict create]
  dict for {name clock} $port_registers {
    set inst [$block findInst $name]
    set pin [get_pins -quiet $name/CLK]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $pin eq "" ||
        [string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict lappend arrivals $clock [list $name $arrival]
  }
  set delayed 0
  dict for {clock members} $arrivals {
    set mean [dict get $means $clock]
    set allowance [expr {max(0.03 * [$clock period] * 1e9, 0.5)}]
    foreach member $members {
      lassign $member name arrival
      set gap [expr {$mean - 0.3 * $allowance - $arrival}]
      if {$mean - $arrival < 0.7 * $allowance} {
        continue
      }
      lassign [[$block findInst $name] getLocation] x y
      while {$gap > 0.15} {
        set cell [expr {$gap > 0.55 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.4 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
        while {[$block findInst eco_port_delay_$delayed] ne "NULL"} {
          incr delayed
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name eco_port_delay_$delayed -net_name eco_port_delay_net_$delayed
        incr delayed
        set gap [expr {$gap - [dict get {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.30} $cell]}]
      }
      puts [format "eco: port register %s of %s at %.3f ns, mean %.3f ns, delayed" $name [get_name $clock] $arrival $mean]
    }
  }

  # Buffer register clock pins over the clock slew limit
  # Sign-off allows 150 ps at the typical corner, about 190 ps at the slow corner. A clock pin over
  # 170 ps at the slow corner gets an sg13g2_buf_8 halfway from its driver, which halves the wire
  # that each of them drives.
  set slew_buffered 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.17} {
      continue
    }
    set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
    if {$driver eq "" || [$driver is_top_level_port]} {
      continue
    }
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x_driver y_driver
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x_sink y_sink
    while {[$block findInst eco_clock_slew_$slew_buffered] ne "NULL"} {
      incr slew_buffered
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -location [list [expr {($x_driver + $x_sink) / 2.0 / $dbu}] [expr {($y_driver + $y_sink) / 2.0 / $dbu}]] \
      -buffer_name eco_clock_slew_$slew_buffered -net_name eco_clock_slew_net_$slew_buffered
    puts [format "eco: clock pin %s at %.0f ps, buffered" [get_full_name $pin] [expr {$slew * 1000}]]
    incr slew_buffered
  }
  estimate_unrouted

  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
}

# Repair hold against the slow corner's setup
# The session loads the slow corner beside its own, so that the setup guard of repair_timing reads
# the slow delays. Scaling the late derates by a fixed ratio instead let the fast step break slow
# setup by 0.48 ns on the fourth run, since it scaled neither the launch clock nor the setup time.
if {$step eq "hold"} {
  if {$corner ne "slow" && "slow" ni $corners} {
    error "eco: the hold repair at the $corner corner needs the slow corner loaded"
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# Put antenna diodes where the repair left a memory macro pin, or a gate that a macro output drives,
# without one
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes $::env(MACRO_PLACE_HALO)

# Let only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
# Let the clock cells that the clock stage fixed move too
# The clock stage placed the muxes, root gates and trunk buffers by hand and fixed them, and three of
# them failed the legalizer's padding check once new cells stood beside them.
foreach inst [$block getInsts] {
  if {[regexp {_trunk_|core_(free|gate|early)_buffer|root_mux|latch_gate|branch_delay|macro_clock_delay|scan_clk_.*_delay} \
         [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
# Unlock only the cells locked above
# The macros stay FIRM: a PLACED macro counts as movable, and check_placement then fails its
# padding check on the three ring macros.
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Route the changed nets globally and drop their wires
# The routing step routes every net without wires in detail, and later steps estimate them.
global_route -end_incremental -allow_congestion
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
estimate_unrouted
report_slacks $step-end

write_db $output
puts "eco: wrote $output"
