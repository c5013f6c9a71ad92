# Scan hop hold, one session

set lib_dir /opt/orfs/flow/platforms/ihp-sg13g2/lib
set files {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}
set corners $env(HOP_CORNERS)
set here [file dirname [file normalize [info script]]]

# Read each corner's Liberty
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/[dict get $files $corner]
  }
} else {
  read_liberty $lib_dir/[dict get $files $corners]
}

# Read the netlist and the mode
# OpenROAD links only against a technology, so it reads the kit's LEF first.
if {[info commands ord::get_db] ne ""} {
  read_lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
}
read_verilog $here/hop.v
link_design hop
read_sdc $here/$env(HOP_MODE).sdc

# Report hold at each hop end
# HOP_SCENE names the corner to read in a session with several, or "all" for the worst of them.
set scenes [expr {[llength $corners] > 1 && $env(HOP_SCENE) ne "all" ? [list -scenes $env(HOP_SCENE)] : {}}]
foreach pin {capture_direct/SCD scan_lockup_0/D capture_lockup/SCD} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay min -to [get_pins $pin] {*}$scenes] {
    set slack [format %.3f [get_property $path_end slack]]
  }
  puts "slack $pin $slack"
}
