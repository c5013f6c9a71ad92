# Rhodesite-VCE ECO session setup

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set work $::env(ECO_WORK)

# Name each corner's views
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corners [list $corner]
if {[info exists ::env(ECO_GUARD)] && $::env(ECO_GUARD) ne "" && $::env(ECO_GUARD) ne $corner} {
  lappend corners $::env(ECO_GUARD)
}
foreach name $corners {
  if {![dict exists $views $name]} {
    error "eco: unknown corner $name"
  }
}

# Read the layout and libraries
# A timing session loads one corner, and a hold repair also loads the slow corner as its setup guard.
# With two corners loaded, each corner's hold is exact (the two-corner hold case), and every report
# here names the session's own corner.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Free the rows before any estimate
# A second round starts from a filled layout whose fillers are tied to the supplies, and removing
# them after the estimate leaves the estimator with stale nets (EST-0104 in the next repair).
if {[info exists ::eco_change] && $::eco_change} {
  remove_fillers
}
define_corners {*}$corners
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  }
}
foreach name $corners {
  lassign [dict get $views $name] cells memories
  read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro [dict keys $macros] {
    read_liberty -corner $name $sram/${macro}_$memories.lib
  }
}

# Estimate every net from placement
# The estimator needs this pass before it takes single nets.
source $platform/setRC.tcl
estimate_parasitics -placement

# Read the wires, constraints and wires again
# Read the parasitics twice, because constraints that ask for clock arrivals while they are read
# leave the timer with the reduced nets of that moment.
proc read_wires {} {
  foreach name $::corners {
    read_spef -corner $name $::env(ECO_PARASITICS)/[lindex [dict get $::views $name] 0].spef
  }
}
read_wires
set ::clock_tree_built 1
source $::env(ECO_CONSTRAINTS)/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_wires

# Find the drivers within a fraction of their capacitance limit
# report_check_types -violators leaves out a pin that is over its limit by less than the timer's
# comparison tolerance: on run rc_1_4 a register output at 300.8 fF against 300 fF was no violator in
# any ECO session, and sign-off failed it. Each net over 200 fF is judged here against its own limit.
proc near_limit_drivers {fraction} {
  set found [list]
  foreach net [get_nets *] {
    set cap [$net capacitance [sta::cmd_scene] max]
    if {$cap < 0.2e-12} {
      continue
    }
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net $net
    set text [sta::redirect_string_end]
    if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text -> limit value]} {
      continue
    }
    if {$cap * 1e12 >= $fraction * $limit} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend found $driver
      }
    }
  }
  return $found
}

# Find the drivers over their fanout limit
# Sign-off counts antenna diodes as capacitance and not as fanout, while report_check_types counts
# them as loads (run rc_1_7: eight diodes took a conv_clk tree buffer with four loads to twelve).
# Each violator's diodes are taken off its count here. The report leaves a slack of -1 blank, so the
# pattern takes the slack as optional.
proc fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators -format end -no_line_splits
  set text [sta::redirect_string_end]
  set found [list]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+)?\s*\(VIOLATED\)} $line -> name limit fanout]} {
      if {[string match *(VIOLATED)* $line]} {
        error "eco: cannot read the fanout violation '[string trim $line]'"
      }
      continue
    }
    set diodes 0
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          incr diodes
        }
      }
    }
    if {$fanout - $diodes > $limit} {
      lappend found [list $name $limit [expr {$fanout - $diodes}] $diodes]
    }
  }
  return $found
}

# Estimate the nets without wires
# A net changed by an earlier step has no routing yet, and its parasitics entry predates the change.
proc estimate_unrouted {} {
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
  }
  puts "eco: $estimated nets without wires estimated"
}

# Estimate the changed nets again
estimate_unrouted

# Summarize register and macro slack
proc slack_summary {side} {
  set roles [expr {$side eq "max" ? {setup {latch setup}} : {hold {latch hold}}}]
  set worst [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -scenes $::corner -group_path_count 100000000] {
    if {[$end check_role] ni $roles || [[$end pin] is_top_level_port]} {
      continue
    }
    set pin [sta::get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set wns 1e30
  set tns 0.0
  set violators 0
  set ::failing($side) [list]
  dict for {pin slack} $worst {
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violators
      lappend ::failing($side) [list $pin [format %.3f $slack]]
    }
  }
  return [list [format %.3f $wns] [format %.3f $tns] $violators [dict size $worst]]
}

# Write a slack table line
proc report_slacks {step} {
  set line [list $step $::mode $::corner {*}[slack_summary max] {*}[slack_summary min]]
  puts "eco: slack $line"
  set table [open $::work/slacks.txt a]
  puts $table [join $line \t]
  close $table
}
