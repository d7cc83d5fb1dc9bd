# DPFE scan chains by clock leaf

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_SCAN_DIR)/chains.tcl
read_db $::env(DPFE_BUILD)/9_cts.odb
set block [ord::get_db_block]

# Clock nets and scan flops directly below a clock net
proc tree_loads {net} {
  set nets {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "CLK" && [scan::is_flop $inst]} {
      lappend flops $inst
    } elseif {($pin eq "A" && [scan::is_buffer $inst]) || ($pin eq "CLK" && [string match ICG* $master])} {
      set output [$inst getFirstOutput]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [list $nets $flops]
}

# Count some flops and sum their centers
proc center_sums {flops} {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [scan::center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [llength $flops] $sum_x $sum_y]
}

# Count the scan flops below each clock net and sum their centers
proc measure {net parent} {
  global below parent_of
  lassign [tree_loads $net] nets flops
  lassign [center_sums $flops] count sum_x sum_y
  foreach child $nets {
    lassign [measure $child [$net getName]] child_count child_x child_y
    incr count $child_count
    incr sum_x $child_x
    incr sum_y $child_y
  }
  set below([$net getName]) [list $count $sum_x $sum_y $nets $flops]
  set parent_of([$net getName]) $parent
  return [list $count $sum_x $sum_y]
}

proc nearest {items point} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    set distance [scan::distance $point [lrange $item 0 1]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Walk the tree depth first, always on to the nearest unvisited sibling
# The flops on one net go together, in a nearest-neighbour path of their own.
proc walk {net} {
  global below position
  lassign $below([$net getName]) - - - nets flops
  set items {}
  foreach child $nets {
    lassign $below([$child getName]) count sum_x sum_y
    if {$count} {
      lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] net $child]
    }
  }
  if {[llength $flops]} {
    lassign [center_sums $flops] count sum_x sum_y
    lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] flops $flops]
  }
  set ordered {}
  while {[llength $items]} {
    set index [nearest $items $position]
    lassign [lindex $items $index] - - kind value
    set items [lreplace $items $index $index]
    if {$kind eq "net"} {
      lappend ordered {*}[walk $value]
      continue
    }
    set remaining [lmap inst $value { concat [scan::center $inst] [list $inst] }]
    while {[llength $remaining]} {
      set index [nearest $remaining $position]
      set position [lrange [lindex $remaining $index] 0 1]
      lappend ordered [lindex $remaining $index 2]
      set remaining [lreplace $remaining $index $index]
    }
  }
  return $ordered
}

# Follow a scan input back through buffers to the flop or port that drives it
proc scan_source {inst} {
  set driver [scan::source [[$inst findITerm SI] getNet] 16]
  if {$driver in {"" NULL} || [string match "*dbBTerm*" $driver]} {
    return ""
  }
  return [$driver getInst]
}

# Name how far up the tree two flops share their clock path
proc link_kind {first second} {
  global parent_of
  set first_net [[$first findITerm CLK] getNet]
  set second_net [[$second findITerm CLK] getNet]
  if {$first_net eq $second_net} {
    return "within one leaf"
  }
  if {$parent_of([$first_net getName]) eq $parent_of([$second_net getName])} {
    return "between leaves of one region"
  }
  set branches {}
  foreach net [list $first_net $second_net] {
    set leaf [[[$net getFirstOutput] getInst] getName]
    lappend branches [expr {[regexp {^clock_([a-z]+\d*)_leaf_} $leaf -> branch] ? $branch : [scan::clock_port [lindex [tree_loads $net] 1 0]]}]
  }
  if {[lindex $branches 0] eq [lindex $branches 1]} {
    return "between regions of one branch"
  }
  return "between branches"
}

# Report the links by clock path and the scan wire
# The wire is the half-perimeter of the nets on the scan inputs, functional loads included,
# and the link length is the Manhattan distance from each driving cell to its scan input.
proc report_links {label flops} {
  set kinds {}
  set nets {}
  set link_length 0
  foreach inst $flops {
    set source [scan_source $inst]
    if {$source ne ""} {
      dict incr kinds [link_kind $source $inst]
    }
    set net [[$inst findITerm SI] getNet]
    dict set nets [$net getName] $net
    set driver [scan::driver $net]
    incr link_length [scan::distance [driver_point $net] [scan::center $inst]]
  }
  set wire 0
  foreach net [dict values $nets] {
    set points [lmap iterm [$net getITerms] { scan::center [$iterm getInst] }]
    foreach bterm [$net getBTerms] {
      lappend points [scan::port_center [$bterm getName]]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    incr wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  foreach kind {"within one leaf" "between leaves of one region" "between regions of one branch" "between branches"} {
    puts [format "scan: %s, %6d links %s" $label [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind]
  }
  puts [format "scan: %s, scan input nets %.0f um half-perimeter, links %.0f um" $label [dpfe_microns $wire] [dpfe_microns $link_length]]
}

proc driver_point {net} {
  set driver [scan::driver $net]
  if {[string match "*dbBTerm*" $driver]} {
    return [scan::port_center [$driver getName]]
  }
  return [scan::center [$driver getInst]]
}

# Remove a buffer that drives nothing, and any buffer before it left the same way
proc prune {name} {
  set removed 0
  set net [[ord::get_db_block] findNet $name]
  while {$net != "NULL" && [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} {
      break
    }
    set driver [scan::driver $net]
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set cell [$driver getInst]
    if {![scan::is_buffer $cell]} {
      break
    }
    set input [[lindex [scan::input_iterms $cell] 0] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Name the first cell or port behind each functional input pin, through buffers
# SI and CLK pins are left out: the stitch changes the first, the tree owns the second.
proc functional_sources {} {
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan::is_buffer $inst]} {
      continue
    }
    foreach iterm [scan::input_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SI CLK}} {
        continue
      }
      set driver [scan::source [$iterm getNet] 32]
      if {$driver eq ""} {
        set source "none"
      } elseif {$driver == "NULL"} {
        set source "undriven"
      } elseif {[string match "*dbBTerm*" $driver]} {
        set source "port [$driver getName]"
      } else {
        set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
      dict set sources "[$inst getName]/$pin" $source
    }
  }
  return $sources
}

# Group the flops by clock and mark the synchronizer first stages
set domains [scan::domains]
set stages [scan::first_stages $domains]
set shares [scan::shares $domains]
set all_flops [concat {*}[dict values $domains]]
puts "scan: [llength $all_flops] scan flops on [join [dict keys $domains] { and }], [dict size $stages] synchronizer first stages"

# Count the loads of a net: its input pins and its output ports
proc load_count {net} {
  set count [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Find the buffer chains at the scan ports
# Each scan_out port is driven through buffers from the last flop of its chain. The head of
# that chain moves to the new last flop, and the first flop takes the net past the input buffers.
# Only buffers that drive the port's path alone belong to the chain: a buffer whose output
# also feeds functional logic (a slew buffer on the last flop's output, say) stays on that
# flop, and the chain's head is the pin after it, so that moving the head moves no
# functional load.
set input_nets {}
set output_heads {}
set port_wire 0
for {set number 0} {$number < $scan::chain_count} {incr number} {
  dict set input_nets $number [scan::input_net "scan_in\[$number\]"]
  set net [[$block findBTerm "scan_out\[$number\]"] getNet]
  set head "NULL"
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan::driver $net]
    if {$driver == "NULL" || [string match "*dbBTerm*" $driver]} {
      error "scan: scan_out\[$number\] is driven by no flop"
    }
    set cell [$driver getInst]
    if {![scan::is_buffer $cell]} {
      break
    }
    if {[load_count $net] > 1} {
      if {$head == "NULL"} {
        error "scan: scan_out\[$number\] shares its net with [expr {[load_count $net] - 1}] other loads"
      }
      puts "scan: scan_out\[$number\] leaves [$cell getName] on its flop, since it drives [load_count $net] loads"
      break
    }
    set head [lindex [scan::input_iterms $cell] 0]
    set net [$head getNet]
  }
  if {$head == "NULL"} {
    error "scan: scan_out\[$number\] has no buffer chain from a flop"
  }
  dict set output_heads $number $head
  set input_net [dict get $input_nets $number]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr port_wire [scan::distance [driver_point $input_net] [scan::center [$iterm getInst]]]
    }
  }
  incr port_wire [scan::distance [scan::center $cell] [scan::center [$head getInst]]]
}
puts [format "scan: before, port links %.0f um from the input buffers and to the output buffers" [dpfe_microns $port_wire]]

# Measure the clock tree below each clock port
foreach port [dict keys $domains] {
  measure [[$block findBTerm $port] getNet] ""
}
report_links before $all_flops

# Cut each domain's walk into chains of equal length
set index 0
set chains {}
dict for {port share} $shares {
  set flops [dict get $domains $port]
  set ports [scan::ports_by_x $index $share]
  set position [scan::port_center "scan_in\[[lindex $ports 0 0]\]"]
  set order [walk [[$block findBTerm $port] getNet]]
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    error "scan: the tree of $port reaches [llength [lsort -unique $order]] of its [llength $flops] scan flops"
  }
  set size [llength $order]
  set start 0
  set means {}
  for {set piece 0} {$piece < $share} {incr piece} {
    set length [expr {$size / $share + ($piece < $size % $share ? 1 : 0)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    lappend means [list $piece [expr {[tcl::mathop::+ {*}[lmap inst $chain { lindex [scan::center $inst] 0 }]] / $length}]]
    incr start $length
  }

  # Give the chains the ports of this domain from west to east
  # The cut is made again so that the longer chains take the western ports, as at placement,
  # which keeps each port's chain length from one build to the next.
  set rank {}
  foreach item [lsort -integer -index 1 $means] {
    dict set rank [lindex $item 0] [dict size $rank]
  }
  set pieces {}
  set start 0
  for {set piece 0} {$piece < $share} {incr piece} {
    set length [expr {$size / $share + ([dict get $rank $piece] < $size % $share ? 1 : 0)}]
    lappend pieces [list [dict get $rank $piece] [lrange $order $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  set pieces [lsort -integer -index 0 $pieces]
  for {set piece 0} {$piece < $share} {incr piece} {
    set number [lindex $ports $piece 0]
    set chain [lindex $pieces $piece 1]

    # Run each chain the way that keeps the port wires shorter
    set input_point [driver_point [dict get $input_nets $number]]
    set output_point [scan::center [[dict get $output_heads $number] getInst]]
    set first [scan::center [lindex $chain 0]]
    set last [scan::center [lindex $chain end]]
    if {[scan::distance $input_point $last] + [scan::distance $first $output_point]
        < [scan::distance $input_point $first] + [scan::distance $last $output_point]} {
      set chain [lreverse $chain]
    }
    dict set chains $number [list $port [scan::clear_end $chain $stages $number]]
  }
  incr index $share
}

# Take every scan input and the output chains off their nets
set sources_before [functional_sources]
set old_nets {}
foreach inst $all_flops {
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] != "NULL"} {
    dict set old_nets [[$scan_input getNet] getName] 1
  }
  $scan_input disconnect
}
dict for {number head} $output_heads {
  dict set old_nets [[$head getNet] getName] 1
  $head disconnect
}

# Connect each chain from its input net to its output chain
set lengths {}
set port_wire 0
for {set number 0} {$number < $scan::chain_count} {incr number} {
  lassign [dict get $chains $number] port chain
  set previous [dict get $input_nets $number]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [scan::output_net $inst]
  }
  [dict get $output_heads $number] connect $previous
  incr port_wire [scan::distance [driver_point [dict get $input_nets $number]] [scan::center [lindex $chain 0]]]
  incr port_wire [scan::distance [scan::center [lindex $chain end]] [scan::center [[dict get $output_heads $number] getInst]]]
  lappend lengths [llength $chain]
  puts "scan: chain $number on $port, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Remove the buffers that now drive nothing
set removed 0
foreach name [dict keys $old_nets] {
  incr removed [prune $name]
}
puts "scan: $removed buffers left without a load removed"
puts [format "scan: after, port links %.0f um from the input buffers and to the output buffers" [dpfe_microns $port_wire]]

report_links after $all_flops

# Stop if the stitch moved any functional load
set moved 0
dict for {pin source} [functional_sources] {
  if {![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source} {
    puts "scan: $pin now from $source, before from [expr {[dict exists $sources_before $pin] ? [dict get $sources_before $pin] : {nothing}}]"
    incr moved
  }
}
if {$moved || [dict size $sources_before] == 0} {
  error "scan: the stitch changed the source of $moved functional pins"
}
puts "scan: [dict size $sources_before] functional input pins keep their sources"
set record $::env(DPFE_BUILD)/scan_chains_tree.txt
scan::write_record $record $chains
puts "scan: [llength $all_flops] flops in $scan::chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan: chains written to $record"
dpfe_write 9_restitch
