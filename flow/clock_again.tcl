# DPFE clock trunk routing, second pass

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/clock_nets.tcl
source $::env(DPFE_ROOT)/flow/cover.tcl
read_db $::env(DPFE_BUILD)/11_clock_route.odb
dpfe_rules
set block [ord::get_db_block]
set reports $::env(DPFE_BUILD)/reports
file delete -force $reports/11_clock_again.drc.rpt

# Find the trunk nets that still have pieces off M5 and M6
set trunks [trunk_nets $block]
lassign [routing_reach $block] reach_x reach_y
set again {}
foreach net $trunks {
  if {[clock_layer_pieces $net $reach_x $reach_y] > 0} {
    lappend again $net
  }
}
puts "flow: [llength $again] trunk nets to route again"

# Route them again alone, with only their own pin windows open and the other trunk nets held
# In the first pass a net can still jog on M4 through another net's window. The router keeps
# the blockages that it started with, even in a later call, so this pass is a run of its own.
if {[llength $again]} {
  set others [other_nets $block $trunks]
  set saved [set_aside $others]
  set held [hold_wires [lmap net $trunks {if {$net in $again} continue; set net}]]
  foreach net $again {
    puts "flow: [$net getName] routed again"
    odb::dbWire_destroy [$net getWire]
  }
  set blockages [block_outside_windows $block $again $trunks $reach_x $reach_y]
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M6

  # Take the pin access of the first pass, which saw the same placement
  # With pin access run again beside the held nets, the router crashed (signal 11) while it
  # wrote the access points back to the database.
  detailed_route \
    -output_drc $reports/11_clock_again.drc.rpt \
    -no_pin_access \
    -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  release_wires $held
  bring_back $saved
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Count what the router left, without the blockages
  set markers [trunk_route_markers $reports/11_clock_again.drc.rpt 11_clock_again]
  if {$markers > 0} {
    error "flow: the trunk nets do not route clean, see the reports in $reports"
  }
}
report_clock_layers $trunks

dpfe_write 11_clock_again
