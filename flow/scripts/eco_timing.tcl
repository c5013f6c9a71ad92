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
set violators [regexp -all {\(VIOLATED\)} [read [set handle [open $electrical]]]]
close $handle
incr violators [llength [near_limit_drivers 1.0]]
puts "eco: electrical $step $mode $corner $violators"
set table [open $work/electrical.txt a]
puts $table [join [list $step $mode $corner $violators] \t]
close $table
