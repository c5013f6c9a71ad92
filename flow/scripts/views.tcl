# Rhodesite-VCE hand-off views

set results $::env(VIEW_RESULTS)
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Read the corner's libraries
# One corner is loaded per session, because with several loaded the fast view takes the slow
# corner's clock-to-output delays.
switch $corner {
  slow {set cells slow_1p08V_125C; set memories slow_1p08V_125C}
  typ {set cells typ_1p20V_25C; set memories typ_1p20V_25C}
  fast {set cells fast_1p32V_m40C; set memories fast_1p32V_m55C}
  default {error "views: unknown corner $corner"}
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  read_liberty $sram/${macro}_$memories.lib
}

# Read the routed design and its parasitics
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $out/rhodesite_vce_func_model.sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name rhodesite_vce_$corner $out/rhodesite_vce_$corner.lib
puts "views: wrote $out/rhodesite_vce_$corner.lib"

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rhodesite_vce.lef
  write_verilog $out/rhodesite_vce.v
  puts "views: wrote the LEF abstract and the netlist"
}
