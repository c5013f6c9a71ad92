# Rhodesite-VCE set-up ahead of global routing

source [file join [file dirname [info script]] route_setup.tcl]

# Put the antenna diodes at the memory macros and legalize them
# The flow clears the floorplan's settings ahead of this stage, so the halo is read from its settings file.
source [file join [file dirname [info script]] macro_diodes.tcl]
set settings [open [file join [file dirname [info script]] .. config.mk]]
if {![regexp -line {^export MACRO_PLACE_HALO = (\S+ \S+)$} [read $settings] -> halo]} {
  error "diodes: no MACRO_PLACE_HALO in config.mk"
}
close $settings
if {[macro_diodes $halo]} {
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement
}
macro_diodes $halo 0
