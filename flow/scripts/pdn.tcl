# Rhodesite-VCE power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on its TopMetal1 straps
# The placed block draws about 0.23 W at the fast corner with every input toggling at 10%, so take
# 190 mA a rail over 3.4 mm2, or 0.056 uA/um2. Fed every 150 um by the chip's TopMetal2, a strap at
# a 75.6 um pitch carries at most the current of 75.6 x 75 um, 0.32 mA, where the LEF allows
# 15 mA/um on TopMetal1. Even one feed point a strap would leave 6.8 mA, or 0.45 um of width. The
# 4 um width and 75.6 um pitch are therefore set by reach and drop: every Metal1 rail segment
# between macros meets a strap of each net within 38 um, and the rails and straps then drop well
# under a millivolt.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps between the rows
# Each strap runs midway between two Metal1 rails, a whole number of rows apart, because a strap
# over a rail blocks the rail's via stack up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 98.28 -offset 50.53
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grids
# Metal5 straps cross the SRAMs' upright Metal4 supply pins. The ten macros draw about 12 mW, so
# under 1 mA each, against 4 mA for a 2 um strap at 2 mA/um and 0.4 mA for each of the dozens of
# Via4 cuts at every crossing.
set srams [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 10.08
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
