# Rhodesite-VCE metal revision 0x01 patch

set work $::env(METAL_WORK)
set step $::env(METAL_STEP)
set output $::env(METAL_OUTPUT)
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
source [file join [file dirname [info script]] route_setup.tcl]

# Find what a patch line names
proc patch_inst {number name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: line $number names no instance $name"
  }
  return $inst
}
proc patch_pin {number inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "patch: line $number names no signal pin $pin on [$inst getName]"
  }
  return $iterm
}
proc patch_net {number name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: line $number names no net $name"
  }
  return $net
}

# Change one pin
# A dont_touch spare or tie takes the change with its flag cleared for the call and set again after it.
proc change_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# Apply the patch list
# Each line is one change, and the names are split on spaces, since they hold brackets and dollar
# signs that a Tcl list would read.
proc apply_patch {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set touched [dict create]
  set changes 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0]/[llength $words] {
      net/2 {
        set name [lindex $words 1]
        if {[[ord::get_db_block] findNet $name] ne "NULL"} {
          error "patch: line $number creates net $name, which exists"
        }
        odb::dbNet_create [ord::get_db_block] $name
        dict set touched $name 1
      }
      disconnect/3 {
        set iterm [patch_pin $number [patch_inst $number [lindex $words 1]] [lindex $words 2]]
        if {[$iterm getNet] eq "NULL"} {
          error "patch: line $number disconnects [lindex $words 1]/[lindex $words 2], which has no net"
        }
        dict set touched [[$iterm getNet] getName] 1
        change_pin $iterm NULL
      }
      connect/4 {
        set iterm [patch_pin $number [patch_inst $number [lindex $words 1]] [lindex $words 2]]
        set net [patch_net $number [lindex $words 3]]
        if {[$iterm getNet] ne "NULL"} {
          error "patch: line $number connects [lindex $words 1]/[lindex $words 2], which is on [[$iterm getNet] getName]"
        }
        change_pin $iterm $net
        dict set touched [$net getName] 1
      }
      default {
        error "patch: line $number is not a change: $line"
      }
    }
    incr changes
  }
  puts "patch: $changes changes from $file"
  return [dict keys $touched]
}

# Check that every input has a driver
proc undriven_inputs {} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {![[$inst getMaster] isBlock]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName] on no net"
        }
        continue
      }
      set driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  return $found
}

# Patch and route globally
# The global router takes the patched nets incrementally, with their old wires destroyed, so that
# the routes of every other net and the cells stay where release 1.3 put them.
if {$step eq "patch"} {
  set before [llength [undriven_inputs]]
  global_route -start_incremental
  set touched [apply_patch $::env(METAL_PATCH_LIST)]
  set emptied [list]
  set rerouted [list]
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
      lappend emptied $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  foreach name $emptied {
    puts "patch: net $name has no pin left and is removed"
  }
  set undriven [undriven_inputs]
  if {[llength $undriven] != $before} {
    error "patch: [llength $undriven] inputs without a driver after the patch, $before before: [lrange $undriven 0 4]"
  }
  global_route -end_incremental -congestion_report_file $work/congestion.rpt
  set handle [open $work/patched_nets.txt w]
  puts $handle [join [lsort $rerouted] \n]
  close $handle
  puts "patch: [llength $rerouted] nets to route, listed in $work/patched_nets.txt"
}

# Route in detail
# The detailed router keeps the existing wires and routes the nets without one, moving a neighbour
# only where it must.
if {$step eq "route"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "patch: [$net getName] has no wire and no guide"
    }
    incr unrouted
  }
  puts "patch: $unrouted nets to route in detail"
  detailed_route -output_drc $work/route_drc.rpt -verbose 1
  set left [list]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend left [$net getName]
    }
  }
  if {[llength $left]} {
    error "patch: [llength $left] nets still without wires, [lindex $left 0] first"
  }
  check_antennas -report_file $work/antenna.rpt
  check_placement
}

write_db $output
puts "patch: wrote $output"
