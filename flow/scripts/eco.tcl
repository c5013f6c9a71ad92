# Rhodesite-VCE engineering change on the routed design

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $::env(ECO_CORNER)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set work [file dirname $output]

# Read one corner's libraries
# One corner is loaded per session, because with two loaded the clock latencies mix and the hold
# repair fixes misses that sign-off, one corner at a time, does not see.
switch $corner {
  slow {set cells slow_1p08V_125C; set memories slow_1p08V_125C}
  fast {set cells fast_1p32V_m40C; set memories fast_1p32V_m55C}
  default {error "eco: unknown corner $corner"}
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  read_liberty $sram/${macro}_$memories.lib
}
read_db $input
set ::clock_tree_built 1
set ::env(FUNC_SDC) $::env(ECO_FUNC_SDC)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Read the extracted wires
# Extraction runs in a session of its own, because extract_parasitics changes the router's
# patches in the database, and the detailed router then stops on them.
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end > $work/eco_${corner}_electrical_before.rpt

# Remember every net's pins and places, to find the nets that the repair touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Free the rows and hold the existing cells in place
remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# Repair on the extracted wires
# The platform keeps these cells out of synthesis and repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
global_route -start_incremental
if {$corner eq "slow"} {
  repair_design -verbose
  repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Let only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Reroute the nets whose pins changed or moved
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to reroute"
global_route -end_incremental
detailed_route -output_drc $work/eco_${corner}_drc.rpt -verbose 1

# Repair the antennas of the new wires once, in the last session
# Each round of diodes costs another full pass of the detailed router.
if {$corner eq "fast" && [repair_antennas]} {
  detailed_route -output_drc $work/eco_${corner}_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $output
puts "eco: wrote $output"
