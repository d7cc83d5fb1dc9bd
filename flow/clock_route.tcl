# DPFE clock trunk routing

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/clock_nets.tcl
source $::env(DPFE_ROOT)/flow/cover.tcl

# Window of one routing cell around each pin of some trunk nets
# Each is cut back to the midline towards every other trunk pin 0.144 um away or more,
# with a blocked gap of one M2 pitch there, since overlapping windows let a piece run from
# one pin's window into the next, past the reach of both. Closer pins, such as the two pins
# of one buffer, keep a shared window, so that their access stays free.
proc pin_windows {nets all_pins reach_x reach_y die} {
  set split_gap [dpfe_dbu 0.144]
  set half_gap [dpfe_dbu 0.018]
  set windows {}
  foreach net $nets {
    foreach pin [pin_boxes $net] {
      lassign $pin x0 y0 x1 y1
      set left [expr {max($x0 - $reach_x, [$die xMin])}]
      set bottom [expr {max($y0 - $reach_y, [$die yMin])}]
      set right [expr {min($x1 + $reach_x, [$die xMax])}]
      set top [expr {min($y1 + $reach_y, [$die yMax])}]
      foreach other $all_pins {
        lassign $other ox0 oy0 ox1 oy1
        set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {max($gap_x, $gap_y) < $split_gap || $gap_x > 2 * $reach_x || $gap_y > 2 * $reach_y} {
          continue
        }
        if {$gap_x >= $gap_y && $ox0 >= $x1} {
          set right [expr {min($right, ($x1 + $ox0) / 2 - $half_gap)}]
        } elseif {$gap_x >= $gap_y} {
          set left [expr {max($left, ($ox1 + $x0) / 2 + $half_gap)}]
        } elseif {$oy0 >= $y1} {
          set top [expr {min($top, ($y1 + $oy0) / 2 - $half_gap)}]
        } else {
          set bottom [expr {max($bottom, ($oy1 + $y0) / 2 + $half_gap)}]
        }
      }
      lappend windows [list $left $bottom $right $top]
    }
  }
  return $windows
}

# Block M2 to M4 over the die less the windows
proc block_lower_layers {block windows} {
  set cover [dpfe_cover [$block getDieArea] $windows]
  set blockages {}
  foreach name {M2 M3 M4} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach box $cover {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  puts "flow: [llength $windows] pin windows, [llength $cover] blockages on each of M2 to M4"
  return $blockages
}


read_db $::env(DPFE_BUILD)/11_groute.odb
dpfe_rules
set block [ord::get_db_block]
set reports $::env(DPFE_BUILD)/reports
file delete -force $reports/11_clock_route.drc.rpt $reports/11_clock_route.again.drc.rpt

# Set every other net aside, so that the trunk nets route alone with M6 as the top layer
# Routed together with the signal nets, they took short M7 jogs where M6 was busy.
set trunks [trunk_nets $block]
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
    lappend others $net
  }
}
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
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set reach_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set reach_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die [$block getDieArea]
set pins {}
foreach net $trunks {
  lappend pins {*}[pin_boxes $net]
}
set blockages [block_lower_layers $block [pin_windows $trunks $pins $reach_x $reach_y $die]]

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
set route_reports [list $reports/11_clock_route.drc.rpt]

# Route each net that still has pieces off M5 and M6 again, with only its own windows open
# A net can still jog on M4 through another net's window. The other trunk nets are held
# meanwhile, so that the router neither moves them nor crosses their wires.
set again {}
foreach net $trunks {
  if {[clock_layer_pieces $net $reach_x $reach_y] > 0} {
    lappend again $net
  }
}
if {[llength $again]} {
  puts "flow: [llength $again] trunk nets to route again: [lmap net $again {$net getName}]"
  set held [hold_wires [lmap net $trunks {if {$net in $again} continue; set net}]]
  foreach net $again {
    odb::dbWire_destroy [$net getWire]
  }
  set blockages [block_lower_layers $block [pin_windows $again $pins $reach_x $reach_y $die]]
  detailed_route \
    -output_drc $reports/11_clock_route.again.drc.rpt \
    -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  release_wires $held
  lappend route_reports $reports/11_clock_route.again.drc.rpt
}
bring_back $saved
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Count what the router left, without the blockages
# The router also marks a wire that comes too close to a blockage, which is no fault once
# the blockages are gone. Each marked area of the saved route is checked again by a new run.
set markers 0
foreach report $route_reports {
  incr markers [route_markers $report]
}
puts "flow: trunk routing left $markers markers with the blockages in place"
if {$markers > 0} {
  set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  set margin [dpfe_dbu 1.0]
  set boxes [open $reports/11_clock_route.recheck.boxes w]
  set count 0
  foreach report $route_reports {
    set file [open $report]
    foreach {- x0 y0 x1 y1} [regexp -all -inline $pattern [read $file]] {
      puts $boxes [list [expr {[dpfe_dbu $x0] - $margin}] [expr {[dpfe_dbu $y0] - $margin}] \
        [expr {[dpfe_dbu $x1] + $margin}] [expr {[dpfe_dbu $y1] + $margin}]]
      incr count
    }
    close $file
  }
  close $boxes
  if {$count != $markers} {
    error "flow: read $count marker areas for $markers markers"
  }
  set ::env(DPFE_RECHECK_DB) $::env(DPFE_BUILD)/11_clock_route.recheck.odb
  set ::env(DPFE_RECHECK_BOXES) $reports/11_clock_route.recheck.boxes
  set ::env(DPFE_RECHECK_REPORT) $reports/11_clock_route.recheck.rpt
  file delete -force $::env(DPFE_RECHECK_REPORT)
  write_db $::env(DPFE_RECHECK_DB)
  exec openroad -no_init -no_splash -exit $::env(DPFE_ROOT)/flow/clock_recheck.tcl >@ stdout 2>@ stderr
  file delete $::env(DPFE_RECHECK_DB)
  set markers [route_markers $::env(DPFE_RECHECK_REPORT)]
  puts "flow: $markers markers without the blockages"
}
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
