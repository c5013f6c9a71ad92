# Rhodesite-VCE antenna diodes beside the gates that the antenna checks flag
#
# One session of the antenna stage (flow/scripts/antenna_eco.sh) on the repaired, routed and filled
# layout. The gates to protect are those under a marker of the strict antenna check on the layout's
# GDS (ANTENNA_MARKERS, written by checks/antenna_strict.py --markers) and those that check_antennas
# finds over a limit, and every other gate on their nets. Each gets a new sg13g2_antennanp beside it
# on the flagged pin's net, joined by the detailed router over the short way, since a diode that only
# a higher metal joins does not protect the lower layers. Only the new diodes move in legalization;
# the nets that get one lose their wires and are routed again, and the rows are filled again. With
# no gate flagged, the session writes nothing.

set work $::env(ANTENNA_WORK)
set output $::env(ANTENNA_OUTPUT)
read_db $::env(ANTENNA_INPUT)
source [file join [file dirname [info script]] route_setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  error "antenna: no sg13g2_antennanp in the library"
}

# Read the strict check's markers, one gate per distinct box
set boxes [dict create]
set handle [open $::env(ANTENNA_MARKERS)]
set rows 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "antenna: unreadable marker line '$line'"
  }
  lassign $fields rule x0 y0 x1 y1 ratio
  dict set boxes [list $x0 $y0 $x1 $y1] [list $rule $ratio]
  incr rows
}
close $handle
puts "antenna: $rows markers of the strict check on [dict size $boxes] gate boxes"

# Name the cell under each marker, and the flagged pins: the cell's signal inputs near the gate
set targets [dict create]
proc add_target {targets_name iterm why} {
  upvar $targets_name targets
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $targets $key]} {
    dict set targets $key [list $iterm $why]
  }
}
set centres [dict create]
dict for {box info} $boxes {
  lassign $box x0 y0 x1 y1
  dict set centres $box [list [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
}
set holders [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set cell [$inst getBBox]
  dict for {box centre} $centres {
    lassign $centre x y
    if {$x >= [$cell xMin] && $x <= [$cell xMax] && $y >= [$cell yMin] && $y <= [$cell yMax]} {
      dict lappend holders $box $inst
    }
  }
}
dict for {box centre} $centres {
  lassign $centre x y
  if {![dict exists $holders $box]} {
    error "antenna: no cell under the marker at $box"
  }
  set insts [dict get $holders $box]
  if {[llength $insts] != 1} {
    error "antenna: [llength $insts] cells under the marker at $box"
  }
  set inst [lindex $insts 0]
  if {[[$inst getMaster] isBlock]} {
    error "antenna: the marker at $box lies inside the macro [$inst getName]"
  }
  set best ""
  set pins [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set dx [expr {max([$pin xMin] - $x, $x - [$pin xMax], 0)}]
    set dy [expr {max([$pin yMin] - $y, $y - [$pin yMax], 0)}]
    set distance [expr {hypot($dx, $dy)}]
    lappend pins [list $distance $iterm]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best eq ""} {
    error "antenna: [$inst getName] under the marker at $box has no signal input"
  }
  # Every signal input within 1 um of the marker counts as flagged, and the nearest one at any distance
  # A gate need not lie nearest its own pin's shape: in a scan flop the D input's gates stand 0.07 um
  # from the SCD pin and 0.44 um from the D pin, and check_antennas named D on that net.
  foreach pair $pins {
    lassign $pair distance iterm
    if {$distance <= max($best + 0.1 * $dbu, 1.0 * $dbu)} {
      puts [format "antenna: marker at %s (%s, ratio %s) on %s/%s, %.2f um from the pin" $box {*}[dict get $boxes $box] \
              [$inst getName] [[$iterm getMTerm] getName] [expr {$distance / $dbu}]]
      add_target targets $iterm strict
    }
  }
}

# Add the pins that check_antennas finds over a limit
proc antenna_violations {report} {
  check_antennas -report_file $report
  set pins [list]
  set handle [open $report]
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$pin eq ""} {
        error "antenna: a violation without a pin in $report"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}
foreach name [antenna_violations $work/antenna_before.rpt] {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna: check_antennas names an unknown cell in $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "antenna: check_antennas names an unknown pin $name"
  }
  puts "antenna: check_antennas flags $name on net [[$iterm getNet] getName]"
  add_target targets $iterm check_antennas
}
# Protect the other gates on each flagged net as well
# The net is routed again, and a new route can put another of its gates over the limit (seen on the
# first try of this stage: a diode beside one scan flop input left the other flop on the net at 227.7).
# So each gate on the net gets a diode too, unless a diode already stands within 2 um of it. Memory
# macro inputs have theirs in front of the pin (flow/scripts/macro_diodes.tcl).
set flagged [dict size $targets]
set near [expr {2 * $dbu}]
dict for {key target} $targets {
  set net [[lindex $target 0] getNet]
  set diodes [list]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [[$iterm getInst] getBBox]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [$inst getMaster]
    if {[$iterm getIoType] ne "INPUT" || [$kind isBlock] || [$kind getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set cell [$inst getBBox]
    set covered 0
    foreach box $diodes {
      set dx [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
      if {$dx + $dy <= $near} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      add_target targets $iterm "on a flagged net"
    }
  }
}
puts "antenna: $flagged gate pins flagged, [dict size $targets] gate pins to protect"
if {[dict size $targets] == 0} {
  puts "antenna: no change"
  exit 0
}

# Put a diode beside each flagged gate
# The rows are full of fillers, which go first, and the incremental global router follows every
# change from there on, so that each changed net gets a guide.
remove_fillers
global_route -start_incremental
set locked [list]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
set index 0
set nets [dict create]
dict for {key target} $targets {
  lassign $target iterm why
  set inst [$iterm getInst]
  set net [$iterm getNet]
  while {[$block findInst antenna_diode_$index] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $master antenna_diode_$index]
  [$diode findITerm A] connect $net
  set cell [$inst getBBox]
  $diode setLocation [$cell xMax] [$cell yMin]
  $diode setPlacementStatus PLACED
  dict set nets [$net getName] $net
  puts "antenna: antenna_diode_$index beside $key on net [$net getName] ($why)"
}
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
# Report how far legalization moved each diode from its gate
dict for {key target} $targets {
  set inst [[lindex $target 0] getInst]
  set cell [$inst getBBox]
  foreach sink [[[lindex $target 0] getNet] getITerms] {
    if {[string match antenna_diode_* [[$sink getInst] getName]]} {
      set box [[$sink getInst] getBBox]
      set distance [expr {(abs([$box xMin] - [$cell xMax]) + abs([$box yMin] - [$cell yMin])) / double($dbu)}]
      puts [format "antenna: %s stands %.2f um from %s" [[$sink getInst] getName] $distance $key]
    }
  }
}

# Route the changed nets again
global_route -end_incremental -allow_congestion
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "antenna: [dict size $nets] nets to route again"
detailed_route -output_drc $work/route_drc.rpt -verbose 1
set left [antenna_violations $work/antenna_after.rpt]
puts "antenna: check_antennas flags [llength $left] pins after routing[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    error "antenna: net [$net getName] is without wires after routing"
  }
}

# Fill the rows and connect the supplies
# global_connect skips a dont_touch cell (ODB-0383); the ECO stage has joined those already, and a
# dont_touch cell with a supply pin left open stops the session.
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "antenna: supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
check_placement
write_db $output
puts "antenna: wrote $output"
