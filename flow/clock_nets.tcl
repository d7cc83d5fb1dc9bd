# DPFE clock trunk nets

set clock_layers {M5 M6}
set upper_layers {M7 M8 M9 Pad}

# Clock cells: a buffer or inverter passes its one input, a clock gate its CLK
proc tree_input {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] != "NULL" && [$master findMTerm CLK] != "NULL"} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    switch [$mterm getSigType] {
      POWER - GROUND { continue }
      CLOCK { return "NULL" }
    }
    if {[$mterm getIoType] == "INPUT"} {
      lappend inputs $iterm
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nets above the last buffer level: clock nets that feed a buffer or inverter of the tree
proc trunk_nets {block} {
  set clock_nets {}
  set work {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] == "CLOCK" && [$mterm getIoType] == "INPUT" && [$iterm getNet] != "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        set input [tree_input [$iterm getInst]]
        if {$input != "NULL" && [$input getNet] != "NULL"} {
          lappend work [$input getNet]
        }
      }
    }
  }
  set trunks {}
  dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] != "INPUT" || [[$inst getMaster] findMTerm GCLK] != "NULL"
          || [tree_input $inst] == "NULL"} {
        continue
      }
      set output [output_net $inst]
      if {$output != "NULL" && [dict exists $clock_nets [$output getName]]} {
        lappend trunks $net
        break
      }
    }
  }
  if {![llength $trunks]} {
    error "flow: no clock net above the last buffer level"
  }
  return $trunks
}

# Routing-layer boxes of a net's wires, vias and special wires
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

# Shapes of a routed wire: {layer x0 y0 x1 y1} for a segment, {via x y} for a via
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list $via {*}[$shape getViaXY]]
    }
  }
  return $shapes
}

proc special_via {box} {
  set via [$box getTechVia]
  if {$via == "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[llength $shape] == 3} {
        lappend boxes {*}[via_boxes {*}$shape]
      } else {
        lassign $shape layer x0 y0 x1 y1
        lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        lappend boxes {*}[via_boxes [special_via $box] {*}[$box getViaXY]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

# Metal off M5 and M6 that is not pin access within one routing cell of a pin
proc clock_layer_pieces {net reach_x reach_y} {
  global clock_layers upper_layers
  set pins [pin_boxes $net]
  set count 0
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if {$layer in $clock_layers} {
      continue
    }
    set near 0
    if {$layer ni $upper_layers} {
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 - $reach_x && $x1 <= $px1 + $reach_x
            && $y0 >= $py0 - $reach_y && $y1 <= $py1 + $reach_y} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      incr count
    }
  }
  return $count
}

# Count the markers in a detailed routing report
# The router writes its report even when it is empty, so a missing one stops the flow.
proc route_markers {report} {
  if {![file exists $report]} {
    error "flow: the router left no report at $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $markers
}

# Reach of the clock-layer rule around a pin, one global routing cell
proc routing_reach {block} {
  set grid [$block getGCellGrid]
  if {$grid == "NULL"} {
    error "flow: the database has no global routing grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  return [list [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]]
}

# Every signal net that is not a trunk net
proc other_nets {block trunks} {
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
  return $others
}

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

# Block M2 to M4 outside the windows of some trunk nets
# Every trunk pin cuts the windows back, so that a routed net keeps clear of the others' pins.
proc block_outside_windows {block nets trunks reach_x reach_y} {
  set pins {}
  foreach net $trunks {
    lappend pins {*}[pin_boxes $net]
  }
  return [block_lower_layers $block [pin_windows $nets $pins $reach_x $reach_y [$block getDieArea]]]
}

# Count the markers of a trunk route without its blockages
# The router also marks a wire that comes too close to a blockage, which is no fault once the
# blockages are gone. It keeps the shapes it started with, even in a later call, so each
# marked area of the saved route is checked again by a new run of its checker.
proc trunk_route_markers {report stem} {
  set markers [route_markers $report]
  puts "flow: the router left $markers markers with the blockages in place"
  if {$markers == 0} {
    return 0
  }
  set reports [file dirname $report]
  set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  set margin [dpfe_dbu 1.0]
  set file [open $report]
  set boxes [open $reports/$stem.recheck.boxes w]
  set count 0
  foreach {- x0 y0 x1 y1} [regexp -all -inline $pattern [read $file]] {
    puts $boxes [list [expr {[dpfe_dbu $x0] - $margin}] [expr {[dpfe_dbu $y0] - $margin}] \
      [expr {[dpfe_dbu $x1] + $margin}] [expr {[dpfe_dbu $y1] + $margin}]]
    incr count
  }
  close $boxes
  close $file
  if {$count != $markers} {
    error "flow: read $count marker areas for $markers markers"
  }
  set ::env(DPFE_RECHECK_DB) $::env(DPFE_BUILD)/$stem.recheck.odb
  set ::env(DPFE_RECHECK_BOXES) $reports/$stem.recheck.boxes
  set ::env(DPFE_RECHECK_REPORT) $reports/$stem.recheck.rpt
  file delete -force $::env(DPFE_RECHECK_REPORT)
  write_db $::env(DPFE_RECHECK_DB)
  exec openroad -no_init -no_splash -exit $::env(DPFE_ROOT)/flow/clock_recheck.tcl >@ stdout 2>@ stderr
  file delete $::env(DPFE_RECHECK_DB)
  set markers [route_markers $::env(DPFE_RECHECK_REPORT)]
  puts "flow: $markers markers without the blockages"
  return $markers
}

# Count the pieces on each trunk net, with one routing cell as the reach around a pin
proc report_clock_layers {trunks} {
  lassign [routing_reach [ord::get_db_block]] reach_x reach_y
  set total 0
  set nets 0
  foreach net $trunks {
    if {[$net getWire] == "NULL"} {
      error "flow: trunk net [$net getName] has no wire"
    }
    set count [clock_layer_pieces $net $reach_x $reach_y]
    if {$count > 0} {
      puts "flow: [$net getName] has $count pieces off M5 and M6"
      incr total $count
      incr nets
    }
  }
  puts "flow: $total clock layer pieces on $nets of [llength $trunks] trunk nets"
  return $total
}

# Patches of a routed wire, which the path iterator leaves out
# The router writes each patch as a path of its own: the layer, one point and the rectangle
# around it. Any other form stops the flow, since a patch that is not held could be crowded.
proc wire_patches {wire} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set layers [$layer getId] $layer
  }
  set patches {}
  set layer ""
  set simple 0
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    set data [$wire getData $index]
    switch [expr {[$wire getOpcode $index] & 31}] {
      0 {
        set layer [dict get $layers $data]
        set x ""
        set y ""
        set simple 1
      }
      4 { set x $data }
      5 { set y $data }
      1 - 2 - 7 - 8 - 13 { set simple 0 }
      14 {
        if {!$simple || $x eq "" || $y eq "" || $index + 3 >= $count} {
          error "flow: [[$wire getNet] getName] has a patch at wire entry $index that is not a path of its own"
        }
        set offsets [list $data]
        for {set operand 1} {$operand <= 3} {incr operand} {
          if {([$wire getOpcode [expr {$index + $operand}]] & 31) != 11} {
            error "flow: [[$wire getNet] getName] has a patch at wire entry $index without its four offsets"
          }
          lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        lassign $offsets x0 y0 x1 y1
        lappend patches [list $layer [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
                           [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
        incr index 3
      }
    }
  }
  return $patches
}

# Hold routed nets as special wires, which the detailed router keeps and routes around
# The router still rips up dont_touch wires and stalls on fixed ones, so each net is made special,
# its shapes are copied to special wires and its own wire is kept aside, unattached. The
# router stops on the guides of a special net (DRT-0218), so they are kept aside as well.
proc hold_wires {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      error "flow: [$net getName] has no wire to hold"
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [concat [wire_shapes $wire] [wire_patches $wire]] {
      odb::dbSBox_create $special {*}$shape NONE
    }
    $wire detach
    lappend held [list $net $wire]
  }
  set guides [set_aside $nets]
  foreach net $nets {
    $net setSpecial
  }
  puts "flow: [llength $held] nets held as special wires"
  return [list $held $guides]
}

# Give the held nets their own wires and guides back
proc release_wires {hold} {
  lassign $hold held guides
  foreach entry $held {
    lassign $entry net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
  bring_back $guides
  puts "flow: [llength $held] held nets routed as before"
}

# Set nets aside from a detailed route, which routes only nets with guides
# Each net's guides are kept here and drawn again afterwards.
proc set_aside {nets} {
  set saved {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    lappend saved [list $net $guides]
  }
  puts "flow: [llength $saved] nets set aside"
  return $saved
}

proc draw_guide {net layer via_layer box congested jumper term} {
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}

proc bring_back {saved} {
  foreach entry $saved {
    lassign $entry net guides
    foreach guide $guides {
      draw_guide $net {*}$guide
    }
  }
  puts "flow: [llength $saved] nets brought back with their guides"
}
