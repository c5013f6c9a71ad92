# Rhodesite-VCE routing of the changed nets

set work $::env(ECO_WORK)
set step $::env(ECO_STEP)
set output $::env(ECO_OUTPUT)

# Read the repaired layout
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] route_setup.tcl]

# Find the nets without wires
proc unrouted_nets {} {
  set nets [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Route the changed nets in detail
if {$step eq "route"} {
  set unrouted [unrouted_nets]
  set unguided 0
  foreach net $unrouted {
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "eco: [llength $unrouted] nets to route"
  if {$unguided} {
    error "eco: $unguided nets to route have no guide from the global router"
  }
  detailed_route -output_drc $work/route_drc.rpt -verbose 1
}

# Repair antennas and fill the rows
# Run one round of diodes only, because each round costs another full pass of the detailed router.
# The margin of 10% takes in nets just under the limit as repair_antennas measures it. The strict
# antenna check on the GDS measures more on some gates and still flags them, and check_antennas can
# leave a net whose diode only a higher metal joins; the antenna stage after this one
# (flow/scripts/antenna_eco.sh) puts a diode beside each such gate.
if {$step eq "finish"} {
  if {[repair_antennas -ratio_margin 10]} {
    detailed_route -output_drc $work/antenna_drc.rpt -verbose 1
  }
  check_antennas -report_file $work/antenna.rpt
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets are still without wires, [[lindex $unrouted 0] getName] first"
  }
  filler_placement $::env(FILL_CELLS)

  # Connect the supplies of dont_touch cells
  # global_connect skips a dont_touch cell (ODB-0383). The metal revision ties are dont_touch from before the power
  # grid step, so their supply pins are joined here, with the flag cleared for the call and set again after it.
  set held [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend held $inst
        break
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "eco: supply pins of [llength $held] dont_touch cells connected"
  check_placement
}

write_db $output
puts "eco: wrote $output"
