# DPFE floorplan and scan check

foreach name {DPFE_CHECK_DB DPFE_CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check: $name names no file"
  }
}
set failures 0

proc result {passed item detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Read the flow settings, refusing any line that is not an assignment
set settings {}
set file [open $::env(DPFE_CHECK_SETTINGS)]
set continued 0
set number 0
while {[gets $file line] >= 0} {
  incr number
  set text [string trim $line]
  if {$continued} {
    set continued [string match {*\\} $text]
    continue
  }
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {![regexp {^(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|\+=|=)\s*(.*)$} $text -> key value]} {
    close $file
    error "check: $::env(DPFE_CHECK_SETTINGS) line $number is not an assignment: $line"
  }
  set continued [string match {*\\} $text]
  dict set settings $key [string trim $value]
}
close $file
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    error "check: $::env(DPFE_CHECK_SETTINGS) does not set $key"
  }
  return [dict get $settings $key]
}

# Targets of the specification
set target_utilization 52.0
set target_aspect 2.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set west_pins {sen_*}
set east_pins {img_* af_rec_* af_clk af_rst_n}
set south_pins {pix_clk pix_rst_n scan_*}
set row_order {grid zone phase0 phase1 phase2 phase3 band0 band1}

# Settings against the targets
result [expr {abs([setting DPFE_UTILIZATION] * 100 - $target_utilization) < 0.01}] settings/utilization \
  "DPFE_UTILIZATION [setting DPFE_UTILIZATION], target [expr {$target_utilization / 100}]"
result [expr {abs([setting DPFE_ASPECT] - $target_aspect) < 1e-6}] settings/aspect \
  "DPFE_ASPECT [setting DPFE_ASPECT], target $target_aspect"
result [expr {[setting MAX_ROUTING_LAYER] in $signal_layers && [setting MIN_ROUTING_LAYER] in $signal_layers}] settings/layers \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], allowed M1 to M7"
set keepout_um [setting DPFE_RAM_KEEPOUT]
result [expr {$keepout_um > 0}] settings/keepout "DPFE_RAM_KEEPOUT $keepout_um um"

# Open the database
read_db $::env(DPFE_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Outline
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($die_aspect - $target_aspect) < 0.001 && abs($core_aspect - $target_aspect) < 0.001}] outline/aspect \
  "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# Starting utilization, with the cells of the scan netlist and the RAMs
set cell_area 0.0
set ram_area 0.0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
    lappend rams $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set recorded [odb::dbDoubleProperty_find $block start_cell_area_um2]
if {$recorded eq "NULL"} {
  result 0 utilization "the database does not record the cell area of its floorplan"
} else {
  set start_area [$recorded getValue]
  set utilization [expr {100.0 * ($start_area + $ram_area) / $core_area}]
  result [expr {$utilization <= $target_utilization + 0.05 && $utilization >= $target_utilization - 1.0}] utilization \
    [format "%.2f%% at the start, %.1f um2 of cells and %.1f um2 of RAMs in %.1f um2, target %.0f%%" \
      $utilization $start_area $ram_area $core_area $target_utilization]
}
puts [format "NOTE utilization: %.2f%% now, with %.1f um2 of cells" [expr {100.0 * ($cell_area + $ram_area) / $core_area}] $cell_area]

# Name each RAM by its role
set patterns {
  grid   {u_gain[./]u_grid_ram[./]}
  zone   {u_stats[./]u_zone_ram[./]}
  phase0 {u_combine[./].*u_phase_ram(_|\[)0\]?[./]}
  phase1 {u_combine[./].*u_phase_ram(_|\[)1\]?[./]}
  phase2 {u_combine[./].*u_phase_ram(_|\[)2\]?[./]}
  phase3 {u_combine[./].*u_phase_ram(_|\[)3\]?[./]}
  band0  {u_corr[./].*u_band_ram(_|\[)0\]?[./]}
  band1  {u_corr[./].*u_band_ram(_|\[)1\]?[./]}
}
set role_of {}
dict for {role pattern} $patterns {
  set found [lmap inst $rams {expr {[regexp $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}}]
  result [expr {[llength $found] == 1}] rams/$role "[llength $found] RAM instances match"
  if {[llength $found] == 1} {
    dict set role_of $role [lindex $found 0]
  }
}
result [expr {[llength $rams] == 8}] rams/count "[llength $rams] macros in the block"

# Side of a RAM's pins and of its clock pin
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set east [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]}]
  set south [expr {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]}]
  return [list [expr {$east ? "east" : "west"}] [expr {$south ? "south" : "north"}]]
}

# North row, order, orientation and keep-outs
set keepout [expr {round($keepout_um * $dbu)}]
set row_height 270
set north {}
dict for {role inst} $role_of {
  set box [$inst getBBox]
  set on_north [expr {[$core yMax] - [$box yMax] < $row_height}]
  if {$on_north} {
    lappend north [list [$box xMin] $role]
  } else {
    result [expr {$role eq "zone" && [$box yMin] - [$core yMin] < $row_height}] row/$role \
      "at ([um [$box xMin]], [um [$box yMin]]), off the north edge"
  }
  lassign [pin_side $inst] side end
  result [expr {$end eq [expr {$on_north ? "south" : "north"}]}] orientation/$role \
    "[$inst getOrient], clock and address pins at the $end end, pins $side"
  set halo [$inst getHalo]
  set halo_ok [expr {$halo != "NULL" && [$halo xMin] >= $keepout && [$halo yMin] >= $keepout && [$halo xMax] >= $keepout && [$halo yMax] >= $keepout}]
  result $halo_ok keepout/$role "halo of at least $keepout_um um"
}
set north_order [lmap item [lsort -integer -index 0 $north] {lindex $item 1}]
set expected [lmap role $row_order {expr {$role in $north_order ? $role : [continue]}}]
result [expr {$north_order eq $expected && [llength $north_order] >= 7}] row/order "west to east: $north_order"

# Pins face each other across a channel wide enough for logic
set channel_min [expr {round([setting DPFE_CHANNEL_MIN] * $dbu) + 2 * $keepout}]
foreach {west_role east_role} {grid zone phase0 phase1 phase2 phase3 band0 band1} {
  if {![dict exists $role_of $west_role] || ![dict exists $role_of $east_role]} {
    continue
  }
  set west_ram [dict get $role_of $west_role]
  set east_ram [dict get $role_of $east_role]
  if {[lsearch $north_order $east_role] < 0} {
    set gap [expr {[$core xMax] - [[$west_ram getBBox] xMax]}]
    set next [lindex $north_order [expr {[lsearch $north_order $west_role] + 1}]]
    if {$next ne ""} {
      set gap [expr {[[[dict get $role_of $next] getBBox] xMin] - [[$west_ram getBBox] xMax]}]
    }
    result [expr {[lindex [pin_side $west_ram] 0] eq "east" && $gap >= $channel_min}] channel/$west_role \
      "pins east into a channel of [um $gap] um"
    continue
  }
  set gap [expr {[[$east_ram getBBox] xMin] - [[$west_ram getBBox] xMax]}]
  set facing [expr {[lindex [pin_side $west_ram] 0] eq "east" && [lindex [pin_side $east_ram] 0] eq "west"}]
  result [expr {$facing && $gap >= $channel_min}] channel/$west_role-$east_role \
    "pins [lindex [pin_side $west_ram] 0] and [lindex [pin_side $east_ram] 0] across [um $gap] um, at least [um $channel_min]"
}

# No row, and no legalized cell, inside a keep-out
proc in_keepout {box} {
  global rams keepout
  foreach ram $rams {
    set ram_box [$ram getBBox]
    if {[$box xMin] < [$ram_box xMax] + $keepout && [$box xMax] > [$ram_box xMin] - $keepout &&
        [$box yMin] < [$ram_box yMax] + $keepout && [$box yMax] > [$ram_box yMin] - $keepout} {
      return 1
    }
  }
  return 0
}

set crossing [lmap row [$block getRows] {expr {[in_keepout [$row getBBox]] ? [$row getName] : [continue]}}]
result [expr {[llength $crossing] == 0}] keepout/rows "[llength $crossing] rows inside a RAM keep-out [lrange $crossing 0 4]"

set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set intruders {}
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} {
    incr loose
    continue
  }
  if {[in_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
if {$loose} {
  puts "NOTE keepout/cells: $loose cells are not legalized yet, so the rows stand for them"
}
result [expr {[llength $intruders] == 0}] keepout/cells "[llength $intruders] legalized cells inside a RAM keep-out [lrange $intruders 0 4]"

# Pins by side and layer
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer $box] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer $box] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer $box] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer $box] }
      return [list inside $layer $box]
    }
  }
  return {none none {}}
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {side layer patterns} [list west M4 $west_pins east M4 $east_pins south M5 $south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted [list $side $layer]
      }
    }
  }
  lassign [pin_place $bterm] side layer
  incr checked
  if {$wanted eq "" || [list $side $layer] ne $wanted} {
    lappend misplaced "$name on $side $layer, wanted [expr {$wanted eq "" ? "a rule" : $wanted}]"
  }
}
result [expr {[llength $misplaced] == 0}] pins/sides "$checked signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

set clock_box [lindex [pin_place [$block findBTerm pix_clk]] 2]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set off_middle [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
result [expr {$off_middle < 0.05}] pins/pix_clk "[format %.1f [expr {100 * $off_middle}]]% of the width from the middle of the south edge"

# Supply pins on the top straps
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {[dict keys $supply_layers] eq "M9"}] pins/supply "supply pins on [dict keys $supply_layers]"

# Signal wiring only on M1 to M7
set high {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  $paths begin $wire
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[string match M* $layer] && $layer ni $signal_layers} {
        lappend high [$net getName]
        set found 1
      }
    }
  }
}
result [expr {[llength $high] == 0}] layers/signals "[llength $high] signal nets above M7 [lrange $high 0 4]"

# Scan chains, once stitched
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set placeholder 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr placeholder
  }
}
if {$placeholder == [llength $flops]} {
  puts "NOTE chains: not stitched yet, [llength $flops] scan flops"
} else {
  if {![info exists ::env(DPFE_CHECK_CHAINS)] || ![file exists $::env(DPFE_CHECK_CHAINS)]} {
    error "check: the chains are stitched but DPFE_CHECK_CHAINS names no chain record"
  }

  # Read the chain record
  set chains {}
  set members {}
  set file [open $::env(DPFE_CHECK_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+) (\d+)$} $line -> number input output port length parity]} {
      dict set chains $number [list $input $output $port $length]
    } elseif {[regexp {^flop (\d+) (\d+) (.+)$} $line -> number position name]} {
      dict lappend members $number $name
    } else {
      close $file
      error "check: unreadable chain record line: $line"
    }
  }
  close $file

  # Follow a net back through buffers to the driving flop or port
  proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  set seen {}
  set broken {}
  dict for {number chain} $chains {
    lassign $chain input output port length
    set names [dict get $members $number]
    set previous $input
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken "chain $number: $name is not in the database"
        break
      }
      if {[source_of [[$inst findITerm SI] getNet]] ne $previous} {
        lappend broken "chain $number: $name takes SI from [source_of [[$inst findITerm SI] getNet]], not $previous"
      }
      dict incr seen $name
      set previous $name
    }
    set output_net [[$block findBTerm $output] getNet]
    if {[source_of $output_net] ne $previous} {
      lappend broken "chain $number: $output comes from [source_of $output_net], not $previous"
    }
  }

  # Follow a clock pin up through buffers and clock gates to its port
  proc clock_port {inst} {
    global clock_ports
    set net [[$inst findITerm CLK] getNet]
    set first [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[info exists clock_ports($first)]} {
      return $clock_ports($first)
    }
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    set clock_ports($first) $port
    return $port
  }

  # Hold each chain to its recorded clock and each clock's chains to one length
  set mixed {}
  set by_clock {}
  dict for {number chain} $chains {
    set clock [lindex $chain 2]
    set names [dict get $members $number]
    set strangers 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [clock_port $inst] ne $clock} {
        incr strangers
      }
    }
    if {$strangers} {
      lappend mixed "chain $number has $strangers flops off $clock"
    }
    dict lappend by_clock $clock [llength $names]
  }
  result [expr {[llength $mixed] == 0}] chains/domains "[llength $mixed] chains leave their recorded clock [lrange $mixed 0 2]"
  set spread {}
  set uneven 0
  dict for {clock lengths} $by_clock {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
      incr uneven
    }
    lappend spread "$clock [llength $lengths] chains of $shortest to $longest"
  }
  result [expr {$uneven == 0}] chains/balance [join $spread {, }]

  set missing [lmap inst $flops {expr {[dict exists $seen [$inst getName]] ? [continue] : [$inst getName]}}]
  set repeated [lmap name [dict keys $seen] {expr {[dict get $seen $name] > 1 ? $name : [continue]}}]
  result [expr {[dict size $chains] == 16}] chains/count "[dict size $chains] chains"
  result [expr {[llength $broken] == 0}] chains/links "[llength $broken] broken links [lrange $broken 0 2]"
  result [expr {[llength $missing] == 0 && [llength $repeated] == 0}] chains/flops \
    "[llength $flops] scan flops, [llength $missing] outside the chains, [llength $repeated] in two"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
