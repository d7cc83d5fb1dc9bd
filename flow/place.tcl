# DPFE global placement

source $::env(DPFE_ROOT)/flow/util.tcl
dpfe_open 5_grid
dpfe_rules
dpfe_check_macros

# Place timing driven, with the multi-pin cells padded
# CI's quick mode leaves out the timing-driven and routability passes, since it judges only
# constraints, macros, supplies, taps and the floorplan on this database.
rules_padding
if {$::env(DPFE_PLACE_MODE) eq "full"} {
  global_placement -timing_driven -routability_driven -density $::env(DPFE_PLACE_DENSITY)
} elseif {$::env(DPFE_PLACE_MODE) eq "quick"} {
  global_placement -density $::env(DPFE_PLACE_DENSITY)
} else {
  error "flow: DPFE_PLACE_MODE is $::env(DPFE_PLACE_MODE), not full or quick"
}

# Stitch the scan chains by location
source $::env(DPFE_SCAN_DIR)/stitch.tcl

dpfe_check_constraints
dpfe_check_macros
dpfe_check_supplies 0
dpfe_report_timing 6_place
dpfe_write 6_place
