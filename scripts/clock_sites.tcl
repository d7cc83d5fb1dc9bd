# Clock layer piece sites

# Sourced by clock_layer_causes.tcl, which has classified the pieces. Each lower piece is
# taken to serve the pin of its net that lies nearest, and the routing cell of that pin is
# read as the routed database shows it: other nets' wires, the supply grid, the reserved
# tracks and the fill of each layer. Pins of trunk nets without any piece give the baseline.
# The routed database shows every wire at the end of routing, which is more than the
# router saw when it routed the trunk net.

namespace eval sites {
  variable lower_layers {M2 M3 M4}
  variable fill_layers {M2 M3 M4 M5 M6 M7}
  variable stack_reach 0.25
}

proc sites::cell_of { x y } {
  global grid_x grid_y
  set column [expr { max(0, [lsearch -bisect -integer $grid_x $x]) }]
  set row [expr { max(0, [lsearch -bisect -integer $grid_y $y]) }]
  return [list $column $row]
}

# Cells that a box covers, as column,row keys
proc sites::cells_of { x0 y0 x1 y1 } {
  lassign [sites::cell_of $x0 $y0] first_column first_row
  lassign [sites::cell_of [expr { $x1 - 1 }] [expr { $y1 - 1 }]] last_column last_row
  set cells {}
  for { set column $first_column } { $column <= $last_column } { incr column } {
    for { set row $first_row } { $row <= $last_row } { incr row } {
      lappend cells $column,$row
    }
  }
  return $cells
}

proc sites::cell_box { key } {
  global grid_x grid_y block
  lassign [split $key ,] column row
  set die [$block getDieArea]
  set x0 [lindex $grid_x $column]
  set y0 [lindex $grid_y $row]
  set x1 [expr { $column + 1 < [llength $grid_x] ? [lindex $grid_x [expr { $column + 1 }]] : [$die xMax] }]
  set y1 [expr { $row + 1 < [llength $grid_y] ? [lindex $grid_y [expr { $row + 1 }]] : [$die yMax] }]
  return [list $x0 $y0 $x1 $y1]
}

# Length of a box inside a cell, along the layer's direction
proc sites::clipped_length { box cell_box horizontal } {
  lassign $box x0 y0 x1 y1
  lassign $cell_box cx0 cy0 cx1 cy1
  if { $x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1 } {
    return 0
  }
  if { $horizontal } {
    return [expr { min($x1, $cx1) - max($x0, $cx0) }]
  }
  return [expr { min($y1, $cy1) - max($y0, $cy0) }]
}

# Tracks of a layer that cross a cell
proc sites::track_count { layer cell_box } {
  global block
  lassign $cell_box cx0 cy0 cx1 cy1
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set coordinates [$grid getGridY]
    set low $cy0
    set high $cy1
  } else {
    set coordinates [$grid getGridX]
    set low $cx0
    set high $cx1
  }
  set count 0
  foreach coordinate $coordinates {
    if { $coordinate >= $low && $coordinate < $high } {
      incr count
    }
  }
  return $count
}

proc sites::overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc sites::pin_box { iterm } {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pin of a net nearest a box
proc sites::nearest_pin { net box } {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [causes::pin_distance $box [list [sites::pin_box $iterm]]]
    if { $best eq "" || $distance < $best_distance } {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

proc sites::mean { values } {
  if { ![llength $values] } {
    return 0
  }
  return [expr { double([tcl::mathop::+ {*}$values]) / [llength $values] }]
}

proc sites::share { values } {
  if { ![llength $values] } {
    return 0
  }
  set hits [llength [lmap value $values { if { !$value } continue; set value }]]
  return [expr { 100.0 * $hits / [llength $values] }]
}

# Sites: lower pieces at their nearest pin, the other trunk pins as the baseline
set site_pieces {}
set piece_pins {}
foreach piece $causes_pieces {
  lassign $piece class net box
  if { $class eq "upper" } {
    continue
  }
  set iterm [sites::nearest_pin $net $box]
  if { $iterm eq "" } {
    causes::fail "[$net getName] has no pin near its piece"
  }
  lappend site_pieces [list $class $net $box $iterm]
  dict set piece_pins [$iterm getId] 1
}
set baseline_pins {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    if { ![dict exists $piece_pins [$iterm getId]] } {
      lappend baseline_pins $iterm
    }
  }
}
set upper_pieces [lmap piece $causes_pieces { if { [lindex $piece 0] ne "upper" } continue; set piece }]

# Cells to read: pin cells, and the cells under each M7 piece and along the trunks' M5 wires
set cells {}
set pin_cell {}
foreach iterm [concat [lmap site $site_pieces { lindex $site 3 }] $baseline_pins] {
  set box [sites::pin_box $iterm]
  set key [join [sites::cell_of [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }] [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]] ,]
  dict set pin_cell [$iterm getId] $key
  dict set cells $key 1
}
set upper_cells {}
foreach piece $upper_pieces {
  lassign $piece class net box
  lassign $box layer x0 y0 x1 y1
  foreach key [sites::cells_of $x0 $y0 $x1 $y1] {
    dict set upper_cells $key 1
    dict set cells $key 1
  }
}
set trunk_names {}
set trunk_m5_cells {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if { $layer eq "M5" } {
      foreach key [sites::cells_of $x0 $y0 $x1 $y1] {
        if { ![dict exists $upper_cells $key] } {
          dict set trunk_m5_cells $key 1
          dict set cells $key 1
        }
      }
    }
  }
}
puts "clock_layer_causes: sites: [llength $site_pieces] lower pieces, [llength $upper_pieces] M7 pieces, [llength $baseline_pins] baseline pins, [dict size $cells] routing cells read"

# Pins of interest in each cell, to find the nets whose lower metal crosses them
set cell_pins {}
foreach iterm [concat [lmap site $site_pieces { lindex $site 3 }] $baseline_pins] {
  dict lappend cell_pins [dict get $pin_cell [$iterm getId]] [list [$iterm getId] [sites::pin_box $iterm]]
}

# Read other nets' wires, the supply grid and the reserved tracks in those cells
set tech [ord::get_db_tech]
set horizontal {}
foreach name $sites::fill_layers {
  dict set horizontal $name [expr { [[$tech findLayer $name] getDirection] == "HORIZONTAL" }]
}
set used {}
set over {}
set supply_vias {}
proc sites::add_box { kind net_name layer x0 y0 x1 y1 } {
  global cells used over cell_pins horizontal
  if { ![dict exists $horizontal $layer] } {
    return
  }
  foreach key [sites::cells_of $x0 $y0 $x1 $y1] {
    if { ![dict exists $cells $key] } {
      continue
    }
    set length [sites::clipped_length [list $x0 $y0 $x1 $y1] [sites::cell_box $key] [dict get $horizontal $layer]]
    dict set used $key $layer $kind [expr { [dict exists $used $key $layer $kind] ? [dict get $used $key $layer $kind] + $length : $length }]
    if { $kind eq "signal" && $layer in $sites::lower_layers && [dict exists $cell_pins $key] } {
      foreach pin [dict get $cell_pins $key] {
        lassign $pin id pin_box
        if { [sites::overlaps [list $x0 $y0 $x1 $y1] $pin_box] } {
          dict set over $id $net_name 1
        }
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if { [$box isVia] } {
          set via [special_via $box]
          lassign [$box getViaXY] x y
          set bottom [[$via getBottomLayer] getName]
          if { $bottom in {M2 M3 M4} } {
            set key [join [sites::cell_of $x $y] ,]
            if { [dict exists $cells $key] } {
              dict lappend supply_vias $key [list $x $y]
            }
          }
          continue
        }
        sites::add_box supply [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    continue
  }
  if { [dict exists $trunk_names $name] } {
    continue
  }
  foreach box [net_boxes $net] {
    sites::add_box signal $name {*}$box
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  sites::add_box reserved "" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Fill of a layer in a cell: signal, supply and reserved metal over the track length
proc sites::fill { key layer } {
  global used tech
  set cell_box [sites::cell_box $key]
  set tracks [sites::track_count [$tech findLayer $layer] $cell_box]
  lassign $cell_box x0 y0 x1 y1
  set extent [expr { [[$tech findLayer $layer] getDirection] == "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0 }]
  set total 0
  foreach kind {signal supply reserved} {
    if { [dict exists $used $key $layer $kind] } {
      incr total [dict get $used $key $layer $kind]
    }
  }
  if { $tracks == 0 } {
    return 0
  }
  return [expr { double($total) / ($tracks * $extent) }]
}

# Distance from a pin to the nearest supply stack in its cell, in um
proc sites::stack_distance { key pin_box } {
  global supply_vias
  if { ![dict exists $supply_vias $key] } {
    return ""
  }
  lassign $pin_box x0 y0 x1 y1
  set best ""
  foreach point [dict get $supply_vias $key] {
    lassign $point x y
    set distance [expr { max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
    }
  }
  return [causes::microns $best]
}

# Figures of one pin site
proc sites::pin_figures { iterm } {
  global pin_cell over supply_vias
  set key [dict get $pin_cell [$iterm getId]]
  set box [sites::pin_box $iterm]
  set crossing [expr { [dict exists $over [$iterm getId]] ? [dict size [dict get $over [$iterm getId]]] : 0 }]
  set stacks [expr { [dict exists $supply_vias $key] ? [llength [dict get $supply_vias $key]] : 0 }]
  set distance [sites::stack_distance $key $box]
  set near [expr { $distance ne "" && $distance <= $sites::stack_reach }]
  set fills [lmap layer $sites::fill_layers { sites::fill $key $layer }]
  return [list $key $crossing $stacks $near $fills]
}

# Report each lower piece at its pin
set sample {}
foreach site $site_pieces {
  lassign $site class net box iterm
  lassign [sites::pin_figures $iterm] key crossing stacks near fills
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
  puts [format "clock_layer_causes: site %-10s %-28s %s %s cell %s, %d nets over the pin on M2-M4, %d supply stacks in the cell%s, fill %s" \
          $class [$net getName] [lindex $box 0] $pin $key $crossing $stacks [expr { $near ? " (one at the pin)" : "" }] \
          [join [lmap layer $sites::fill_layers fill $fills { format "%s %.0f%%" $layer [expr { 100 * $fill }] }] {, }]]
  dict lappend sample $class [list $crossing $stacks $near $fills]
}
set baseline {}
foreach iterm $baseline_pins {
  lassign [sites::pin_figures $iterm] key crossing stacks near fills
  lappend baseline [list $crossing $stacks $near $fills]
}

# Compare each class with the baseline
proc sites::summary { label rows } {
  set crossing [lmap row $rows { expr { [lindex $row 0] > 0 } }]
  set stacks [lmap row $rows { lindex $row 1 }]
  set near [lmap row $rows { lindex $row 2 }]
  set text [format "clock_layer_causes: summary %-22s %4d: %5.1f%% with another net over the pin on M2-M4, %.1f supply stacks a cell, %5.1f%% with a stack at the pin" \
              $label [llength $rows] [sites::share $crossing] [sites::mean $stacks] [sites::share $near]]
  set index 0
  foreach layer $sites::fill_layers {
    set fills [lmap row $rows { lindex $row 3 $index }]
    append text [format ", %s %.0f%%" $layer [expr { 100 * [sites::mean $fills] }]]
    incr index
  }
  puts $text
}
dict for {class rows} $sample {
  sites::summary "$class pins" $rows
}
sites::summary "baseline pins" $baseline

# M7 pieces: the fill of M5 and M6 under them, against the cells of the trunks' M5 wires
proc sites::cell_summary { label keys } {
  set m5 [lmap key $keys { sites::fill $key M5 }]
  set m6 [lmap key $keys { sites::fill $key M6 }]
  set m7 [lmap key $keys { sites::fill $key M7 }]
  set full [lmap value $m5 { expr { $value >= 0.9 } }]
  puts [format "clock_layer_causes: summary %-22s %4d cells: M5 %.0f%%, M6 %.0f%%, M7 %.0f%%, %.1f%% of cells with M5 90%% full or more" \
          $label [llength $keys] [expr { 100 * [sites::mean $m5] }] [expr { 100 * [sites::mean $m6] }] \
          [expr { 100 * [sites::mean $m7] }] [sites::share $full]]
}
foreach piece $upper_pieces {
  lassign $piece class net box
  lassign $box layer x0 y0 x1 y1
  set keys [sites::cells_of $x0 $y0 $x1 $y1]
  puts [format "clock_layer_causes: site upper      %-28s M7 %.2f um long, M5 fill %s" [$net getName] \
          [causes::microns [expr { max($x1 - $x0, $y1 - $y0) }]] \
          [join [lmap key $keys { format "%.0f%%" [expr { 100 * [sites::fill $key M5] }] }] " "]]
}
if { [dict size $upper_cells] } {
  sites::cell_summary "cells under M7 pieces" [dict keys $upper_cells]
}
sites::cell_summary "cells of trunk M5" [dict keys $trunk_m5_cells]
