# DPFE clock trunk routing

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/clock_nets.tcl
source $::env(DPFE_ROOT)/flow/cover.tcl

read_db $::env(DPFE_BUILD)/11_groute.odb
dpfe_rules
set block [ord::get_db_block]
set reports $::env(DPFE_BUILD)/reports
file delete -force $reports/11_clock_route.drc.rpt

# Set every other net aside, so that the trunk nets route alone with M6 as the top layer
# Routed together with the signal nets, they took short M7 jogs where M6 was busy.
set trunks [trunk_nets $block]
set others [other_nets $block $trunks]
set saved [set_aside $others]

# Bring trunk guides above M6 down to the clock layer of the same direction
# Global routing gave one trunk net a short M7 jog, which the layer range of this pass
# rejects (DRT-0155). The M6 guides at its ends then join the M5 guide that replaces it.
set tech [ord::get_db_tech]
set lowered {}
foreach direction {VERTICAL HORIZONTAL} layer {M5 M6} {
  dict set lowered $direction [$tech findLayer $layer]
}
set clock_top [[$tech findLayer M6] getRoutingLevel]
foreach net $trunks {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    if {[$layer getRoutingLevel] <= $clock_top && [$via_layer getRoutingLevel] <= $clock_top} {
      continue
    }
    if {[$layer getRoutingLevel] > $clock_top} {
      set layer [dict get $lowered [$layer getDirection]]
    }
    if {[$via_layer getRoutingLevel] > $clock_top} {
      set via_layer [dict get $lowered [$via_layer getDirection]]
    }
    set box [$guide getBox]
    draw_guide $net $layer $via_layer $box [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    puts "flow: [$net getName] guide at [dpfe_microns [$box xMin]] [dpfe_microns [$box yMin]] um moved to [$layer getName]"
  }
}

# Block M2 to M4 outside the pin windows while the trunk nets route
# The router takes its guides as a preference only. Routed alone, the trunk nets still
# joined nearby pins on M2 and M3 and crossed supply straps on M4, beyond the reach that the
# clock-layer rule allows for pin access. The blockages are removed once the nets are routed.
lassign [routing_reach $block] reach_x reach_y
set blockages [block_outside_windows $block $trunks $trunks $reach_x $reach_y]

# Route the trunk nets on M6 and below
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M6
detailed_route \
  -output_drc $reports/11_clock_route.drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
bring_back $saved
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Count what the router left, without the blockages
set markers [trunk_route_markers $reports/11_clock_route.drc.rpt 11_clock_route]
if {$markers > 0} {
  error "flow: the trunk nets do not route clean, see the reports in $reports"
}
foreach net $others {
  if {[$net getWire] != "NULL"} {
    error "flow: [$net getName] was routed with the trunk nets"
  }
}
report_clock_layers $trunks

dpfe_write 11_clock_route
