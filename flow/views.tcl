# DPFE hand-off views

source $::env(DPFE_ROOT)/flow/util.tcl
set corner $::env(DPFE_VIEW_CORNER)
set views $::env(DPFE_BUILD)/views
file mkdir $views

# Read one corner alone, so that each view keeps its own clock-to-output
set libraries [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "flow: no views for a corner named $corner"
}
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(DPFE_BUILD)/13_final.odb
set ::clock_tree_built 1
dpfe_read_sdc
read_spef $::env(DPFE_BUILD)/13_final.spef

# Drive the inputs ideally in the timing view
# A driving cell would be counted into every arc of the model, and the top's own driver
# takes its place there.
set_drive 0 [all_inputs]
write_timing_model -library_name dpfe_$corner -cell_name dpfe $views/dpfe_$corner.lib
puts "flow: wrote $views/dpfe_$corner.lib"

# Abstract and constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dpfe.lef
  write_sdc -no_timestamp $views/dpfe.sdc
  puts "flow: wrote $views/dpfe.lef and $views/dpfe.sdc"
}
