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

# Keep the wires before the change stage and fill
dpfe_write 12_route_unfilled
