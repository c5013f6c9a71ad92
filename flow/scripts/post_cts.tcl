# Rhodesite-VCE timing after the clock tree

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Balance the core branches at their roots
# The tree builder's own latency balancing is off, because it padded every branch up to the deepest
# one with chains of buffers. Each root gate and the buffer of the ungated loads start a branch, and
# delay cells ahead of the earlier roots bring each branch's median register arrival to within
# 0.15 ns of the latest branch.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set roots [dict create]
foreach inst [$block getInsts] {
  if {[string match *.latch_gate [$inst getName]]} {
    dict set roots [$inst getName] CLK
  } elseif {[string match core_free_buffer* [$inst getName]]} {
    dict set roots [$inst getName] A
  }
}
proc branch_of {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach name {A CLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set arrivals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set root [branch_of [$inst findITerm [lindex [split [get_full_name $pin] /] end]] $roots]
  if {$root ne ""} {
    dict lappend arrivals $root [get_property $pin arrival_max_rise]
  }
}
set latest 0.0
dict for {root values} $arrivals {
  set values [lsort -real $values]
  dict set medians $root [lindex $values [expr {[llength $values] / 2}]]
  set latest [expr {max($latest, [dict get $medians $root])}]
}
# Insert the cells for every branch from their nominal delays, then measure once and top up once
set ::branch_cell_delays {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.30}
proc pad_root {root input gap index_name} {
  upvar $index_name padded
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set location [[$block findInst $root] getLocation]
  set cells 0
  while {$gap > 0.15 && $cells < 12} {
    set cell [expr {$gap > 0.55 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.4 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $root/$input] \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name branch_delay_$padded -net_name branch_delay_net_$padded
    incr padded
    incr cells
    set gap [expr {$gap - [dict get $::branch_cell_delays $cell]}]
  }
  return $cells
}
set padded 0
set before [dict create]
dict for {root median} $medians {
  set input [dict get $roots $root]
  dict set before $root [get_property [get_pins $root/$input] arrival_max_rise]
  pad_root $root $input [expr {$latest - $median}] padded
}
estimate_parasitics -placement
dict for {root median} $medians {
  set input [dict get $roots $root]
  set added [expr {[get_property [get_pins $root/$input] arrival_max_rise] - [dict get $before $root]}]
  pad_root $root $input [expr {$latest - $median - $added}] padded
}
estimate_parasitics -placement
set spread [list]
dict for {root median} $medians {
  set input [dict get $roots $root]
  set added [expr {[get_property [get_pins $root/$input] arrival_max_rise] - [dict get $before $root]}]
  lappend spread [expr {$median + $added}]
}
set spread [lsort -real $spread]
puts [format "cts: %d core branches, latest median %.3f ns, %d delay cells, branch medians now %.3f to %.3f ns" \
  [dict size $medians] $latest $padded [lindex $spread 0] [lindex $spread end]]

# Measure each tree below its clock mux at the slow corner
# The tree delay is the mean clock arrival at the domain's registers and macros, less the arrival
# at the mux output.
estimate_parasitics -placement
proc tree_delay {domain} {
  set mux [get_pins u_clock_reset.u_${domain}_mux.root_mux/X]
  set start [get_property $mux arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} {
      continue
    }
    set sum [expr {$sum + $arrival - $start}]
    incr count
  }
  if {$count == 0} {
    error "cts: no clock pin of $domain reached"
  }
  return [expr {$sum / $count}]
}
set trees [dict create]
foreach domain {core conv host} {
  dict set trees $domain [tree_delay $domain]
  puts [format "cts: %s tree %.3f ns below its mux" $domain [dict get $trees $domain]]
}

# Delay the macro clock pins that the tree reaches early
# The tree builder clocks the ring macros' core ports about 1.6 ns ahead of the core registers,
# which costs hold buffers at every macro input. Delay cells bring each such pin to within 0.3 ns
# of the median register arrival of its clock.
set block [ord::get_db_block]
set medians [dict create]
set domains [dict create]
foreach clock {core_clk conv_clk host_clk} {
  set arrivals [list]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set domains [get_full_name $pin] $clock
    } else {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  dict set medians $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set padded 0
dict for {name clock} $domains {
  set target [expr {[dict get $medians $clock] - 0.3}]
  set before [get_property [get_pins $name] arrival_max_rise]
  set arrival $before
  set cells 0
  while {$arrival < $target && $cells < 6} {
    set gap [expr {$target + 0.3 - $arrival}]
    set cell [expr {$gap > 0.55 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.4 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name macro_clock_delay_$padded -net_name macro_clock_delay_net_$padded
    incr padded
    incr cells
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name] arrival_max_rise]
  }
  if {$cells > 0} {
    puts [format "cts: %s of %s from %.3f to %.3f ns with %d delay cells, median %.3f ns" \
      $name $clock $before $arrival $cells [dict get $medians $clock]]
  }
}

# Delay scan_clk into the shorter trees
# In shift mode scan_clk drives all three trees, so delay cells on its branches into the conv and
# host muxes bring those trees to the core tree's arrival. The functional clocks don't pass them.
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set reference [get_property [get_pins u_clock_reset.u_core_mux.root_mux/A1] arrival_max_rise]
foreach domain {conv host} {
  set target [expr {[dict get $trees core] - [dict get $trees $domain]}]
  set pin u_clock_reset.u_${domain}_mux.root_mux/A1
  set location [[sta::sta_to_db_inst [get_cells u_clock_reset.u_${domain}_mux.root_mux]] getLocation]
  set added [expr {[get_property [get_pins $pin] arrival_max_rise] - $reference}]
  set cells 0
  while {$added < $target - 0.15 && $cells < 12} {
    set gap [expr {$target - $added}]
    set cell [expr {$gap > 0.55 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.4 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name scan_clk_${domain}_delay_$cells -net_name scan_clk_${domain}_delay
    incr cells
    estimate_parasitics -placement
    set added [expr {[get_property [get_pins $pin] arrival_max_rise] - $reference}]
  }
  puts [format "cts: %d delay cells on the scan_clk branch into the %s mux, %.3f ns for %.3f ns" \
    $cells $domain $added $target]
}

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
