# Rhodesite-VCE ECO timing

source [file join [file dirname [info script]] eco_load.tcl]
set step $::env(ECO_STEP)

# Time the layout as it stands
report_slacks $step
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $work/${step}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $work/${step}_${mode}_${corner}_hold.rpt
