# DPFE clock tree

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
dpfe_open_corners 8_detail 0
dpfe_rules
set block [ord::get_db_block]

# Clock cells of the tree, all LVT
set root_master BUFx16f_ASAP7_75t_L
set trunk_master BUFx24_ASAP7_75t_L
set branch_master BUFx16f_ASAP7_75t_L
set gate_master ICGx8DC_ASAP7_75t_L
set strip_sinks 1600
set delay_master BUFx2_ASAP7_75t_L
set balance_margin 25.0
set af_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_master BUFx12f_ASAP7_75t_L
set leaf_bin 20.0
set leaf_sinks 24
set region_master BUFx24_ASAP7_75t_L
set region_bin 60.0
set region_leaves 16
set driver_master BUFx24_ASAP7_75t_L
set driver_bin 120.0
set driver_regions 8

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found == "NULL"} {
    error "flow: master $name is not loaded"
  }
  return $found
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new cell with its center at x, y on the nearest row
proc add_cell {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Group pins by square bins of the given size, at most max_size pins a group
proc bins {iterms size max_size} {
  set by_bin {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    dict lappend by_bin [list [expr {$x / $size}] [expr {$y / $size}]] $iterm
  }
  set groups {}
  dict for {key members} $by_bin {
    set count [expr {([llength $members] + $max_size - 1) / $max_size}]
    set ordered [lsort -integer -index 0 [lmap iterm $members { list [lindex [center [$iterm getInst]] 0] $iterm }]]
    set group_size [expr {([llength $ordered] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
      lappend groups [lmap pair [lrange $ordered $first [expr {$first + $group_size - 1}]] { lindex $pair 1 }]
    }
  }
  return $groups
}

# Nets take their own names, since a netlist shares one name space between nets and instances
proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Register clock pins below a net, through buffers
proc tree_sinks {net} {
  set sinks {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output != "NULL"} {
          lappend work $output
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Late rising arrival at the slow corner of each pin, in ps
proc slow_arrivals {iterms} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} {
        lappend arrivals [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $arrivals
}

proc report_branches {branches {verbose 1}} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latest {}
  dict for {name net} $branches {
    set arrivals [slow_arrivals [tree_sinks $net]]
    if {![llength $arrivals]} {
      error "flow: branch $name reaches no register"
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    if {$verbose} {
      puts [format "flow: branch %-6s %5d sinks, slow corner latency %.1f to %.1f ps" $name [llength $arrivals] $early $late]
    }
    dict set latest $name $late
  }
  return $latest
}

# Keep flops and clock gates on LVT
# Placement repair may have given flops an SLVT twin, which has the same footprint.
set returned 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFFHQN|ICG)\w*_ASAP7_75t_SL$} $name]} {
    $inst swapMaster [master [regsub {_SL$} $name _L]]
    incr returned
  }
}
puts "flow: $returned flops and clock gates returned to LVT"

# Take the RAM clock pins off the tree
# The builder would give the RAMs a macro tree of their own, clocked apart from the registers,
# so they are hung on the register tree once it stands.
set port_net [[$block findBTerm pix_clk] getNet]
set ram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set ram_nets [$inst getName] [$pin getNet]
    $pin disconnect
  }
}
puts "flow: [dict size $ram_nets] RAM clock pins taken off the tree"

# Sort the loads of pix_clk into clock gates and registers
set gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend registers $iterm
  } else {
    error "flow: pix_clk reaches [[$iterm getMTerm] getName] of [$inst getName], which is no register or clock gate"
  }
}
puts "flow: pix_clk drives [llength $gates] clock gates and [llength $registers] registers"

# Drive the trunk from a root buffer at the pin
# A strong buffer at the pin keeps the port's own load small, since the sensor-side driver is weak.
lassign [center [lindex [[$block findBTerm pix_clk] getBPins] 0]] pin_x pin_y
set root [add_cell clock_root $root_master $pin_x $pin_y]
set root_net [add_clock_net clock_root_net]
connect $root A $port_net
connect $root Y $root_net

# Split the free registers into strips from west to east
set count [expr {max(1, int(round([llength $registers] / double($strip_sinks))))}]
set ordered [lsort -integer -index 0 [lmap iterm $registers { list [lindex [center [$iterm getInst]] 0] $iterm }]]
set size [expr {([llength $ordered] + $count - 1) / $count}]
set groups {}
for {set strip 0} {$strip < $count} {incr strip} {
  set first [expr {$strip * $size}]
  dict set groups free$strip [lmap pair [lrange $ordered $first [expr {$first + $size - 1}]] { lindex $pair 1 }]
}

# Place each branch cell at the centroid of its registers
# A free strip starts at a buffer and a gated branch at its clock gate, so both have one cell below the trunk.
set trunk_net [add_clock_net clock_trunk]
set branches {}
set branch_points {}
dict for {name group} $groups {
  set net [add_clock_net clock_$name]
  lassign [centroid $group] x y
  set buffer [add_cell clock_${name}_buffer $branch_master $x $y]
  connect $buffer A $trunk_net
  connect $buffer Y $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  dict set branches $name $net
  dict set branch_points $name [list $x $y]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate $gates {
  set name [string map {u_ ""} [lindex [split [$gate getName] .] 0]]
  set net [[$gate findITerm GCLK] getNet]
  lassign [centroid [lsearch -all -inline -not -exact [$net getITerms] [$gate findITerm GCLK]]] x y
  $gate swapMaster [master $gate_master]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - $y % $row_height}]
  connect $gate CLK $trunk_net
  dict set branches $name $net
  dict set branch_points $name [list $x $y]
}
dict for {name net} $ram_nets {
  if {$net == $port_net} {
    dict set ram_nets $name [lmap strip [dict keys $groups] { dict get $branches $strip }]
  } else {
    dict set ram_nets $name [list $net]
  }
}

# Drive the branch cells from a trunk buffer at their mean height above the pin
set trunk_y [expr {round([tcl::mathop::+ {*}[lmap {name point} $branch_points { lindex $point 1 }]] / double([dict size $branch_points]))}]
set trunk [add_cell clock_trunk_buffer $trunk_master $pin_x $trunk_y]
connect $trunk A $root_net
connect $trunk Y $trunk_net
dict for {name point} $branch_points {
  puts [format "flow: branch %-6s at (%.1f, %.1f) um" $name [dpfe_microns [lindex $point 0]] [dpfe_microns [lindex $point 1]]]
}
puts [format "flow: trunk buffer at (%.1f, %.1f) um" [dpfe_microns $pin_x] [dpfe_microns $trunk_y]]

# Build the tree of af_clk
# Its 240 registers sit at the east edge, so the stock tree builder serves.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis \
  -clk_nets af_clk \
  -root_buf $root_master \
  -buf_list $af_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load

# Build two levels below each pix_clk branch: leaf buffers over small bins of registers,
# and region buffers over larger bins of leaf buffers
# Long wires on M5 and M6 are cheaper than extra buffer stages, so each level drives far.
set regions {}
set leaves {}
dict for {name net} $branches {
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set index 0
  set leaf_inputs {}
  foreach group [bins $loads [dpfe_dbu $leaf_bin] $leaf_sinks] {
    lassign [centroid $group] x y
    set leaf [add_cell clock_${name}_leaf_$index $leaf_master $x $y]
    set leaf_net [add_clock_net clock_${name}_leaf_${index}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    connect $leaf Y $leaf_net
    connect $leaf A $net
    lappend leaf_inputs [$leaf findITerm A]
    dict lappend leaves $name $leaf
    incr index
  }
  set index 0
  set region_inputs {}
  foreach group [bins $leaf_inputs [dpfe_dbu $region_bin] $region_leaves] {
    lassign [centroid $group] x y
    set region [add_cell clock_${name}_region_$index $region_master $x $y]
    set region_net [add_clock_net clock_${name}_region_${index}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $region_net
    }
    connect $region Y $region_net
    connect $region A $net
    lappend region_inputs [$region findITerm A]
    dict set regions ${name}_$index $region_net
    incr index
  }

  # Drive the regions through strong buffers halfway out, so the branch cell sees a light load
  # and each long wire is cut in two
  set drivers 0
  lassign [center [$driver getInst]] branch_x branch_y
  foreach group [bins $region_inputs [dpfe_dbu $driver_bin] $driver_regions] {
    lassign [centroid $group] x y
    set driver_cell [add_cell clock_${name}_driver_$drivers $driver_master [expr {($x + $branch_x) / 2}] [expr {($y + $branch_y) / 2}]]
    set driver_net [add_clock_net clock_${name}_driver_${drivers}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $driver_net
    }
    connect $driver_cell Y $driver_net
    connect $driver_cell A $net
    incr drivers
  }
  puts "flow: branch $name has [llength [dict get $leaves $name]] leaf buffers in $index regions behind $drivers drivers"
}

# Balance the regions at the slow corner
# A region that ends early gets delay buffers in front of its region buffer, one a round.
set added 0
for {set round 0} {$round < 12} {incr round} {
  set latest [report_branches $regions 0]
  if {$round == 0} {
    report_branches $branches
    set target [tcl::mathfunc::max {*}[dict values $latest]]
  }
  set changed 0
  dict for {name late} $latest {
    if {$target - $late < $balance_margin} {
      continue
    }

    # Add the buffer at the head of the chain, against the cell it drives
    # A chain net lies above the last buffer level but is only a micron long, and the router
    # joined such nets on M2 to M4 beyond the reach allowed at a pin, so the cells abut.
    set input [[[[dict get $regions $name] getFirstOutput] getInst] findITerm A]
    while {[string match clock_delay_* [[[[$input getNet] getFirstOutput] getInst] getName]]} {
      set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    }
    set source [$input getNet]
    set box [[$input getInst] getBBox]
    lassign [center $input] pin_x y
    set width [[master $delay_master] getWidth]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $width / 2}]
    } else {
      set x [expr {[$box xMax] + $width / 2}]
    }
    set delay [add_cell clock_delay_$added $delay_master $x $y]
    set delayed [add_clock_net clock_delay_${added}_net]
    connect $delay A $source
    connect $delay Y $delayed
    $input disconnect
    $input connect $delayed
    incr added
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts "flow: $added delay buffers added to balance the regions"
report_branches $branches

# Hang each RAM clock pin on its own buffer beside the nearest leaf
# The buffer takes the leaf buffer's input, so the RAM sits at the depth of the registers.
dict for {name nets} $ram_nets {
  set pin [[$block findInst $name] findITerm clk]
  lassign [center $pin] pin_x pin_y
  set nearest ""
  set best 0
  foreach sink [concat {*}[lmap net $nets { tree_sinks $net }]] {
    set leaf [$sink getInst]
    set leaf_net [$sink getNet]
    set driver [[$leaf_net getFirstOutput] getInst]
    lassign [center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set ram_buffer [add_cell clock_ram_[regsub -all {\W} $name _] [[$nearest getMaster] getName] $pin_x $pin_y]
  set ram_net [add_clock_net clock_ram_[regsub -all {\W} $name _]_net]
  [$ram_buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$ram_buffer findITerm Y] connect $ram_net
  $pin connect $ram_net
  puts [format "flow: %s hangs beside leaf %s, %.1f um away" $name [$nearest getName] [dpfe_microns $best]]
}

# Legalize the clock cells with the multi-pin cells padded
rules_padding
detailed_placement
check_placement -verbose
global_connect
dpfe_check_supplies 0

# Time with the tree and the port budgets that follow it
set ::clock_tree_built 1
dpfe_read_sdc
report_branches $branches
estimate_parasitics -placement
report_clock_latency -scenes slow > $::env(DPFE_BUILD)/reports/9_cts.latency.txt
report_clock_latency -scenes fast >> $::env(DPFE_BUILD)/reports/9_cts.latency.txt
dpfe_check_constraints
dpfe_report_corners 9_cts
dpfe_write 9_cts
