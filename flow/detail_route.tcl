# DPFE detailed routing

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/clock_nets.tcl
read_db $::env(DPFE_BUILD)/11_clock_again.odb
dpfe_rules
set block [ord::get_db_block]
set reports $::env(DPFE_BUILD)/reports
file delete -force $reports/12_route.drc.rpt

# Hold the routed trunk nets, which the router would otherwise rip up and route again
set trunks [trunk_nets $block]
set held [hold_wires $trunks]

# Route on the guides of the global route, with the layer ranges and the clock rule in place
# The route takes the pin access that the trunk route found for every pin of the same
# placement. With pin access run again beside the held nets, the router crashed (signal 11)
# while it wrote the access points back to the database.
source $::env(FASTROUTE_TCL)
detailed_route \
  -output_drc $reports/12_route.drc.rpt \
  -no_pin_access \
  -output_maze $::env(DPFE_BUILD)/12_route.maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
release_wires $held

# Count what the router left
set markers [route_markers $reports/12_route.drc.rpt]
puts "flow: detailed routing left $markers markers"
set antennas [check_antennas -report_file $reports/12_route.antenna.txt]
if {$antennas > 0} {
  error "flow: $antennas nets break the antenna rules"
}
report_clock_layers $trunks

# Keep the wires before the change stage and fill
dpfe_write 12_route_unfilled
