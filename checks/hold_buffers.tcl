# Hold buffers by class

# Stop with a verdict line
proc finish {verdict} {
  puts "hold_buffers: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {

# Read the arguments
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  error "DATABASE is not set"
}
set database $::env(DATABASE)
set listing [expr {[info exists ::env(LISTING)] ? $::env(LISTING) : ""}]
set root [file normalize [file dirname [info script]]/..]
set config $root/signoff/rhodesite_vce.toml
set sdc $root/flow/constraints/func.sdc
foreach path [list $database $config $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
set area_limit 8.0
puts "hold_buffers: $database"

# Read the listed crossings
# Only the keys of a crossing entry are read, and a line that is none of them stops the check.
set entries [list]
set entry ""
set file [open $config]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> table]} {
    if {$entry ne ""} {
      lappend entries $entry
    }
    set entry [expr {$table eq "crossing" ? [dict create scheme "" from {} to {}] : ""}]
    continue
  }
  if {$entry eq "" || $line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
    error "unparsed crossing line '$line' in $config"
  }
  switch -- $key {
    scheme {
      dict set entry scheme [string trim $value {"}]
    }
    from - to {
      dict set entry $key [regexp -all -inline {[^"\[\], ]+} $value]
    }
    modes - reason - stages - gated_by {
    }
    default {
      error "unknown crossing key $key in $config"
    }
  }
}
close $file
if {$entry ne ""} {
  lappend entries $entry
}
set capture_names [list]
set launch_names [list]
foreach entry $entries {
  if {[llength [dict get $entry to]]} {
    lappend capture_names {*}[dict get $entry to]
  } elseif {[dict get $entry scheme] eq "qualified"} {
    lappend launch_names {*}[dict get $entry from]
  }
}
puts "hold_buffers: [llength $entries] listed crossings, [llength $capture_names] capturing and\
  [llength $launch_names] launching register names"

# Name registers by their RTL name
# Flat names look like 'u_conv_if.u_mute_sync.stage\[0\]$_DFF_PN0_'. The base drops the bit
# indices, so that the bits of one register count together.
proc register_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  return $name
}
proc base_name {name} {
  regsub {(\[\d+\])+$} $name {} base
  return $base
}
proc listed {base patterns} {
  foreach pattern $patterns {
    if {$base eq $pattern || [string match $pattern $base]} {
      return 1
    }
  }
  return 0
}

# Open the database with the functional constraints
# The fast corner's Liberty gives the arcs and the SDC gives each register its clock. scan_mode and
# scan_en are held at 0 there, so the test multiplexers pass the functional paths only.
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macros [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
    lappend macros [$master getName]
  }
}
foreach macro $macros {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
set here [pwd]
cd $root
read_sdc $sdc
cd $here
sta::find_timing
puts "hold_buffers: functional constraints, [llength $macros] macro views at the fast corner"

proc area {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Sum the standard-cell area
# Macros, fill and taps are left out.
set cell_area 0.0
set cells 0
set matched [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  incr cells
  set base [base_name [register_name [$inst getName]]]
  foreach pattern [concat $capture_names $launch_names] {
    if {[listed $base [list $pattern]]} {
      dict set matched $pattern 1
    }
  }
}
puts [format "hold_buffers: %d standard cells, %.1f um2" $cells $cell_area]
foreach pattern [concat $capture_names $launch_names] {
  if {![dict exists $matched $pattern]} {
    error "listed crossing register $pattern matches no cell"
  }
}

# Tell scan pins
# SCD takes the chain, a lockup latch holds it between clock trees and the scan-out gates pass it
# to the ports.
proc scan_pin {cell_name master_name pin_name} {
  return [expr {$pin_name eq "SCD" || ([string match sg13g2_dllrq_* $master_name] && $pin_name eq "D") ||
                [string match scan_out_gate_* $cell_name]}]
}

# Read the clocks of a clock pin
# A register that no functional clock reaches is a fault of the constraints or of the netlist.
set clock_memo [dict create]
proc pin_clocks {pin} {
  global clock_memo
  if {![dict exists $clock_memo $pin]} {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] == 0 && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      error "no functional clock reaches [get_full_name $pin]"
    }
    dict set clock_memo $pin $clocks
  }
  return [dict get $clock_memo $pin]
}

# Merge clock sets
# Each set maps a clock, or 'port', to the register or port names that it was found at.
proc merge_sets {into from} {
  dict for {clock names} $from {
    if {[dict exists $into $clock]} {
      dict set into $clock [dict merge [dict get $into $clock] $names]
    } else {
      dict set into $clock $names
    }
  }
  return $into
}

# Sort the arcs of the timing graph
# The trace follows wires and logic only. A latch passes no functional data, and a set or clear arc
# starts no data path.
set through_roles {wire combinational {tristate enable} {tristate disable}}
set launch_roles {{Reg Clk to Q} {Latch En to Q}}
set check_roles {setup hold recovery removal}
set other_roles {{Reg Set/Clr} {Latch D to Q} width period skew nochange}
proc enabled {edge} {
  return [expr {![$edge is_disabled_constant] && ![$edge is_disabled_loop] && ![$edge is_disabled_constraint]}]
}
proc known_role {edge} {
  global through_roles launch_roles check_roles other_roles
  set role [$edge role]
  if {$role ni [concat $through_roles $launch_roles $check_roles $other_roles]} {
    error "unexpected timing arc '$role' from [get_full_name [$edge from_pin]] to [get_full_name [$edge to_pin]]"
  }
  return $role
}

# Find the launching registers and input ports behind a vertex
set launch_memo [dict create]
proc launches {vertex} {
  global launch_memo through_roles launch_roles
  if {[dict exists $launch_memo $vertex]} {
    return [dict get $launch_memo $vertex]
  }
  # Enter the vertex before its fan, so that a loop the timer left open ends the walk.
  dict set launch_memo $vertex {}
  set found [dict create]
  set pin [$vertex pin]
  if {[$pin is_top_level_port]} {
    dict set found port [get_full_name $pin] 1
  }
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [known_role $edge]
    if {![enabled $edge]} {
      continue
    }
    if {$role in $through_roles} {
      set found [merge_sets $found [launches [$edge from]]]
    } elseif {$role in $launch_roles} {
      set register [register_name [get_full_name [[$edge from_pin] instance]]]
      foreach clock [pin_clocks [$edge from_pin]] {
        dict set found $clock $register 1
      }
    }
  }
  $edges finish
  dict set launch_memo $vertex $found
  return $found
}

# Find the capturing pins and output ports ahead of a vertex
# Scan pins capture only the chain, so they are left to the scan class.
set capture_memo [dict create]
proc captures {vertex} {
  global capture_memo through_roles check_roles
  if {[dict exists $capture_memo $vertex]} {
    return [dict get $capture_memo $vertex]
  }
  # Enter the vertex before its fan, so that a loop the timer left open ends the walk.
  dict set capture_memo $vertex {}
  set found [dict create]
  set pin [$vertex pin]
  if {[$pin is_top_level_port]} {
    dict set found port [get_full_name $pin] 1
  }
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[known_role $edge] ni $check_roles || ![enabled $edge]} {
      continue
    }
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    if {[scan_pin $cell_name [get_property $cell ref_name] [$pin port_name]]} {
      continue
    }
    set end "[register_name $cell_name]/[$pin port_name]"
    foreach clock [pin_clocks [$edge from_pin]] {
      dict set found $clock $end 1
    }
  }
  $edges finish
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[known_role $edge] in $through_roles && [enabled $edge]} {
      set found [merge_sets $found [captures [$edge to]]]
    }
  }
  $edges finish
  dict set capture_memo $vertex $found
  return $found
}

# Trace the paths through a buffer
# The result holds the launch set ahead of the buffer's input and the capture set after its output.
proc buffer_paths {cell} {
  set input ""
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      set input $pin
    } elseif {$direction eq "output"} {
      set output $pin
    }
  }
  if {$input eq "" || $output eq ""} {
    return [list {} {}]
  }
  return [list [launches [lindex [$input vertices] 0]] [captures [lindex [$output vertices] 0]]]
}

# Pair the launch and capture clocks
# A buffer serves a crossing where a register of one clock launches into it and a register of
# another clock captures after it. Input and output ports belong to no crossing, because their
# budgets are set against the clock at the pin. The result gives each clock pair its launching
# registers and capture pins.
proc clock_crossings {starts ends} {
  set pairs [dict create]
  dict for {end_clock captured} $ends {
    dict for {start_clock launched} $starts {
      if {$end_clock ne "port" && $start_clock ne "port" && $start_clock ne $end_clock} {
        dict set pairs "$start_clock to $end_clock" [list [dict keys $launched] [dict keys $captured]]
      }
    }
  }
  return $pairs
}

# Find the capture pins of a crossing that no entry lists
# A listed crossing launches from a listed register, or captures at the D pin of a listed register or
# of a synchronizer's first stage. That is stage[0] of a bit synchronizer or stage1 of a bus
# synchronizer, as the functional SDC finds them.
proc unlisted {launched captured} {
  global capture_names launch_names
  foreach register $launched {
    if {[listed [base_name $register] $launch_names]} {
      return {}
    }
  }
  set missing [list]
  foreach end $captured {
    regexp {^(.*)/([^/]*)$} $end -> register pin
    set first_stage [regexp {_sync\.stage(\[0\]|1(\[\d+\])?)$} $register]
    if {$pin ne "D" || !($first_stage || [listed [base_name $register] $capture_names])} {
      lappend missing $end
    }
  }
  return $missing
}

# Classify one load pin
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[scan_pin [register_name [$inst getName]] [$master getName] [[$iterm getMTerm] getName]]} {
    return scan
  }
  return other
}

# Find the pins a buffer serves
set buffer_masters {^sg13g2_(buf|dlygate|dlyb)}
proc served_loads {inst} {
  global buffer_masters
  set loads [list]
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set next [$iterm getInst]
        if {[regexp $buffer_masters [[$next getMaster] getName]]} {
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend todo $next
          }
        } else {
          lappend loads [list pin $iterm]
        }
      }
    }
  }
  return $loads
}

# Find and classify the hold buffers
# The hold repair names its buffers hold<N>, and the setup and design repairs name theirs otherwise.
# They are counted in the database, because the repair's own summary (RSZ-0032) at global route
# gave 13 where 892 were added.
set classes {crossing macro scan other}
set labels {crossing crossings macro {macro pins} scan scan other other}
foreach class $classes {
  set count($class) 0
  set class_area($class) 0.0
  set endpoints($class) [dict create]
  set from_ports($class) 0
}
set clock_pairs [dict create]
set total 0
set total_area 0.0
set masters [dict create]
set mixed 0
set delay_cells 0
set lines [list]
set unexpected [list]
set started [clock seconds]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^hold\d+$} [$inst getName]]} {
    if {[string match sg13g2_dlygate* [$master getName]]} {
      incr delay_cells
    }
    continue
  }
  incr total
  set total_area [expr {$total_area + [area $master]}]
  dict incr masters [$master getName]

  # Trace the crossings through the buffer
  lassign [buffer_paths [get_cells [$inst getName]]] launch_set capture_set
  set pairs [clock_crossings $launch_set $capture_set]
  set found [dict create]
  set ends [list]
  set missing [list]
  if {[dict size $pairs]} {
    dict set found crossing 1
    dict for {pair registers} $pairs {
      lassign $registers launched captured
      dict incr clock_pairs $pair
      foreach name [unlisted $launched $captured] {
        lappend missing "$pair at $name"
      }
      foreach name $captured {
        regexp {^(.*)/([^/]*)$} $name -> register pin
        lappend ends [list crossing [base_name $register]/[base_name $pin]]
      }
    }
  }
  if {[llength $missing]} {
    lappend unexpected "[$inst getName] ([join $missing {, }])"
  }

  # Classify the pins it serves
  set loads [served_loads $inst]
  if {[llength $loads] == 0} {
    error "hold buffer [$inst getName] serves no pin"
  }
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      set load_class other
      set end "port [base_name $object]"
    } else {
      set load_class [load_class $object]
      set end "[base_name [register_name [[$object getInst] getName]]]/[base_name [[$object getMTerm] getName]]"
    }
    # A crossing buffer's own data loads are its crossing ends.
    if {$load_class eq "other" && [dict exists $found crossing]} {
      continue
    }
    dict set found $load_class 1
    lappend ends [list $load_class $end]
  }
  if {[dict size $found] > 1} {
    incr mixed
  }
  foreach class $classes {
    if {[dict exists $found $class]} {
      break
    }
  }
  incr count($class)
  set class_area($class) [expr {$class_area($class) + [area $master]}]
  set ends [lsort -unique $ends]
  foreach end $ends {
    if {[lindex $end 0] eq $class} {
      dict incr endpoints($class) [lindex $end 1]
    }
  }
  set detail [list]
  foreach end $ends {
    if {[lindex $end 0] eq $class} {
      lappend detail [lindex $end 1]
    }
  }
  set detail [join $detail {, }]
  if {$class eq "crossing"} {
    set detail "[join [dict keys $pairs] {, }] at $detail"
  }
  set sources [list]
  foreach clock [lsort [dict keys $launch_set]] {
    if {$clock ne "port"} {
      lappend sources $clock
    }
  }
  if {[dict exists $launch_set port]} {
    incr from_ports($class)
    lappend sources {*}[lsort -unique [lmap port [dict keys [dict get $launch_set port]] {base_name $port}]]
  }
  lappend lines "[$inst getName] $class $detail from [join $sources {, }]"
}
if {$total == 0} {
  error "no instance is named hold<N>, so the hold repair's buffers cannot be found"
}
puts "hold_buffers: $total hold buffers ([join [lmap {name number} $masters {format "%d %s" $number $name}] {, }]),\
  traced in [expr {[clock seconds] - $started}] s"
puts "hold_buffers: $delay_cells delay cells not named hold<N> left out"
if {$mixed} {
  puts "hold_buffers: $mixed buffers serve more than one class and count in the first of crossings, macro pins, scan"
}

# Write one line per buffer
if {$listing ne ""} {
  set file [open $listing w]
  puts $file [join $lines "\n"]
  close $file
  puts "hold_buffers: class of each buffer in $listing"
}

# Report each class
puts [format "hold_buffers: %-11s %6s %10s %8s" class count "area um2" "% cells"]
foreach class $classes {
  puts [format "hold_buffers: %-11s %6d %10.1f %7.2f%%" [dict get $labels $class] $count($class) \
    $class_area($class) [expr {100.0 * $class_area($class) / $cell_area}]]
}
set share [expr {100.0 * $total_area / $cell_area}]
puts [format "hold_buffers: %-11s %6d %10.1f %7.2f%% (limit under %.0f%%)" total $total $total_area $share $area_limit]
puts "hold_buffers: on paths from input ports [join [lmap class $classes {format "%s %d" [dict get $labels $class] $from_ports($class)}] {, }]"
if {[dict size $clock_pairs]} {
  puts "hold_buffers: crossings by clocks [join [lmap {pair number} $clock_pairs {format "%s %d" $pair $number}] {, }]"
}

# Name the busiest endpoints of each class
foreach class $classes {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $endpoints($class)]]
  set busiest [list]
  foreach {end number} [lrange $ranked 0 7] {
    lappend busiest "$end $number"
  }
  if {[llength $busiest]} {
    puts "hold_buffers: [dict get $labels $class] mostly at [join $busiest {, }]"
  }
}

# Judge the budget and the crossings
set failures [list]
if {$share >= $area_limit} {
  lappend failures [format "hold buffers take %.2f%% of the standard-cell area, limit under %.0f%%" $share $area_limit]
}
if {[llength $unexpected]} {
  puts "hold_buffers: unlisted crossings at [join [lrange $unexpected 0 9] {, }]"
  lappend failures "[llength $unexpected] hold buffers serve crossings that $config does not list"
}
if {[llength $failures]} {
  finish "FAIL [join $failures {, }]"
}
finish PASS

} message]} {
  finish "FAIL error: $message"
}
