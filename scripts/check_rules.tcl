# Routed database rule check

namespace eval check {
  variable clock_layers {M5 M6}
  variable reserved_layers {M6 M7}
  variable reserve_period 4
  variable padding_pin_count 5
  variable report_limit 20
}

proc check::cannot_run { message } {
  puts "check_rules: cannot run: $message"
  puts "check_rules: FAIL"
  exit 2
}

proc check::signal_pins { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr count
    }
  }
  return $count
}

proc check::box_list { box } {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Routing-layer boxes of a via placed at x, y
proc check::via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
      continue
    }
    lappend boxes [list [$layer getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
                     [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
  }
  return $boxes
}

# Every routing-layer box of a net: wires, vias, patches and special wires
proc check::net_boxes { net } {
  set boxes {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          lappend boxes {*}[check::via_boxes $via $x $y]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend boxes {*}[check::via_boxes $via $x $y]
      } else {
        lappend boxes [check::box_list $box]
      }
    }
  }
  return $boxes
}

# Master geometry moved to the instance's place and orientation
proc check::place_box { inst box } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box layer x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    R90 { set corners [list [expr { $height - $y1 }] $x0 [expr { $height - $y0 }] $x1] }
    R180 { set corners [list [expr { $width - $x1 }] [expr { $height - $y1 }] [expr { $width - $x0 }] [expr { $height - $y0 }]] }
    R270 { set corners [list $y0 [expr { $width - $x1 }] $y1 [expr { $width - $x0 }]] }
    MX { set corners [list $x0 [expr { $height - $y1 }] $x1 [expr { $height - $y0 }]] }
    MY { set corners [list [expr { $width - $x1 }] $y0 [expr { $width - $x0 }] $y1] }
    MXR90 { set corners [list $y0 $x0 $y1 $x1] }
    MYR90 { set corners [list [expr { $height - $y1 }] [expr { $width - $x1 }] [expr { $height - $y0 }] [expr { $width - $x0 }]] }
    default { check::cannot_run "orientation [$inst getOrient] of [$inst getName]" }
  }
  lassign [$inst getLocation] x y
  lassign $corners a b c d
  return [list $layer [expr { $a + $x }] [expr { $b + $y }] [expr { $c + $x }] [expr { $d + $y }]]
}

proc check::master_boxes { master layers } {
  set boxes {}
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] in $layers } {
      lappend boxes [check::box_list $box]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] in $layers } {
          lappend boxes [check::box_list $box]
        }
      }
    }
  }
  return $boxes
}

proc check::show { rule count text } {
  variable report_limit
  if { $count <= $report_limit } {
    puts "check_rules: $rule: $text"
  }
}

# Clock cells: a buffer or inverter passes its one input, a clock gate its CLK
proc check::tree_input { inst } {
  set master [$inst getMaster]
  if { [$master findMTerm GCLK] != "NULL" && [$master findMTerm CLK] != "NULL" } {
    return [$inst findITerm CLK]
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getSigType] == "CLOCK" } {
      return "NULL"
    }
    if { [$mterm getIoType] == "INPUT" } {
      lappend inputs $iterm
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  if { [llength $inputs] == 1 && $outputs == 1 } {
    return [lindex $inputs 0]
  }
  return "NULL"
}

proc check::is_buffer { inst } {
  set master [$inst getMaster]
  if { [$master findMTerm GCLK] != "NULL" } {
    return 0
  }
  return [expr { [check::tree_input $inst] != "NULL" }]
}

proc check::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Rule 1: clock nets above the last buffer level on M5 and M6
proc check::clock_layers { block } {
  variable clock_layers

  # Find the clock network from its sinks up to the ports
  set clock_nets {}
  set work {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] == "CLOCK" && [$mterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" } {
        lappend work [$iterm getNet]
      }
    }
  }
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if { [dict exists $clock_nets [$net getName]] } {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "OUTPUT" } {
        continue
      }
      set input [check::tree_input [$iterm getInst]]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        lappend work [$input getNet]
      }
    }
  }
  if { [dict size $clock_nets] == 0 } {
    check::cannot_run "no clock net found"
  }

  # Trunk nets feed at least one clock buffer or inverter
  set trunks {}
  dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] == "INPUT" && [check::is_buffer $inst] } {
        set output [check::output_net $inst]
        if { $output != "NULL" && [dict exists $clock_nets [$output getName]] } {
          lappend trunks $net
          break
        }
      }
    }
  }
  if { [llength $trunks] == 0 } {
    check::cannot_run "no clock net above the last buffer level, so the clock tree is missing"
  }

  # A lower layer is allowed for pin access inside the pin's global routing cell
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    check::cannot_run "the database has no global routing grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set reach_x [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
  set reach_y [expr { [lindex $grid_y 1] - [lindex $grid_y 0] }]

  set violations 0
  set lengths {}
  foreach net $trunks {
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
    set boxes [check::net_boxes $net]
    if { [llength $boxes] == 0 } {
      check::cannot_run "clock net [$net getName] is not routed"
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      dict incr lengths $layer [expr { max($x1 - $x0, $y1 - $y0) }]
      if { $layer in $clock_layers } {
        continue
      }
      set near 0
      if { $layer ni {M7 M8 M9 Pad} } {
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          if { $x0 >= $px0 - $reach_x && $x1 <= $px1 + $reach_x
               && $y0 >= $py0 - $reach_y && $y1 <= $py1 + $reach_y } {
            set near 1
            break
          }
        }
      }
      if { !$near } {
        incr violations
        check::show "clock layers" $violations "[$net getName] on $layer at ($x0 $y0) ($x1 $y1) dbu"
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set used {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend used [format "%s %.1f" $layer [expr { double([dict get $lengths $layer]) / $dbu }]]
  }
  puts "check_rules: clock layers: metal of the nets above the last buffer level, um: [join $used {, }]"
  puts "check_rules: clock layers: [dict size $clock_nets] clock nets, [llength $trunks] above the last buffer level, $violations violations"
  return $violations
}

# Rule 2: one empty site each side of cells with five or more signal pins
proc check::padding { block } {
  variable padding_pin_count

  # Index placed cells by row and collect row extents
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set site_width [[$row getSite] getWidth]
  }
  if { [dict size $rows] == 0 } {
    check::cannot_run "the database has no rows"
  }
  set by_row {}
  set macros {}
  set padded {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      check::cannot_run "[$inst getName] is not placed"
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set type [$master getType]
    if { [$master isBlock] } {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }

    # Fillers hold no devices, so their sites count as empty.
    if { $type == "CORE_SPACER" && [string match FILLER* [$master getName]] } {
      continue
    }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if { $type == "CORE" && [check::signal_pins $master] >= $padding_pin_count } {
      lappend padded $inst
    }
  }
  if { [llength $padded] == 0 } {
    check::cannot_run "no cell with $padding_pin_count or more signal pins"
  }
  dict for {y cells} $by_row {
    dict set by_row $y [lsort -integer -index 0 $cells]
  }

  set violations 0
  foreach inst $padded {
    set box [$inst getBBox]
    set y [$box yMin]
    foreach {side x0 x1} [list left [expr { [$box xMin] - $site_width }] [$box xMin] \
                            right [$box xMax] [expr { [$box xMax] + $site_width }]] {
      set problem ""

      # The padding site must lie in a row
      set inside 0
      if { [dict exists $rows $y] } {
        foreach extent [dict get $rows $y] {
          if { $x0 >= [lindex $extent 0] && $x1 <= [lindex $extent 1] } {
            set inside 1
          }
        }
      }
      if { !$inside } {
        set problem "no site"
      }

      # No cell or macro may overlap it
      foreach cell [dict get $by_row $y] {
        lassign $cell cx0 cx1 other
        if { $cx0 >= $x1 } {
          break
        }
        if { $cx1 > $x0 && $other != $inst } {
          set problem "[$other getName] ([[$other getMaster] getName])"
        }
      }
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if { $mx0 < $x1 && $mx1 > $x0 && $my0 < [$box yMax] && $my1 > $y } {
          set problem "a macro"
        }
      }
      if { $problem != "" } {
        incr violations
        check::show padding $violations "[$inst getName] ([[$inst getMaster] getName]) $side side: $problem"
      }
    }
  }
  puts "check_rules: padding: [llength $padded] cells with $padding_pin_count or more signal pins, $violations violations"
  return $violations
}

# Rule 3: every fourth M6 and M7 track free of metal across the block
proc check::reserved_tracks { block } {
  variable reserved_layers
  variable reserve_period
  set tech [ord::get_db_tech]

  # Reserved track centers from the database's track grid
  set tracks {}
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      check::cannot_run "$layer_name has no tracks"
    }
    if { [$layer getDirection] == "HORIZONTAL" } {
      set patterns [$grid getNumGridPatternsY]
      set pattern [$grid getGridPatternY 0]
    } else {
      set patterns [$grid getNumGridPatternsX]
      set pattern [$grid getGridPatternX 0]
    }
    if { $patterns != 1 } {
      check::cannot_run "$layer_name has $patterns track patterns in its preferred direction"
    }
    lassign $pattern origin count step
    if { $step != [$layer getPitch] } {
      check::cannot_run "$layer_name tracks are [expr { $step }] dbu apart, the layer pitch is [$layer getPitch]"
    }
    set last [expr { $origin + ($count - 1) * $step }]
    dict set tracks $layer_name [list $layer $origin $last [expr { $step * $reserve_period }] \
                                   [expr { [$layer getDirection] == "HORIZONTAL" }]]
    puts "check_rules: reserved tracks: $layer_name every [expr { $step * $reserve_period }] dbu from $origin, [expr { ($count + $reserve_period - 1) / $reserve_period }] tracks"
  }

  # Collect metal on the reserved layers: nets, pins, fill and cell geometry
  set boxes {}
  set net_count 0
  foreach net [$block getNets] {
    foreach box [check::net_boxes $net] {
      if { [lindex $box 0] in $reserved_layers } {
        lappend boxes [list $box "net [$net getName]"]
      }
    }
    incr net_count
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] in $reserved_layers } {
          lappend boxes [list [check::box_list $box] "pin [$bterm getName]"]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer_name [[$fill getTechLayer] getName]
    if { $layer_name in $reserved_layers } {
      lappend boxes [list [list $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] fill]
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![dict exists $masters [$master getName]] } {
      dict set masters [$master getName] [check::master_boxes $master $reserved_layers]
    }
    foreach box [dict get $masters [$master getName]] {
      lappend boxes [list [check::place_box $inst $box] "instance [$inst getName]"]
    }
  }

  # A shape violates when a minimum-width wire on the track could not keep its spacing
  set violations 0
  foreach item $boxes {
    lassign $item box owner
    lassign $box layer_name x0 y0 x1 y1
    lassign [dict get $tracks $layer_name] layer origin last period horizontal
    if { $horizontal } {
      set low $y0
      set high $y1
      set length [expr { $x1 - $x0 }]
    } else {
      set low $x0
      set high $x1
      set length [expr { $y1 - $y0 }]
    }
    set width [expr { min($high - $low, $length) }]
    set half [expr { [$layer getWidth] / 2 }]
    set margin [expr { $half + [$layer getSpacing [expr { max($width, [$layer getWidth]) }] $length] }]
    set first [expr { int(ceil(double($low - $margin - $origin) / $period)) }]
    for { set index [expr { max($first, 0) }] } { 1 } { incr index } {
      set center [expr { $origin + $index * $period }]
      if { $center > $last || $center - $margin >= $high } {
        break
      }
      if { $center + $margin > $low && $center - $margin < $high } {
        incr violations
        check::show "reserved tracks" $violations "$owner on $layer_name at ($x0 $y0) ($x1 $y1) dbu, track at $center"
        break
      }
    }
  }
  puts "check_rules: reserved tracks: [llength $boxes] shapes on [join $reserved_layers { and }] from $net_count nets, pins, fill and cells, $violations violations"
  return $violations
}

if { ![info exists ::env(RULES_ODB)] } {
  check::cannot_run "set RULES_ODB to the routed database"
}
if { ![file readable $::env(RULES_ODB)] } {
  check::cannot_run "$::env(RULES_ODB) is not readable"
}
if { [catch {
  read_db $::env(RULES_ODB)
  set block [ord::get_db_block]
  puts "check_rules: reading $::env(RULES_ODB)"
  set results {}
  dict set results "clock layers" [check::clock_layers $block]
  dict set results padding [check::padding $block]
  dict set results "reserved tracks" [check::reserved_tracks $block]
} message] } {
  check::cannot_run $message
}

set total 0
dict for {rule count} $results {
  puts [format "check_rules: %-16s %d violations" $rule: $count]
  incr total $count
}
if { $total > 0 } {
  puts "check_rules: FAIL"
  exit 1
}
puts "check_rules: PASS"
exit 0
