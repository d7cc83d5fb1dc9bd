# DPFE detailed routing and fill

source $::env(DPFE_ROOT)/flow/util.tcl
read_db $::env(DPFE_BUILD)/11_groute.odb
dpfe_rules
set block [ord::get_db_block]
set reports $::env(DPFE_BUILD)/reports

# Route on the guides of the global route, with the layer ranges and the clock rule in place
source $::env(FASTROUTE_TCL)
detailed_route \
  -output_drc $reports/12_route.drc.rpt \
  -output_maze $::env(DPFE_BUILD)/12_route.maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Keep the wires before fill, so that a failure later costs no routing
write_db $::env(DPFE_BUILD)/12_route_unfilled.odb

# Count what the router left
set markers 0
if {[file exists $reports/12_route.drc.rpt]} {
  set report [open $reports/12_route.drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "flow: detailed routing left $markers markers"
set antennas [check_antennas -report_file $reports/12_route.antenna.txt]
if {$antennas > 0} {
  error "flow: $antennas nets break the antenna rules"
}

# Fill the padding sites first, then the remaining gaps
# Fillers hold no metal but the rails, so they go in after the wires. Both flavours are given,
# since each row segment takes the threshold implant of its neighbours. Decaps are left out
# because their first metal could break spacing to the routed wires.
rules_fill_padding
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
dpfe_check_supplies

# Save the layout before any extraction, which drops the router's patches
dpfe_write 12_route
write_def $::env(DPFE_BUILD)/12_route.def
puts "flow: wrote $::env(DPFE_BUILD)/12_route.def"
if {$markers > 0} {
  puts "flow: detailed routing left $markers markers, see $reports/12_route.drc.rpt"
}
