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
  repair_design -verbose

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
  # the loads nearer to it, so both halves keep one buffer level.
  report_check_types -max_fanout -violators -format end > $work/${step}_${mode}_fanout.rpt
  set lines [open $work/${step}_${mode}_fanout.rpt]
  set split 0
  foreach line [split [read $lines] \n] {
    if {![regexp {^(\S+)/X\s+\d+\s+\d+\s+-\d+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [list]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set x_sum 0
    set y_sum 0
    foreach load $moved {
      incr x_sum [lindex $load 0]
      incr y_sum [lindex $load 1]
    }
    set copy_name ${name}_split
    while {[$block findInst $copy_name] ne "NULL" || [$block findNet ${copy_name}_net] ne "NULL"} {
      append copy_name _
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block ${copy_name}_net]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    foreach load $moved {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
    $copy setPlacementStatus PLACED
    incr split
  }
  close $lines
  global_connect
  puts "eco: $split clock buffers over the fanout limit split"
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
  if {[regexp {_trunk_|core_free_buffer|root_mux|latch_gate|branch_delay|macro_clock_delay|scan_clk_.*_delay} \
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
