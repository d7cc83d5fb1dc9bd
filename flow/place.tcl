# DPFE global placement

source $::env(DPFE_ROOT)/flow/util.tcl
dpfe_open 5_grid
dpfe_rules
dpfe_check_macros

# Place timing driven, with the multi-pin cells padded
rules_padding
global_placement -timing_driven -routability_driven -density $::env(DPFE_PLACE_DENSITY)

# Stitch the scan chains by location
source $::env(DPFE_SCAN_DIR)/stitch.tcl

dpfe_check_constraints
dpfe_check_macros
dpfe_check_supplies 0
dpfe_report_timing 6_place
dpfe_write 6_place
