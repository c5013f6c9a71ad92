# Rhodesite-VCE metal revision 0x01 timing

# Time the layout and count its slew, capacitance and fanout violators as the repair stage does
source [file join [file dirname [info script]] eco_timing.tcl]

# Report the slack through every changed net
# A net's slack is that of its driver pin, the worst of every path through the net. A net that no
# timed path crosses, such as a tie net, reports none.
set handle [open $::env(METAL_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set table [open $work/${step}_${mode}_${corner}_nets.txt w]
set missing 0
foreach name $names {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "timing: no net $name"
    incr missing
    continue
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set driver $pin
  }
  if {$driver eq ""} {
    foreach port [get_ports -quiet -of_objects $net] {
      set driver $port
    }
  }
  set setup -
  set hold -
  if {$driver ne ""} {
    set slack [get_property $driver slack_max]
    if {$slack ne "" && abs($slack) < 1e29} {
      set setup [format %.3f $slack]
    }
    set slack [get_property $driver slack_min]
    if {$slack ne "" && abs($slack) < 1e29} {
      set hold [format %.3f $slack]
    }
  }
  puts $table [join [list $name $mode $corner $setup $hold] \t]
}
close $table
if {$missing} {
  error "timing: $missing changed nets not found"
}
puts "timing: [llength $names] changed nets timed in $mode mode at the $corner corner"
