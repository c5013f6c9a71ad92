# Rhodesite-VCE metal revision 0x01 patch derivation

set output $::env(METAL_PATCH_LIST)
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a register by its RTL name
# Synthesis appends the flop type to a register's name, after a dollar sign.
proc register {name} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set full [$inst getName]
    set index [string first "\$_" $full]
    if {$index > 0 && [string range $full 0 [expr {$index - 1}]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "derive: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# Find a pin's net
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "derive: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Find the instance that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "derive: no cell drives [$net getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Name the registers of the change
# The judgement and its per-pass request register launch the new term. The three registers whose
# next state changes are FAULT.abort_req's set pulse, the abort start pulse and the aborted level.
set judge [register u_sequencer.u_abort_monitor.judge]
set request [register u_sequencer.u_abort_monitor.request_now]
set fault [register fault_abort_req]
set start [register u_sequencer.abort_start]
set state [register u_sequencer.abort_state]
set judge_net [pin_net $judge Q]
set request_net [pin_net $request Q]
set fault_d [pin_net $fault D]
set start_d [pin_net $start D]
set state_d [pin_net $state D]

# Check that the changed registers lie in the request's fan-out
# A walk of six logic levels forward from request_now must reach the D pin of each of the three.
set reached [dict create]
set front [list $request_net]
set seen [dict create]
for {set level 0} {$level < 6} {incr level} {
  set next [list]
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set reached [$inst getName] [[$iterm getMTerm] getName]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
          dict set seen [[$out getNet] getName] 1
          lappend next [$out getNet]
        }
      }
    }
  }
  set front $next
}
foreach inst [list $fault $start $state] {
  if {![dict exists $reached [$inst getName]] || [dict get $reached [$inst getName]] ne "D"} {
    error "derive: [$inst getName]/D is not within six levels of request_now"
  }
}
puts "derive: the D pins of [$fault getName], [$start getName] and [$state getName] lie in request_now's fan-out"

# Check the fanout left for the new loads
# Liberty and sign-off hold every net to eight loads.
foreach net [list $judge_net $request_net] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads + 1 > 8} {
    error "derive: [$net getName] has $loads loads, so a spare buffer must take the new one"
  }
  puts "derive: [$net getName] has $loads loads before the patch"
}

# Find the free spare gates
# A spare is free while its output has no net and each input is on a tie net of its cluster.
proc free_spares {kind} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_(\\d+)_${kind}_\\d+\$" [$inst getName] -> cluster]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" ||
          ![string match "spare_${cluster}_low_*" [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

# Take the free spare of a kind nearest to a point
set taken [dict create]
proc nearest_spare {kind point} {
  lassign $point x y
  set best ""
  set best_distance 1e30
  foreach inst [free_spares $kind] {
    if {[dict exists $::taken [$inst getName]]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "derive: no free $kind spare left"
  }
  dict set ::taken [$best getName] 1
  puts [format "derive: %s %s, %.1f um from the centre of its connections" $kind [$best getName] \
    [expr {$best_distance / $::dbu}]]
  return $best
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Pick the gates
# The new request term is judge AND request_now. FAULT.abort_req's set pulse takes it alone. The
# start pulse and the aborted level take their old next state OR the new term: the old trip terms
# imply the new one, and with the new term low both next states are as before.
set term_gate [nearest_spare and2 [centroid [list $judge $request $fault $start $state]]]
set start_gate [nearest_spare or2 [centroid [list $start [driver $start_d]]]]
set state_gate [nearest_spare or2 [centroid [list $state [driver $state_d]]]]

# Name the metal revision ties of bit 0
set bit u_host_if.u_registers.metal_rev\\\[0\\\].u_bit
set tie_high [$block findInst "$bit.tie_high"]
set tie_low [$block findInst "$bit.tie_low"]
if {$tie_high eq "NULL" || $tie_low eq "NULL"} {
  error "derive: no tie pair for metal revision bit 0"
}
set value_net [pin_net $tie_low L_LO]

# Write the patch list
set term_net eco_abort_request_judged
set start_net eco_abort_start_next
set state_net eco_abort_state_next
set lines [list]
lappend lines "# Rhodesite-VCE metal revision 0x01 patch list"
lappend lines "# Generated by flow/scripts/metal_eco_derive.tcl from release 1.3's final database; one change a line:"
lappend lines "# net NAME creates a net, disconnect INSTANCE PIN, connect INSTANCE PIN NET."
lappend lines ""
lappend lines "# Form judge AND request_now in a spare and2"
lappend lines "net $term_net"
lappend lines "disconnect [$term_gate getName] A"
lappend lines "connect [$term_gate getName] A [$judge_net getName]"
lappend lines "disconnect [$term_gate getName] B"
lappend lines "connect [$term_gate getName] B [$request_net getName]"
lappend lines "connect [$term_gate getName] X $term_net"
lappend lines ""
lappend lines "# Set FAULT.abort_req from the new term alone"
lappend lines "disconnect [$fault getName] D"
lappend lines "connect [$fault getName] D $term_net"
lappend lines ""
lappend lines "# Start the abort on the old terms or the new one"
lappend lines "net $start_net"
lappend lines "disconnect [$start_gate getName] A"
lappend lines "connect [$start_gate getName] A [$start_d getName]"
lappend lines "disconnect [$start_gate getName] B"
lappend lines "connect [$start_gate getName] B $term_net"
lappend lines "connect [$start_gate getName] X $start_net"
lappend lines "disconnect [$start getName] D"
lappend lines "connect [$start getName] D $start_net"
lappend lines ""
lappend lines "# Set the aborted level on the old terms or the new one"
lappend lines "net $state_net"
lappend lines "disconnect [$state_gate getName] A"
lappend lines "connect [$state_gate getName] A [$state_d getName]"
lappend lines "disconnect [$state_gate getName] B"
lappend lines "connect [$state_gate getName] B $term_net"
lappend lines "connect [$state_gate getName] X $state_net"
lappend lines "disconnect [$state getName] D"
lappend lines "connect [$state getName] D $state_net"
lappend lines ""
lappend lines "# Move IDENT bit 0 from its tielo to the tiehi beside it"
lappend lines "# The tielo then drives a net of its own, as the unused tiehi did, so that every tie keeps a connection."
lappend lines "disconnect [$tie_low getName] L_LO"
lappend lines "disconnect [$tie_high getName] L_HI"
lappend lines "connect [$tie_high getName] L_HI [$value_net getName]"
lappend lines "net $bit.low"
lappend lines "connect [$tie_low getName] L_LO $bit.low"
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "derive: wrote $output"
