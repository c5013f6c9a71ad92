# Rhodesite-VCE timing after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Take the non-default rule off the clock nets
# The gated trees of the MAC lane cross the stacked macro rows, and with double spacing their
# trunks found no room in the openings and were routed over the macros.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "cts: non-default rule taken off $ruled clock nets"

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Report slack per corner
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack 1e30
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path_end slack])}]
    }
    puts "cts: $corner corner worst [expr {$delay eq "max" ? "setup" : "hold"}] slack [format %.3f $slack] ns"
  }
}
report_tns -digits 3

# Report the tree
report_clock_skew -digits 3
report_clock_latency -digits 3 > $::env(REPORTS_DIR)/4_clock_latency.rpt
