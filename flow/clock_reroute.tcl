# DPFE clock trunk reroute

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

proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend boxes {*}[via_boxes $via $x $y]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend boxes {*}[via_boxes $via $x $y]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Metal off M5 and M6 that is not pin access within one routing cell of a pin
proc violations {net reach_x reach_y} {
  global clock_layers upper_layers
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

proc cell_of {x y grid_x grid_y} {
  set column [expr {max(0, [lsearch -bisect -integer $grid_x $x])}]
  set row [expr {max(0, [lsearch -bisect -integer $grid_y $y])}]
  return [list $column $row]
}

proc rule_breakers {trunks reach_x reach_y} {
  set breakers {}
  foreach net $trunks {
    if {[$net getWire] == "NULL"} {
      error "flow: trunk net [$net getName] has no wire"
    }
    set count [violations $net $reach_x $reach_y]
    if {$count > 0} {
      dict set breakers [$net getName] [list $net $count]
    }
  }
  return $breakers
}

# Routing grid of the loaded block, whose cell is the reach allowed around a pin
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  error "flow: the database has no global routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set reach_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set reach_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

# Find the trunk nets that break the clock layer rule
set trunks [trunk_nets $block]
set breakers [rule_breakers $trunks $reach_x $reach_y]
set total 0
dict for {name entry} $breakers {
  incr total [lindex $entry 1]
}
puts "flow: [dict size $breakers] of [llength $trunks] trunk nets break the clock layer rule with $total pieces"

# Give the nets M5 and M6 guides by incremental global routing
# The router reads a net's layers when the net is made and takes a clock net with a clock pin
# among its loads for a leaf net, so each net is moved to a new one while the signal range is
# narrowed. Removing the old net removes its wires. The clock cells lose dont_touch for the move.
global_route -start_incremental
set_routing_layers -signal [join $clock_layers -]
set moved_nets {}
dict for {name entry} $breakers {
  lassign $entry net count
  set moved [odb::dbNet_create $block ${name}_moved]
  $moved setSigType CLOCK
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $moved
    $inst setDoNotTouch $kept
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $moved
  }
  odb::dbNet_destroy $net
  $moved rename $name
  dict set moved_nets $name $moved
  puts "flow: $name rerouted, $count pieces off M5 and M6"
}
global_route -end_incremental -verbose -congestion_report_file $reports/clock_reroute.congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Report guides below M5 away from the pins
# The router can still give a net M4 runs, seen where the routed nets fill much of M6. Such a
# net is routed all the same and shows up in the check at the end.
set stray {}
dict for {name net} $moved_nets {
  if {![llength [$net getGuides]]} {
    error "flow: $name got no guides from the incremental route"
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lassign [cell_of [$box xMin] [$box yMin] $grid_x $grid_y] first_column first_row
    lassign [cell_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}] $grid_x $grid_y] last_column last_row
    for {set column [expr {$first_column - 1}]} {$column <= $last_column + 1} {incr column} {
      for {set row [expr {$first_row - 1}]} {$row <= $last_row + 1} {incr row} {
        dict set cells $column,$row 1
      }
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lassign [cell_of [$box xMin] [$box yMin] $grid_x $grid_y] first_column first_row
    lassign [cell_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}] $grid_x $grid_y] last_column last_row
    if {[[$guide getLayer] getName] in $clock_layers || ($first_column == $last_column
        && $first_row == $last_row && [dict exists $cells $first_column,$first_row])} {
      continue
    }
    dict incr stray $name
  }
}
dict for {name count} $stray {
  puts "flow: warning: $name keeps $count guides below M5 more than one routing cell from its pins"
}
puts "flow: [expr {[dict size $moved_nets] - [dict size $stray]}] of [dict size $moved_nets] nets have guides on M5 and M6 only, away from their pins"
