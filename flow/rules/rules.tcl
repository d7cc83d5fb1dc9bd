# Manufacturability rule procedures

namespace eval rules {
  variable reserved_layers {M6 M7}
  variable reserve_period 4
  variable clock_layers {M5 M6}
  variable padding_sites 1
  variable padding_pin_count 5
}

proc rules::block {} {
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "rules: no design is loaded"
  }
  return $block
}

proc rules::signal_pin_count { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr count
    }
  }
  return $count
}

# Track coordinates of a layer in its preferred direction, in DBU
proc rules::track_pattern { layer_name } {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  if { $layer == "NULL" } {
    error "rules: layer $layer_name is not in the technology"
  }
  set grid [[rules::block] findTrackGrid $layer]
  if { $grid == "NULL" } {
    error "rules: $layer_name has no tracks, so run make_tracks first"
  }
  if { [$layer getDirection] == "HORIZONTAL" } {
    set patterns [$grid getNumGridPatternsY]
    set pattern [$grid getGridPatternY 0]
  } else {
    set patterns [$grid getNumGridPatternsX]
    set pattern [$grid getGridPatternX 0]
  }

  # A second pattern would make "every fourth track" ambiguous.
  if { $patterns != 1 } {
    error "rules: $layer_name has $patterns track patterns in its preferred direction, expected 1"
  }
  return $pattern
}

# Reserved tracks, or free tracks at least clearance tracks from a reserved one
proc rules::tracks { layer_name reserved { clearance 1 } } {
  variable reserve_period
  lassign [rules::track_pattern $layer_name] origin count step
  set coordinates {}
  for { set index 0 } { $index < $count } { incr index } {
    set phase [expr { $index % $reserve_period }]
    set distance [expr { min($phase, $reserve_period - $phase) }]
    if { ($reserved && $phase == 0) || (!$reserved && $phase != 0 && $distance >= $clearance) } {
      lappend coordinates [expr { $origin + $index * $step }]
    }
  }
  return $coordinates
}

# Pad every master with five or more signal pins
proc rules_padding {} {
  variable ::rules::padded_masters
  variable ::rules::padding_sites
  variable ::rules::padding_pin_count

  set loaded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set counted [expr { [rules::signal_pin_count $master] >= $padding_pin_count }]
      set listed [expr { [lsearch -exact $padded_masters $name] >= 0 }]
      if { [$master getType] != "CORE" } {
        continue
      }

      # A library outside the platform copy would escape the derived list.
      if { $counted && !$listed } {
        error "rules: $name has $padding_pin_count or more signal pins but is not in the derived padding list"
      }
      if { $listed } {
        lappend loaded $name
      }
    }
  }
  if { [llength $loaded] == 0 } {
    error "rules: no padded master is loaded"
  }
  set_placement_padding -masters $loaded -left $padding_sites -right $padding_sites
  puts "rules: padding of $padding_sites site on each side for [llength $loaded] masters"
}

# Put a one-site filler in each empty padding site before filler placement
proc rules_fill_padding {} {
  variable ::rules::padded_masters
  variable ::rules::padding_sites
  set block [rules::block]

  # Pick the one-site filler of the kit, which holds no devices
  set filler "NULL"
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] == "CORE_SPACER" && [string match FILLER* [$master getName]]
           && [$master getWidth] == $site_width * $padding_sites } {
        set filler $master
      }
    }
  }
  if { $filler == "NULL" } {
    error "rules: no filler of $padding_sites site is loaded"
  }

  # Index the placed cells and the rows by their lower edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cells {}
  set padded {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    if { [lsearch -exact $padded_masters [[$inst getMaster] getName]] >= 0 } {
      lappend padded $inst
    }
  }

  set added 0
  set width [expr { $site_width * $padding_sites }]
  foreach inst $padded {
    set box [$inst getBBox]
    set y [$box yMin]
    foreach x [list [expr { [$box xMin] - $width }] [$box xMax]] {
      set inside 0
      foreach extent [dict get $rows $y] {
        if { $x >= [lindex $extent 0] && $x + $width <= [lindex $extent 1] } {
          set inside 1
        }
      }
      set free $inside
      foreach cell [dict get $cells $y] {
        if { [lindex $cell 0] < $x + $width && [lindex $cell 1] > $x } {
          set free 0
          break
        }
      }
      if { $free } {
        set fill [odb::dbInst_create $block $filler "RULES_PAD_$added"]
        $fill setOrient [$inst getOrient]
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        dict lappend cells $y [list $x [expr { $x + $width }]]
        incr added
      }
    }
  }
  puts "rules: $added padding sites filled with [$filler getName]"
}

# Block every fourth M6 and M7 track across the die
proc rules_reserve_tracks {} {
  variable ::rules::reserved_layers
  set block [rules::block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # Collect existing obstructions so that a second call adds nothing
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }

  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set half [expr { [$layer getWidth] / 2 }]
    set added 0
    foreach coordinate [rules::tracks $layer_name 1] {
      if { [$layer getDirection] == "HORIZONTAL" } {
        set rect [list [$die xMin] [expr { $coordinate - $half }] [$die xMax] [expr { $coordinate + $half }]]
      } else {
        set rect [list [expr { $coordinate - $half }] [$die yMin] [expr { $coordinate + $half }] [$die yMax]]
      }
      if { [dict exists $existing [list $layer_name {*}$rect]] } {
        continue
      }
      odb::dbObstruction_create $block $layer {*}$rect
      incr added
    }
    puts "rules: $added reserved tracks blocked on $layer_name"
  }
}

# Free track coordinates of a layer in microns, for supply wires
# pdngen keeps its straps two tracks clear of the blocked tracks, so give it a clearance of 2.
proc rules_free_tracks { layer_name { clearance 1 } } {
  variable ::rules::reserved_layers
  if { $layer_name ni $reserved_layers } {
    error "rules: $layer_name has no reserved tracks"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set microns {}
  foreach coordinate [rules::tracks $layer_name 0 $clearance] {
    lappend microns [expr { double($coordinate) / $dbu }]
  }
  return $microns
}

# Keep clock nets above the last buffer level on M5 and M6
proc rules_clock_layers {} {
  variable ::rules::clock_layers
  rules::block
  set_routing_layers -clock [join $clock_layers -]
  puts "rules: non-leaf clock nets routed on [join $clock_layers { to }]"
}
