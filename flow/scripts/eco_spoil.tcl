# Rhodesite-VCE spoiled layout for the ECO selftest

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Read the fanout limit
set liberty [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set header [read $liberty 20000]
close $liberty
if {![regexp {default_max_fanout\s*:\s*([0-9]+)} $header -> limit]} {
  error "eco: the Liberty gives no default_max_fanout"
}

# Find the clock buffer with the most loads within the limit
# Antenna diodes are no loads here, as in sign-off's fanout count.
set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  if {$loads <= $limit && $loads > $most} {
    set chosen $inst
    set most $loads
  }
}
if {$chosen eq ""} {
  error "eco: no clock buffer to spoil"
}

# Give it loads past the limit
# The net loses its wires, so the timing sessions estimate it as a changed net.
set net [[$chosen findITerm X] getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$chosen getLocation] x y
set added [expr {$limit + 2 - $most}]
for {set index 0} {$index < $added} {incr index} {
  set load [odb::dbInst_create $block $master eco_spoil_load_$index]
  $load setLocation $x $y
  $load setPlacementStatus PLACED
  [$load findITerm A] connect $net
}
global_connect
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: spoiled [$chosen getName] with $added loads added to [$net getName], now [expr {$most + $added}] against a limit of $limit"

write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
