# DPFE left/right exchange, placement and scan

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_SCAN_DIR)/chains.tcl
set build $::env(DPFE_BUILD)
read_db $build/12_swap_netlist.odb
dpfe_rules
set block [ord::get_db_block]

# Read the cells that the netlist stage added
set added {}
set flop_clocks [dict create]
set record [open $build/swap_cells.txt]
foreach line [split [string trim [read $record]] \n] {
  if {[lindex $line 0] eq "added"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "eco: [lindex $line 1] is not in the database"
    }
    lappend added $inst
    if {[llength $line] == 4} {
      dict set flop_clocks [$inst getName] [lindex $line 3]
    }
  }
}
close $record
set new_flops [lmap inst $added {expr {[scan::is_flop $inst] ? $inst : [continue]}}]
foreach flop $new_flops {
  if {![dict exists $flop_clocks [$flop getName]]} {
    error "eco: the cell list gives no clock for the new flop [$flop getName]"
  }
}
puts "eco: [llength $added] new cells, [llength $new_flops] of them flops"

proc nearest_flop {point flops} {
  set best ""
  set best_distance -1
  foreach inst $flops {
    set distance [scan::distance $point [scan::center $inst]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    if {[llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        lappend points [scan::center $cell]
      }
    }
  }
  return $points
}

# Put each new cell at the mean place of the placed cells it connects to
# Cells that connect only to other new cells take their place in a later pass.
set pending $added
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
  set left {}
  foreach inst $pending {
    set points [placed_neighbours $inst]
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / [llength $points] - $width / 2}] [expr {$sum_y / [llength $points] - $height / 2}]
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells connect to no placed cell"
}
set initial [dict create]
foreach inst $added {
  dict set initial [$inst getName] [$inst getLocation]
}

# Join each new flop to the clock leaf and scan enable of the nearest flop of its clock
# Only a leaf with no clock gate on its way from the port is taken: a gated leaf would stop
# the new flop, and it arrives later than the free-running leaves of the stage-1 registers.
proc free_running {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![scan::is_buffer $cell]} {
      return 0
    }
    set net [[lindex [scan::input_iterms $cell] 0] getNet]
  }
  return 0
}
set free [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
  if {![scan::is_flop $inst] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $free [$leaf getName]]} {
    dict set free [$leaf getName] [free_running $leaf]
  }
  if {[dict get $free [$leaf getName]]} {
    dict lappend candidates [scan::clock_port $inst] $inst
  }
}
foreach flop $new_flops {
  set clock [dict get $flop_clocks [$flop getName]]
  if {![dict exists $candidates $clock]} {
    error "eco: no free-running $clock leaf for [$flop getName]"
  }
  set neighbour [nearest_flop [scan::center $flop] [dict get $candidates $clock]]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "eco: [$flop getName] on leaf [$leaf getName] and scan enable [[[$neighbour findITerm SE] getNet] getName], beside [$neighbour getName]"
}

# Read the chain record of the start database
proc read_chains {path} {
  set chains [dict create]
  set file [open $path]
  # Take the names as written, since they hold backslashes that list parsing would drop
  foreach line [split [string trim [read $file]] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ (\S+) \d+ [01]$} $line -> number port]} {
      dict set chains $number [list $port {}]
    } elseif {[regexp {^flop (\d+) \d+ (\S+)$} $line -> number name]} {
      lassign [dict get $chains $number] port flops
      lappend flops $name
      dict set chains $number [list $port $flops]
    } else {
      error "eco: chain record line not read: $line"
    }
  }
  close $file
  return $chains
}
set chains [read_chains $::env(DPFE_ECO_CHAINS)]

# Put each new flop into the nearest link of a shortest chain of its clock
# The flop goes in front of the later flop of the link, so any delay cells of the link stay
# on the new flop's scan input. The shortest chains are found again for each flop, to keep
# every clock's chains within one flop of each other.
foreach flop $new_flops {
  set clock [dict get $flop_clocks [$flop getName]]
  set shortest -1
  dict for {number chain} $chains {
    lassign $chain port names
    if {$port eq $clock && ($shortest < 0 || [llength $names] < $shortest)} {
      set shortest [llength $names]
    }
  }
  set best ""
  set best_distance -1
  dict for {number chain} $chains {
    lassign $chain port names
    if {$port ne $clock || [llength $names] != $shortest} {
      continue
    }
    for {set position 1} {$position < [llength $names]} {incr position} {
      set before [$block findInst [lindex $names [expr {$position - 1}]]]
      set after [$block findInst [lindex $names $position]]
      if {[scan::clock_port $before] ne $clock || [scan::clock_port $after] ne $clock} {
        continue
      }
      set distance [expr {[scan::distance [scan::center $flop] [scan::center $before]] + [scan::distance [scan::center $flop] [scan::center $after]]}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $number $position]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no link of a shortest $clock chain for [$flop getName]"
  }
  lassign $best number position
  lassign [dict get $chains $number] port names
  set after [$block findInst [lindex $names $position]]
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set chains $number [list $port [linsert $names $position [$flop getName]]]
  puts "eco: [$flop getName] into chain $number at position $position, before [$after getName]"
}

# Add the clock, scan enable and scan link nets to the nets to route again
set record [open $build/touched_nets.txt a]
foreach flop $new_flops {
  foreach pin {CLK SE SI QN} {
    puts $record [[[$flop findITerm $pin] getNet] getName]
  }
}
close $record

# Write the chain record of the change
set lengths {}
set file [open $build/scan_chains_tree.txt.tmp w]
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] port names
  set length [llength $names]
  puts $file "chain $number scan_in\[$number\] scan_out\[$number\] $port $length [expr {$length % 2}]"
  set position 0
  foreach name $names {
    puts $file "flop $number $position $name"
    incr position
  }
  dict lappend lengths $port $length
}
close $file
file rename -force $build/scan_chains_tree.txt.tmp $build/scan_chains_tree.txt
dict for {port list} $lengths {
  puts "eco: $port chains of [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list] flops"
}

# Legalize the new cells with every start cell locked
rules_padding
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match swap* [$inst getName]] && [lsearch -exact $new_flops $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set total 0
set worst 0
foreach inst $added {
  lassign [dict get $initial [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "eco: new cells legalized, %.1f um on average and %.1f um at most from their first places" \
  [dpfe_microns [expr {$total / [llength $added]}]] [dpfe_microns $worst]]
dpfe_write 12_swap_placed
