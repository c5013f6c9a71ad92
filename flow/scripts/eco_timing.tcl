# Rhodesite-VCE ECO timing

source [file join [file dirname [info script]] eco_load.tcl]
set step $::env(ECO_STEP)

# Time the layout as it stands
report_slacks $step
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $work/${step}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $work/${step}_${mode}_${corner}_hold.rpt

# Count the slew, capacitance and fanout violators
# Sign-off judges them on the same extraction, so they count as misses of the round too, with the
# drivers at or over their capacitance limit that report_check_types passes (run rc_1_4: 300.8 fF
# against 300 fF after its third round).
set electrical $work/${step}_${mode}_${corner}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end > $electrical
set misses [list]
foreach {kind check} {slew -max_slew capacitance -max_capacitance} {
  sta::redirect_string_begin
  report_check_types $check -violators -format end -no_line_splits
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S*\s*\(VIOLATED\)} $line -> name limit value]} {
      lappend misses [list $kind "$name $value against $limit"]
    } elseif {[string match *(VIOLATED)* $line]} {
      lappend misses [list $kind [string trim $line]]
    }
  }
}
foreach violator [fanout_violators] {
  lassign $violator name limit loads diodes
  lappend misses [list fanout "$name $loads loads against $limit, $diodes antenna diodes aside"]
}
foreach driver [near_limit_drivers 1.0] {
  lappend misses [list capacitance "[get_full_name $driver] at or over its limit"]
}

# Count the register clock pins over the clock slew limit
# Sign-off holds every register clock pin to 150 ps at the typical corner.
if {$corner eq "typ"} {
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.150} {
      lappend misses [list clock_slew [format "%s %.1f ps against 150 ps" [get_full_name $pin] [expr {$slew * 1000}]]]
    }
  }
}
set violators [llength $misses]
puts "eco: electrical $step $mode $corner $violators"
set table [open $work/electrical.txt a]
puts $table [join [list $step $mode $corner $violators] \t]
close $table

# List every miss of the session
set handle [open $work/${step}_${mode}_${corner}_misses.txt w]
foreach side {max min} check {setup hold} {
  foreach miss $::failing($side) {
    puts $handle "$check $mode $corner [lindex $miss 0] [lindex $miss 1] ns"
  }
}
foreach miss $misses {
  puts $handle "[lindex $miss 0] $mode $corner [lindex $miss 1]"
}
close $handle
