# Rhodesite-VCE timing after the clock tree

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Drive each enable gate's output from a buffer beside it
# The tree builder puts the first buffer below a gate at the centre of its subtree, so the gate's
# weak output drives up to 1 mm of wire. Routed, that wire took about twice its estimated
# capacitance and the gate up to 0.86 ns at the slow corner, which made those branches the late
# end of the tree. A single tree buffer on the gate's output moves next to the gate, and a gate
# that drives several loads over more than 50 um gets a new buffer beside it. The clock muxes are
# treated alike: the tree builder put the conv_clk and host_clk tree roots 700 and 900 um from their
# muxes, near their registers, and the mux (sg13g2_mux2_2) then took 0.40 and 0.44 ns to drive that
# wire, with a slew of 0.38 and 0.46 ns (trial ct7).
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set gate_moved 0
set gate_buffered 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] &&
      ![string match u_clock_reset.u_*_mux.root_mux [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
      $load setLocation $x $y
      incr gate_moved
    }
    continue
  }
  set box [$net getTermBBox]
  if {[llength $loads] > 1 && ([$box dx] + [$box dy]) / $dbu > 50.0} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name gate_drive_$gate_buffered -net_name gate_drive_net_$gate_buffered
    incr gate_buffered
  }
}
puts "cts: $gate_moved tree buffers moved to their enable gate or clock mux, $gate_buffered given a buffer"

# Take the tree builder's middle level out of the root gates' net
# The core mux drives one tree buffer, and that two more, which drive the root gates and the ungated
# branch's buffer, all within 50 um of the mux. The middle level added 0.11 ns to every core_clk
# sink (trial ct8), so its loads move to the first buffer and its buffers go.
set root_loads [list]
foreach iterm [[[[$block findInst u_clock_reset.u_core_mux.root_mux] getFirstOutput] getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend root_loads [$iterm getInst]
  }
}
if {[llength $root_loads] != 1 || ![string match clkbuf_* [[lindex $root_loads 0] getName]]} {
  error "cts: the core mux drives [llength $root_loads] loads, not one tree buffer"
}
set root_buffer [lindex $root_loads 0]
set root_net [[$root_buffer getFirstOutput] getNet]
set middle [list]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [$inst getName]]} {
    lappend middle $inst
  }
}
foreach inst $middle {
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set box [$root_net getTermBBox]
puts [format "cts: %d middle buffers taken out below %s, which now drives %d loads over %.0f um" \
  [llength $middle] [$root_buffer getName] [expr {[llength [$root_net getITerms]] - 1}] \
  [expr {([$box dx] + [$box dy]) / $dbu}]]

# Move each leaf buffer to its registers
# The tree builder places a buffer at its branch point, which left some leaf buffers over 300 um
# from the registers that they drive, with 260 ps of clock slew once routed.
set leaves_moved 0
set leaf_buffers [list]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match clkload* [$sink getName]]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$sink getMaster] getName]] || [[$sink getMaster] isBlock]} {
      set leaf 0
      break
    }
    lassign [$sink getLocation] sink_x sink_y
    set x_sum [expr {$x_sum + $sink_x}]
    set y_sum [expr {$y_sum + $sink_y}]
    incr count
  }
  if {!$leaf || $count == 0} {
    continue
  }
  lappend leaf_buffers $inst
  lassign [$inst getLocation] x y
  set x_mid [expr {round($x_sum / $count)}]
  set y_mid [expr {round($y_sum / $count)}]
  if {(abs($x_mid - $x) + abs($y_mid - $y)) / $dbu > 80.0} {
    $inst setLocation $x_mid $y_mid
    incr leaves_moved
  }
}
puts "cts: $leaves_moved leaf buffers moved to the centre of their registers"

# Size each leaf buffer to its load
# The tree builder uses sg13g2_buf_16 throughout, and the leaf buffers of the ungated core branch
# alone took 1 mW while the engine idled on the release. A leaf on under 60 fF becomes an
# sg13g2_buf_8, and one on under 25 fF an sg13g2_buf_4.
proc size_to_load {inst resized_name} {
  upvar $resized_name resized
  set load [[get_nets -of_objects [get_pins [$inst getName]/X]] capacitance [sta::cmd_scene] max]
  if {$load < 25e-15} {
    set size sg13g2_buf_4
  } elseif {$load < 60e-15} {
    set size sg13g2_buf_8
  } else {
    return
  }
  replace_cell [get_cells [$inst getName]] $size
  dict incr resized $size
}
estimate_parasitics -placement
set resized [dict create sg13g2_buf_4 0 sg13g2_buf_8 0]
foreach inst $leaf_buffers {
  size_to_load $inst resized
}
puts "cts: [llength $leaf_buffers] leaf buffers, [dict get $resized sg13g2_buf_8] made sg13g2_buf_8 and [dict get $resized sg13g2_buf_4] sg13g2_buf_4"
estimate_parasitics -placement

# Size the ungated part of each tree to its load
# Below each clock mux, the tree buffers ahead of every enable gate toggle while the engine waits.
# On run rc_1_1 the 58 sg13g2_buf_16 of the ungated core branch took 1.46 mW of the 5.14 mW idle
# power, two thirds of it their own internal power, which is four times an sg13g2_buf_4's. The leaf
# rule above sizes each of them too, except a buffer that leads to a root gate, whose delay every
# gated branch would carry.
proc leads_to_root_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      if {[string match *_gate.latch_gate [$inst getName]]} {
        return 1
      }
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [leads_to_root_gate [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}
proc ungated_buffers {net result_name} {
  upvar $result_name result
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend result $inst
    ungated_buffers [$output getNet] result
  }
}
set ungated [list]
foreach domain {core conv host} {
  ungated_buffers [[[$block findInst u_clock_reset.u_${domain}_mux.root_mux] findITerm X] getNet] ungated
}
set resized [dict create sg13g2_buf_4 0 sg13g2_buf_8 0]
set kept 0
foreach inst $ungated {
  if {[lsearch -exact $leaf_buffers $inst] >= 0 || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    continue
  }
  if {[leads_to_root_gate [[$inst getFirstOutput] getNet]]} {
    incr kept
    continue
  }
  size_to_load $inst resized
}
puts "cts: [llength $ungated] ungated tree buffers, $kept ahead of root gates kept, [dict get $resized sg13g2_buf_8] made sg13g2_buf_8 and [dict get $resized sg13g2_buf_4] sg13g2_buf_4"
estimate_parasitics -placement

# Balance each tree at the slow corner
# The tree builder's own latency balancing is off, because it padded every branch up to the deepest
# one with chains of buffers. Registers behind an inferred enable gate arrive about 0.55 ns after the
# ungated registers of their branch, since the gate and its subtree add levels. From each clock mux
# down, a tree cell whose sinks all arrive at least 0.2 ns ahead of the domain's 99th percentile, and
# within 0.35 ns of each other, gets delay cells ahead of its input. Any other cell gets what all of
# its sinks lack, when that is 0.3 ns or more, and passes the rest to the cells that it drives, so
# that a wide ungated subtree is not padded leaf by leaf. A register on such a cell's output that is still 0.35 ns
# early gets a delay cell of its own. A register that drives an output is brought only to 0.45 ns
# below the percentile, because its port budget counts from the clock pin. No other register is
# delayed by more than its launch slack less 0.6 ns, the setup that routing took from the estimate
# on the release. Macro clock pins count in the spread, and the next step brings the early ones to the
# registers.
proc clock_subtree {net sinks stats_name children_name direct_name} {
  upvar $stats_name stats
  upvar $children_name children
  upvar $direct_name direct
  set low 1e30
  set high -1e30
  set ports 0
  set room 1e30
  set reach -1e30
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[dict exists $sinks $iterm]} {
      lassign [dict get $sinks $iterm] arrival pin macro output_register launch_room
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set ports [expr {$ports || $output_register}]
      set room [expr {min($room, $launch_room)}]
      set reach [expr {max($reach, $output_register ? $arrival + 0.35 : $arrival)}]
      dict lappend direct [$net getName] $iterm
      continue
    }

    # Follow only the tree's own cells, through their clock input
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {!([regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A") &&
        !([string match sg13g2_slgcp_* $master] && $pin eq "CLK")} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [clock_subtree [$output getNet] $sinks stats children direct] \
      child_low child_high child_ports child_room child_reach
    if {$child_high < 0} {
      continue
    }
    set name "[$inst getName]/$pin"
    dict set stats $name [list $child_low $child_high [[$output getNet] getName] $child_ports $child_room $child_reach]
    dict lappend children [$net getName] $name
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
    set ports [expr {$ports || $child_ports}]
    set room [expr {min($room, $child_room)}]
    set reach [expr {max($reach, $child_reach)}]
  }
  return [list $low $high $ports $room $reach]
}
set ::branch_cell_delays {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.30}
proc pad_pins {pins gap index_name} {
  upvar $index_name padded
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [pins_centre $pins] x y
  set cells 0
  while {$gap > 0.15 && $cells < 6} {
    set cell [expr {$gap > 0.55 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.4 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name tree_delay_$padded -net_name tree_delay_net_$padded
    incr padded
    incr cells
    set gap [expr {$gap - [dict get $::branch_cell_delays $cell]}]
  }
}
proc pad_pin {pin gap index_name} {
  upvar $index_name padded
  pad_pins [list $pin] $gap padded
}
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]]
}

# Share the delay of the pins that one net drives
# Each padded pin used to get a chain of its own, and on run rc_1_1 the 219 delay cells of the ungated
# core branch took 1.05 mW while the engine waited, with up to eight chains side by side on one leaf
# buffer. Pins on one net within 150 um (half perimeter) of each other now share one chain up to
# the smallest gap among them, less the delay of a buffer behind the chain that drives them (an
# sg13g2_buf_4 for up to three pins, else an sg13g2_buf_8); the pins that still lack 0.3 ns or
# more share the next chain on the buffer's output, and so on. The measured top-up below corrects
# each pin.
set ::shared_buffer_delay 0.2
proc pad_shared {members index_name} {
  upvar $index_name padded
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set members [lsort -real -index 1 $members]
  set done 0.0
  while {[llength $members] > 1} {
    set pins [list]
    foreach member $members {
      lappend pins [lindex $member 0]
    }
    pad_pins $pins [expr {[lindex $members 0 1] - $done - $::shared_buffer_delay}] padded
    lassign [pins_centre $pins] x y
    insert_buffer -buffer_cell [expr {[llength $pins] > 3 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name tree_delay_$padded -net_name tree_delay_net_$padded
    incr padded
    set done [lindex $members 0 1]
    set rest [list]
    foreach member $members {
      if {[lindex $member 1] - $done >= 0.3} {
        lappend rest $member
      }
    }
    set members $rest
  }
  if {[llength $members] == 1} {
    pad_pin [lindex $members 0 0] [expr {[lindex $members 0 1] - $done}] padded
  }
}
proc share_groups {pads} {
  # Group the padded pins by net, and split each net's pins into clusters of at most 150 um
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set by_net [dict create]
  dict for {pin pad} $pads {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set groups [list]
  dict for {net pins} $by_net {
    set placed [list]
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      lappend placed [list $pin [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set placed [lsort -real -index 1 $placed]
    set cluster [list]
    foreach item $placed {
      lassign $item pin x y
      if {[llength $cluster] > 0} {
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
        if {$x_high - $x_low + $y_high - $y_low > 150.0} {
          lappend groups $cluster
          set cluster [list]
        }
      }
      if {[llength $cluster] == 0} {
        lassign [list $x $x $y $y] x_low x_high y_low y_high
      }
      lappend cluster [list $pin [lindex [dict get $pads $pin] 0]]
    }
    lappend groups $cluster
  }
  return $groups
}
proc choose_pads {net target sinks stats children direct pads_name {shift 0.0}} {
  upvar $pads_name pads
  if {[dict exists $direct $net]} {
    foreach iterm [dict get $direct $net] {
      lassign [dict get $sinks $iterm] arrival pin macro output_register launch_room
      set arrival [expr {$arrival + $shift}]
      set goal [expr {$output_register ? $target - 0.45 : $target - 0.1}]
      set gap [expr {$output_register ? $goal - $arrival : min($goal - $arrival, $launch_room - $shift)}]
      if {!$macro && $gap > 0.25} {
        dict set pads $pin [list $gap $shift]
      }
    }
  }
  if {![dict exists $children $net]} {
    return
  }
  foreach name [dict get $children $net] {
    lassign [dict get $stats $name] low high output ports room reach
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    set room [expr {$room - $shift}]
    set reach [expr {$reach + $shift}]
    if {!$ports && $high < $target - 0.2 && $high - $low <= 0.35 && $target - $high <= $room} {
      dict set pads [get_pins $name] [list [expr {$target - $high}] $shift]
      continue
    }

    # Delay a wide subtree by what all of its sinks lack, and its parts by the rest
    # An output register lacks 0.35 ns less than another register at the same arrival.
    set common [expr {min($target - 0.1 - $reach, $room)}]
    if {$common >= 0.3} {
      dict set pads [get_pins $name] [list $common $shift]
      choose_pads $output $target $sinks $stats $children $direct pads [expr {$shift + $common}]
    } else {
      choose_pads $output $target $sinks $stats $children $direct pads $shift
    }
  }
}
estimate_parasitics -placement
set ::launch_margin 0.6
set tree_padded 0
set port_registers [dict create]
foreach domain {core conv host} {
  set sinks [dict create]
  set arrivals [list]
  set output_registers [dict create]
  foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
                       -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [get_property [get_property $path_end startpoint] full_name]
    dict set output_registers [file dirname $start] 1
    dict set port_registers [file dirname $start] 1
  }
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    set output_register [dict exists $output_registers [get_full_name [$pin instance]]]
    set launch_room 1e30
    foreach output [get_pins -of_objects [$pin instance] -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < 1e10} {
        set launch_room [expr {min($launch_room, $slack - $::launch_margin)}]
      }
    }
    dict set sinks [sta::sta_to_db_pin $pin] [list $arrival $pin $macro $output_register $launch_room]
    if {!$macro} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set target [lindex $arrivals [expr {min($count - 1, $count * 99 / 100)}]]
  set root [[[sta::sta_to_db_inst [get_cells u_clock_reset.u_${domain}_mux.root_mux]] findITerm X] getNet]
  set stats [dict create]
  set children [dict create]
  set direct [dict create]
  clock_subtree $root $sinks stats children direct
  set pads [dict create]
  choose_pads [$root getName] $target $sinks $stats $children $direct pads

  # Pad from nominal delays, then measure once and top up once
  # A pin below a delayed subtree must gain its own gap and the delay above it.
  set start $tree_padded
  set before [dict create]
  dict for {pin pad} $pads {
    dict set before $pin [get_property $pin arrival_max_rise]
  }
  foreach group [share_groups $pads] {
    pad_shared $group tree_padded
  }
  estimate_parasitics -placement
  dict for {pin pad} $pads {
    lassign $pad gap shift
    set added [expr {[get_property $pin arrival_max_rise] - [dict get $before $pin]}]
    pad_pin $pin [expr {$gap + $shift - $added}] tree_padded
  }
  estimate_parasitics -placement

  # Report the registers' range
  set low 1e30
  set high -1e30
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  puts [format "cts: %s tree, 99th percentile %.3f ns (range %.3f to %.3f before), %d pins padded with %d delay cells, registers now %.3f to %.3f ns" \
    $domain $target [lindex $arrivals 0] [lindex $arrivals end] [dict size $pads] \
    [expr {$tree_padded - $start}] $low $high]
}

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

# Take the hold buffers off the outputs of the registers still early
# A register that the walk left early can get a hold buffer on its own output in the repair, since
# it launches ahead of the registers that it feeds, and that buffer then delays its long paths too:
# the fft_engine register that reads the work store carried a 0.63 ns delay cell ahead of a
# 25-level path, which held its launch slack at 0.81 ns (trial ct9). Such a chain goes before the
# register's launch slack is judged below, and the hold repair after the delay puts back what is
# still needed.
proc output_hold_chain {inst} {
  set chain [list]
  set net [[$inst getFirstOutput] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [list]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match hold* [$load getName]] ||
        ![string match sg13g2_dlygate* [[$load getMaster] getName]]} {
      break
    }
    lappend chain $load
    set net [[$load getFirstOutput] getNet]
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return [list]
  }
  return $chain
}
set unheld 0
set unheld_registers 0
foreach domain {core conv host} {
  set arrivals [list]
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {min([llength $arrivals] - 1, [llength $arrivals] * 99 / 100)}]]
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [get_property $pin arrival_max_rise] >= $target - 0.45 ||
        [dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set chain [output_hold_chain $inst]
    foreach cell $chain {
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell getFirstOutput] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
      incr unheld
    }
    if {[llength $chain] > 0} {
      incr unheld_registers
    }
  }
}
puts "cts: $unheld hold buffers taken off the outputs of $unheld_registers early registers"
estimate_parasitics -placement

# Delay the registers still early, as far as their repaired launch slack allows
# The walk judged launch slack before repair, which gave some registers up to 1 ns less room than
# they have after it. Hold is repaired again afterwards.
set topped 0
foreach domain {core conv host} {
  set arrivals [list]
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {min([llength $arrivals] - 1, [llength $arrivals] * 99 / 100)}]]
  foreach pin [all_registers -clock ${domain}_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $target - 0.45} {
      continue
    }
    set room 1e30
    foreach output [get_pins -of_objects [$pin instance] -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < 1e10} {
        set room [expr {min($room, $slack - $::launch_margin)}]
      }
    }
    set gap [expr {min($target - 0.1 - $arrival, $room)}]
    if {$gap > 0.25 && ![dict exists $port_registers [get_full_name [$pin instance]]]} {
      pad_pin $pin $gap tree_padded
      incr topped
    }
  }
}
puts "cts: $topped early registers delayed after the repair"
if {$topped > 0} {
  estimate_parasitics -placement
  repair_timing_helper
}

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
