# Clock layer violation causes

namespace eval causes {
  variable clock_layers {M5 M6}
  variable upper_layers {M7 M8 M9 Pad}
  variable classes {
    one_cell "driver and loads in one routing cell, no M5 or M6 guide"
    detour "detailed route off its guides"
    pin_access "pin access guide, wire beyond the one-cell reach"
    upper "M7 metal"
    lower_guide "global route guide on M1 to M4 away from the pins"
  }
}

set causes::script_dir [file dirname [file normalize [info script]]]
source [file join $causes::script_dir .. flow clock_nets.tcl]

proc causes::fail { message } {
  puts "clock_layer_causes: FAIL: $message"
  exit 2
}

proc causes::microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# Routing cells that a pin box touches, as column,row keys
proc causes::pin_cells { pins grid_x grid_y } {
  set cells {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set first_x [expr { max(0, [lsearch -bisect -integer $grid_x $x0]) }]
    set last_x [expr { max(0, [lsearch -bisect -integer $grid_x [expr { $x1 - 1 }]]) }]
    set first_y [expr { max(0, [lsearch -bisect -integer $grid_y $y0]) }]
    set last_y [expr { max(0, [lsearch -bisect -integer $grid_y [expr { $y1 - 1 }]]) }]
    for { set column $first_x } { $column <= $last_x } { incr column } {
      for { set row $first_y } { $row <= $last_y } { incr row } {
        dict set cells $column,$row 1
      }
    }
  }
  return $cells
}

# A guide lies in pin cells when every cell it covers holds a pin
proc causes::in_pin_cells { guide cells grid_x grid_y } {
  lassign $guide layer x0 y0 x1 y1
  set first_x [expr { max(0, [lsearch -bisect -integer $grid_x $x0]) }]
  set last_x [expr { max(0, [lsearch -bisect -integer $grid_x [expr { $x1 - 1 }]]) }]
  set first_y [expr { max(0, [lsearch -bisect -integer $grid_y $y0]) }]
  set last_y [expr { max(0, [lsearch -bisect -integer $grid_y [expr { $y1 - 1 }]]) }]
  for { set column $first_x } { $column <= $last_x } { incr column } {
    for { set row $first_y } { $row <= $last_y } { incr row } {
      if { ![dict exists $cells $column,$row] } {
        return 0
      }
    }
  }
  return 1
}

# Guides of a net, from the guide file when one is given
proc causes::read_guide_file { path } {
  set guides {}
  set file [open $path]
  set net ""
  while { [gets $file line] >= 0 } {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { $line eq "(" } {
      continue
    }
    if { $line eq ")" } {
      set net ""
      continue
    }
    if { [llength $line] == 1 } {
      set net $line
      continue
    }
    if { [llength $line] != 5 || $net eq "" } {
      causes::fail "unparsed line in $path: $line"
    }
    lassign $line x0 y0 x1 y1 layer
    dict lappend guides $net [list $layer $x0 $y0 $x1 $y1]
  }
  close $file
  return $guides
}

proc causes::db_guides { net } {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

# A wire box is covered when its center line ends and middle lie in guides of its layer
proc causes::covering_guides { box guides } {
  lassign $box layer x0 y0 x1 y1
  set half [expr { min($x1 - $x0, $y1 - $y0) / 2 }]
  set ax [expr { $x0 + $half }]
  set ay [expr { $y0 + $half }]
  set bx [expr { $x1 - $half }]
  set by [expr { $y1 - $half }]
  set points [list [list $ax $ay] [list $bx $by] [list [expr { ($ax + $bx) / 2 }] [expr { ($ay + $by) / 2 }]]]
  set found {}
  foreach point $points {
    lassign $point px py
    set hit 0
    foreach guide $guides {
      lassign $guide guide_layer gx0 gy0 gx1 gy1
      if { $guide_layer eq $layer && $px >= $gx0 && $px <= $gx1 && $py >= $gy0 && $py <= $gy1 } {
        lappend found $guide
        set hit 1
        break
      }
    }
    if { !$hit } {
      return {}
    }
  }
  return $found
}

proc causes::within_reach { box pins reach_x reach_y } {
  lassign $box layer x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if { $x0 >= $px0 - $reach_x && $x1 <= $px1 + $reach_x
         && $y0 >= $py0 - $reach_y && $y1 <= $py1 + $reach_y } {
      return 1
    }
  }
  return 0
}

# Distance from a box to the nearest pin box, in DBU
proc causes::pin_distance { box pins } {
  lassign $box layer x0 y0 x1 y1
  set best ""
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set far [expr { max(max(0, $px0 - $x0, $x1 - $px1), max(0, $py0 - $y0, $y1 - $py1)) }]
    if { $best eq "" || $far < $best } {
      set best $far
    }
  }
  return $best
}

# Driver, load types and the farthest load of a net
proc causes::net_summary { net } {
  set driver ""
  set loads {}
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set type "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver $type
      set driver_point $point
    } else {
      dict incr loads $type
      lappend points $point
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver "port [$bterm getName]"
    set driver_point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set farthest 0
  if { [info exists driver_point] } {
    lassign $driver_point dx dy
    foreach point $points {
      lassign $point x y
      set farthest [expr { max($farthest, abs($x - $dx) + abs($y - $dy)) }]
    }
  }
  set load_text [join [lmap {type count} $loads { expr { "$count $type" } }] {, }]
  return [list $driver $load_text [causes::microns $farthest]]
}

# Read the database and the guides
if { ![info exists ::env(CAUSES_ODB)] || ![file readable $::env(CAUSES_ODB)] } {
  causes::fail "set CAUSES_ODB to a readable database"
}
read_db $::env(CAUSES_ODB)
set block [ord::get_db_block]
puts "clock_layer_causes: reading $::env(CAUSES_ODB)"
set guide_file ""
if { [info exists ::env(CAUSES_GUIDES)] && $::env(CAUSES_GUIDES) ne "" } {
  set guide_file $::env(CAUSES_GUIDES)
  if { ![file readable $guide_file] } {
    causes::fail "$guide_file is not readable"
  }
  set file_guides [causes::read_guide_file $guide_file]
  puts "clock_layer_causes: guides from $guide_file"
} else {
  puts "clock_layer_causes: guides from the database"
}

# Find the trunk nets and the routing grid
set trunks [trunk_nets $block]
if { [llength $trunks] == 0 } {
  causes::fail "no clock net above the last buffer level"
}
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  causes::fail "the database has no global routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set reach_x [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
set reach_y [expr { [lindex $grid_y 1] - [lindex $grid_y 0] }]
puts "clock_layer_causes: [llength $trunks] clock nets above the last buffer level"

# Count trunk nets with guides off M5 and M6 outside their pin cells
set guided 0
set off_layer_nets {}
set routed 0
foreach net $trunks {
  if { $guide_file ne "" } {
    set guides [expr { [dict exists $file_guides [$net getName]] ? [dict get $file_guides [$net getName]] : {} }]
  } else {
    set guides [causes::db_guides $net]
  }
  dict set net_guides [$net getName] $guides
  if { [llength $guides] } {
    incr guided
  }
  if { [$net getWire] != "NULL" } {
    incr routed
  }
  set cells [causes::pin_cells [pin_boxes $net] $grid_x $grid_y]
  dict set net_cells [$net getName] $cells
  foreach guide $guides {
    if { [lindex $guide 0] ni $causes::clock_layers && ![causes::in_pin_cells $guide $cells $grid_x $grid_y] } {
      lappend off_layer_nets $net
      break
    }
  }
}
if { $guided == 0 } {
  causes::fail "no trunk net has a guide, so give CAUSES_GUIDES or a database with guides"
}
puts "clock_layer_causes: guides: [llength $off_layer_nets] of $guided guided trunk nets have a guide off M5 and M6 outside their pin cells"
foreach net $off_layer_nets {
  lassign [causes::net_summary $net] driver loads distance
  puts [format "clock_layer_causes: guides: %s, driver %s, loads %s, farthest load %.1f um" [$net getName] $driver $loads $distance]
}
if { $routed < [llength $trunks] } {
  puts "clock_layer_causes: [expr { [llength $trunks] - $routed }] trunk nets have no wires"
}
if { $routed == 0 } {
  puts "clock_layer_causes: no trunk net is routed, so only the guides were counted"
  exit 0
}

# Classify each violating box as the rule check counts it
set counts {}
set reaches {}
set layer_counts {}
set net_counts {}
set upper_on_guide 0
set class_nets {}
set causes_pieces {}
set total 0
foreach net $trunks {
  set name [$net getName]
  set guides [dict get $net_guides $name]
  set cells [dict get $net_cells $name]
  set pins [pin_boxes $net]
  set upper_guided 0
  foreach guide $guides {
    if { [lindex $guide 0] in $causes::clock_layers } {
      set upper_guided 1
      break
    }
  }
  foreach box [net_boxes $net] {
    set layer [lindex $box 0]
    if { $layer in $causes::clock_layers } {
      continue
    }
    if { $layer ni $causes::upper_layers && [causes::within_reach $box $pins $reach_x $reach_y] } {
      continue
    }
    if { $layer in $causes::upper_layers } {
      set class upper
      if { [llength [causes::covering_guides $box $guides]] } {
        incr upper_on_guide
      }
    } elseif { !$upper_guided } {
      set class one_cell
    } else {
      set covering [causes::covering_guides $box $guides]
      if { [llength $covering] == 0 } {
        set class detour
      } else {
        set class pin_access
        foreach guide $covering {
          if { ![causes::in_pin_cells $guide $cells $grid_x $grid_y] } {
            set class lower_guide
          }
        }
      }
    }
    dict incr counts $class
    dict lappend reaches $class [causes::pin_distance $box $pins]
    dict incr layer_counts $class,$layer
    dict incr net_counts $class,$name
    dict set class_nets $class $name $net
    lappend causes_pieces [list $class $net $box]
    incr total
  }
}

# Report each class with its nets
puts "clock_layer_causes: $total violations, $upper_on_guide of the M7 pieces on an M7 guide"
foreach {class text} $causes::classes {
  set count [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
  set nets [expr { [dict exists $class_nets $class] ? [dict get $class_nets $class] : {} }]
  puts [format "clock_layer_causes: class %-11s %4d violations on %3d nets: %s" $class $count [dict size $nets] $text]
  if { $count } {
    set sorted [lsort -integer [dict get $reaches $class]]
    puts [format "clock_layer_causes: class %-11s metal reaches %.2f to %.2f um from the nearest pin, median %.2f um" $class \
            [causes::microns [lindex $sorted 0]] [causes::microns [lindex $sorted end]] \
            [causes::microns [lindex $sorted [expr { [llength $sorted] / 2 }]]]]
    set near [llength [lmap reach $sorted { if { $reach > 2 * $reach_x } continue; set reach }]]
    set layers [lmap key [lsort [dict keys $layer_counts $class,*]] { expr { "[lindex [split $key ,] 1] [dict get $layer_counts $key]" } }]
    puts "clock_layer_causes: class [format %-11s $class] $near within two routing cells of a pin, by layer: [join $layers {, }]"
  }
  dict for {name net} $nets {
    lassign [causes::net_summary $net] driver loads distance
    puts [format "clock_layer_causes:   %s %s, %d pieces, driver %s, loads %s, farthest load %.1f um" $class $name \
            [dict get $net_counts $class,$name] $driver $loads $distance]
  }
}

# Read the routing cell at the pin of each piece
if { [info exists ::env(CAUSES_SITES)] && $::env(CAUSES_SITES) } {
  source [file join $causes::script_dir clock_sites.tcl]
}
