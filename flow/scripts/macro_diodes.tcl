# Rhodesite-VCE antenna diodes at the memory macros
#
# The strict antenna check on the GDS (checks/antenna_strict.py) counts the metal and the gates
# inside a memory macro, which check_antennas and repair_antennas do not see, and lets a driver or a
# diode protect a gate only from the metal layer that joins it. So every signal input of a macro
# gets a diode in front of the pin, past the halo, and every gate that a macro output drives gets a
# diode beside it, for the router to join over the short way on the lower metal layers. A tied
# input needs none while its tie cell stands as near as a diode would: the tie's output is a
# diffusion, joined to the pin in the same way. The rows in front of the pins are full of pin
# registers and ties, so legalization moves many diodes (and ties) well past the first row.
# A macro clock pin gets no diode: its clock buffer stands in front of it, and a diode's wire on the
# clock net made the macro the latest sink of its tree, over the skew limit.
#
# macro_diodes adds a diode wherever one is missing, so it runs again after each change: a hold
# buffer put in front of a macro pin leaves the pin on a new net without a diode, and a buffer put
# behind a macro output is a new gate that the output drives. A net gets no more diodes than it has
# such pins. New diodes are PLACED at their target and need a detailed placement afterwards. The
# procedure takes the macro halo in um (MACRO_PLACE_HALO) and returns the number of diodes added, or
# with add 0 the number of pins still without a diode near them, each of which it prints.

proc macro_diodes {halo {add 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "diodes: no sg13g2_antennanp in the library"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $halo halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  # A diode counts as beside a macro pin within the halo and 30 um, the rows of pin registers and ties
  # in front of the pins among them, and beside a gate within 10 um.
  set macro_reach [expr {max($halo_x, $halo_y) + round(30 * $dbu)}]
  set gate_reach [expr {round(10 * $dbu)}]

  # List the pins that need a diode, each with its net, the point that the diode must be near and
  # the place where a new one goes
  set targets [list]
  set macro_inputs 0
  set clock_inputs 0
  set driven_gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT" && ([$net getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]])} {
        incr clock_inputs
      } elseif {[$iterm getIoType] eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # The pin's nearest macro edge sets the side of the diode
        set sides [list [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right] \
                     [list [expr {$y - [$box yMin]}] bottom] [list [expr {[$box yMax] - $y}] top]]
        switch [lindex [lsort -integer -index 0 $sides] 0 1] {
          left   { set place [list [expr {[$box xMin] - $halo_x - $width}] [expr {$y - $height / 2}]] }
          right  { set place [list [expr {[$box xMax] + $halo_x}] [expr {$y - $height / 2}]] }
          bottom { set place [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo_y - $height}]] }
          top    { set place [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo_y}]] }
        }
        lappend targets [list $net $x $y $macro_reach $place]
        incr macro_inputs
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[$sink getIoType] ne "INPUT" || [[$gate getMaster] isBlock] ||
              [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          set cell [$gate getBBox]
          set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
          set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
          lappend targets [list $net $x $y $gate_reach [list [$cell xMax] [$cell yMin]]]
          incr driven_gates
        }
      }
    }
  }

  # Add a diode where none of the net's diodes is near enough
  # A net gets at most as many diodes as it has pins to protect, so that a diode which legalization
  # moved out of reach is not joined by another each time the procedure runs.
  set by_net [dict create]
  foreach target $targets {
    dict lappend by_net [[lindex $target 0] getId] $target
  }
  set index 0
  set added 0
  set farthest 0
  dict for {id net_targets} $by_net {
    set net [lindex $net_targets 0 0]
    set diodes [list]
    set count 0
    foreach iterm [$net getITerms] {
      set kind [[$iterm getInst] getMaster]
      set diode [expr {[$kind getType] eq "CORE_ANTENNACELL"}]
      if {$diode || ([string match sg13g2_tie* [$kind getName]] && [$iterm getIoType] eq "OUTPUT")} {
        set cell [[$iterm getInst] getBBox]
        lappend diodes [list [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
        incr count $diode
      }
    }
    set budget [expr {[llength $net_targets] - $count}]
    foreach target $net_targets {
      lassign $target net x y reach place
      set nearest ""
      foreach diode $diodes {
        set distance [expr {abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest <= $reach} {
        set farthest [expr {max($farthest, $nearest)}]
        continue
      }
      if {!$add} {
        puts [format "diodes: no diode within %.1f um of (%.1f, %.1f) on net %s" [expr {double($reach) / $dbu}] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]
        incr added
        continue
      }
      if {$budget <= 0} {
        continue
      }
      while {[$block findInst macro_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $master macro_diode_$index]
      [$diode findITerm A] connect $net
      $diode setLocation {*}$place
      $diode setPlacementStatus PLACED
      incr added
      incr budget -1
    }
  }
  if {$add && $added} {
    global_connect
  }
  puts [format "diodes: %d macro input pins (%d clock pins aside) and %d gates driven by macro outputs, %d %s, farthest diode in reach %.1f um" \
          $macro_inputs $clock_inputs $driven_gates $added [expr {$add ? {diodes added} : {without a diode in reach}}] \
          [expr {double($farthest) / $dbu}]]
  return $added
}
