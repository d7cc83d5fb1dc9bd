# Scan chain procedures

namespace eval scan {
  variable chain_count 16
  variable band_width_um 5.0
  variable clock_ports {}
}

proc scan::is_flop { inst } {
  return [regexp {^SDFHx[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc scan::input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan::is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { [llength [scan::input_iterms $inst]] == 1
                 && [regexp {^(BUF|HB)} [$master getName]] }]
}

proc scan::driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a net back through buffers to the first driver that is not a buffer
# Returns that driver's pin or input port, NULL for an undriven net, and an empty string
# for a missing net or one more than depth buffers deep.
proc scan::source { net depth } {
  for { set step 0 } { $net != "NULL" && $step < $depth } { incr step } {
    set driver [scan::driver $net]
    if { $driver == "NULL" || [string match "*dbBTerm*" $driver] } {
      return $driver
    }
    set cell [$driver getInst]
    if { ![scan::is_buffer $cell] } {
      return $driver
    }
    set net [[lindex [scan::input_iterms $cell] 0] getNet]
  }
  return ""
}

# Trace a clock pin back through buffers and clock gates to its port
proc scan::clock_port { inst } {
  variable clock_ports
  set net [[$inst findITerm CLK] getNet]
  if { $net != "NULL" && [dict exists $clock_ports [$net getName]] } {
    return [dict get $clock_ports [$net getName]]
  }
  set first $net
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set driver [scan::driver $net]
    if { $driver == "NULL" } {
      break
    }
    if { [string match "*dbBTerm*" $driver] } {
      dict set clock_ports [$first getName] [$driver getName]
      return [$driver getName]
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [scan::is_buffer $cell] } {
      set net [[lindex [scan::input_iterms $cell] 0] getNet]
    } else {
      error "scan: the clock of [$inst getName] passes $master_name [$cell getName], which is neither a buffer nor a clock gate"
    }
  }
  error "scan: the clock of [$inst getName] reaches no port"
}

# Storage cells within a few logic levels behind a data net
proc scan::source_flops { net depth } {
  set found {}
  set nets [list $net]
  for { set level 0 } { $level <= $depth && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      set driver [scan::driver $net]
      if { $driver == "NULL" || [string match "*dbBTerm*" $driver] } {
        continue
      }
      set cell [$driver getInst]
      if { [$cell findITerm CLK] != "NULL" && ![string match ICG* [[$cell getMaster] getName]] } {
        lappend found $cell
        continue
      }
      foreach input [scan::input_iterms $cell] {
        if { [$input getNet] != "NULL" } {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc scan::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan::port_center { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan: port $name is missing"
  }
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] != "NONE" } {
      set box [$bpin getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

# Number and x of the scan_in ports of one domain's chains, from west to east
proc scan::ports_by_x { index share } {
  set ports {}
  for { set offset 0 } { $offset < $share } { incr offset } {
    set number [expr { $index + $offset }]
    set place [scan::port_center "scan_in\[$number\]"]
    lappend ports [list $number [expr { [llength $place] ? [lindex $place 0] : $number }]]
  }
  return [lsort -integer -index 1 $ports]
}

proc scan::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Name the clock gate in front of a flop, or free for the ungated tree
proc scan::clock_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set driver [scan::driver $net]
    if { $driver == "NULL" || [string match "*dbBTerm*" $driver] } {
      break
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return [$cell getName]
    }
    set net [[lindex [scan::input_iterms $cell] 0] getNet]
  }
  return free
}

# Order flops as a serpentine of vertical bands, from west to east
proc scan::serpentine { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [scan::center $inst] x y
    set column [expr { $x / $band }]
    set key [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order one strip branch by branch, west to east within each
# Hold repair put about 2.5 buffers on each scan link between two branches of the clock
# tree and 0.07 on a link inside one, so a chain changes branch only between whole groups.
# The vertical bands cross each boundary between the tree's free strips once.
proc scan::order_strip { flops band } {
  set groups {}
  foreach inst $flops {
    dict lappend groups [scan::clock_branch $inst] $inst
  }
  set keyed {}
  dict for {branch members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [scan::center $inst] 0]
    }
    lappend keyed [list [expr { $sum / [llength $members] }] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[scan::serpentine [lindex $item 1] $band]
  }
  return $ordered
}

# Net that the first flop of a chain reads, past any input buffer
proc scan::input_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    [[ord::get_db_block] findBTerm $port] connect $net
  }
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set buffer "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [scan::is_buffer [$iterm getInst]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "NULL" } {
      return $net
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set net [$iterm getNet]
      }
    }
  }
  error "scan: $port passes too many buffers"
}

# Replace the constant behind an output port by the last flop's output
proc scan::connect_output { port flop } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  if { $net == "NULL" } {
    error "scan: port $port has no net"
  }
  set flop_net [[$flop findITerm QN] getNet]

  # Walk back through the output buffers to the tie cell
  set load "NULL"
  set tie_net $net
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [scan::driver $tie_net]
    if { $driver == "NULL" || [string match "*dbBTerm*" $driver] } {
      error "scan: $port is not driven by a tie cell"
    }
    set cell [$driver getInst]
    if { [string match TIE* [[$cell getMaster] getName]] } {
      break
    }
    if { ![scan::is_buffer $cell] } {
      error "scan: $port is driven by [[$cell getMaster] getName] [$cell getName], expected a tie cell"
    }
    set load [lindex [scan::input_iterms $cell] 0]
    set tie_net [$load getNet]
  }
  if { ![string match TIE* [[$cell getMaster] getName]] } {
    error "scan: $port passes too many buffers"
  }
  set tie $cell

  if { $load != "NULL" } {
    $load disconnect
    $load connect $flop_net
  } else {

    # The port sits on the tie net itself, so the flop output moves there.
    if { [llength [$tie_net getBTerms]] != 1 || [llength [$tie_net getITerms]] != 1 } {
      error "scan: the tie net of $port has other loads"
    }
    if { [llength [$flop_net getBTerms]] != 0 } {
      error "scan: [$flop getName] already drives a port"
    }
    $driver disconnect
    foreach iterm [$flop_net getITerms] {
      $iterm disconnect
      $iterm connect $tie_net
    }
    odb::dbNet_destroy $flop_net
  }

  # Remove the tie cell once nothing reads it
  set tie_output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm getIoType }] OUTPUT]]
  set remaining [$tie_output getNet]
  if { $remaining == "NULL" } {
    odb::dbInst_destroy $tie
  } elseif { [llength [$remaining getITerms]] == 1 && [llength [$remaining getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $remaining
  }
}

proc scan::output_net { flop } {
  set iterm [$flop findITerm QN]
  if { [$iterm getNet] == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc scan::chain_file {} {
  if { [info exists ::env(SCAN_CHAINS_FILE)] } {
    return $::env(SCAN_CHAINS_FILE)
  }
  if { [info exists ::env(RESULTS_DIR)] } {
    return $::env(RESULTS_DIR)/scan_chains.txt
  }
  error "scan: set SCAN_CHAINS_FILE for the chain record"
}

# Group the scan flops by the clock port behind each
proc scan::domains {} {
  variable chain_count
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [scan::is_flop $inst] } {
      dict lappend domains [scan::clock_port $inst] $inst
    }
  }
  set total [tcl::mathop::+ 0 {*}[lmap {port flops} $domains { llength $flops }]]
  if { $total == 0 } {
    error "scan: no scan flop to stitch, so run replace.tcl first"
  }
  if { [dict size $domains] > $chain_count } {
    error "scan: [dict size $domains] clock domains for $chain_count chains"
  }
  return $domains
}

# Mark synchronizer first stages, which must not end a chain
# A synchronous reset puts a gate in front of the first stage, so a few
# logic levels are searched. A flop marked in excess is only kept from a chain end.
proc scan::first_stages { domains } {
  set stages {}
  dict for {port flops} $domains {
    foreach inst $flops {
      foreach source [scan::source_flops [[$inst findITerm D] getNet] 3] {
        if { [scan::clock_port $source] != $port } {
          dict set stages [$inst getName] 1
        }
      }
    }
  }
  return $stages
}

# Share the chains between domains by flop count, largest first
proc scan::shares { domains } {
  variable chain_count
  set total [tcl::mathop::+ 0 {*}[lmap {port flops} $domains { llength $flops }]]
  set order [lsort -decreasing -integer -index 1 [lmap {port flops} $domains { list $port [llength $flops] }]]
  set shares {}
  set assigned 0
  foreach item $order {
    lassign $item port count
    set share [expr { max(1, int(round(double($chain_count) * $count / $total))) }]
    dict set shares $port $share
    incr assigned $share
  }
  while { $assigned != $chain_count } {
    set largest [lindex $order 0 0]
    if { $assigned > $chain_count } {
      set largest ""
      foreach item $order {
        set port [lindex $item 0]
        if { [dict get $shares $port] > 1 } {
          set largest $port
          break
        }
      }
      dict incr shares $largest -1
      incr assigned -1
    } else {
      dict incr shares $largest
      incr assigned
    }
  }
  return $shares
}

# Move the nearest ordinary flop to the end in place of a first stage
proc scan::clear_end { chain stages number } {
  if { ![dict exists $stages [[lindex $chain end] getName]] } {
    return $chain
  }
  set found -1
  for { set position [expr { [llength $chain] - 2 }] } { $position >= 0 } { incr position -1 } {
    if { ![dict exists $stages [[lindex $chain $position] getName]] } {
      set found $position
      break
    }
  }
  if { $found < 0 } {
    error "scan: chain $number holds only synchronizer first stages"
  }
  set moved [lindex $chain $found]
  return [concat [lreplace $chain $found $found] [list $moved]]
}

# Write the chain record, one line a chain and one a flop
# Each flop gives only QN, so a bit is inverted once per flop.
proc scan::write_record { path chains } {
  variable chain_count
  set record [open $path.tmp w]
  for { set number 0 } { $number < $chain_count } { incr number } {
    lassign [dict get $chains $number] port chain
    set length [llength $chain]
    puts $record "chain $number scan_in\[$number\] scan_out\[$number\] $port $length [expr { $length % 2 }]"
    set position 0
    foreach inst $chain {
      puts $record "flop $number $position [$inst getName]"
      incr position
    }
  }
  close $record
  file rename -force $path.tmp $path
}

proc scan::stitch {} {
  variable chain_count
  variable band_width_um
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set domains [scan::domains]
  set total [tcl::mathop::+ 0 {*}[lmap {port flops} $domains { llength $flops }]]
  set stages [scan::first_stages $domains]
  set shares [scan::shares $domains]

  # Cut each domain into strips by x and order each strip
  set band [expr { int($band_width_um * $dbu) }]
  set index 0
  set chains {}
  dict for {port share} $shares {
    set flops [dict get $domains $port]
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan::center $inst] 0] $inst }]]
    set size [llength $by_x]
    set strips {}
    set start 0
    for { set strip 0 } { $strip < $share } { incr strip } {
      set length [expr { $size / $share + ($strip < $size % $share ? 1 : 0) }]
      lappend strips [scan::order_strip [lmap pair [lrange $by_x $start [expr { $start + $length - 1 }]] { lindex $pair 1 }] $band]
      incr start $length
    }

    # Give the strips the ports of this domain from west to east
    set ports [scan::ports_by_x $index $share]
    for { set strip 0 } { $strip < $share } { incr strip } {
      set number [lindex $ports $strip 0]
      set chain [lindex $strips $strip]

      # Start each chain at the end nearer its input port
      set place [scan::port_center "scan_in\[$number\]"]
      if { [llength $place] && [scan::distance $place [scan::center [lindex $chain end]]]
           < [scan::distance $place [scan::center [lindex $chain 0]]] } {
        set chain [lreverse $chain]
      }
      dict set chains $number [list $port [scan::clear_end $chain $stages $number]]
    }
    incr index $share
  }

  # Connect each chain from its input port to its output port
  set lengths {}
  set crossings 0
  for { set number 0 } { $number < $chain_count } { incr number } {
    lassign [dict get $chains $number] port chain
    set previous [scan::input_net "scan_in\[$number\]"]
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [scan::output_net $inst]
    }
    scan::connect_output "scan_out\[$number\]" [lindex $chain end]

    set length [llength $chain]
    set branch ""
    foreach inst $chain {
      set next [scan::clock_branch $inst]
      if { $branch ne "" && $next ne $branch } {
        incr crossings
      }
      set branch $next
    }
    lappend lengths $length
    puts "scan: chain $number on $port, $length flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
  scan::write_record [scan::chain_file] $chains
  puts "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [dict size $stages] synchronizer first stages kept from chain ends"
  puts "scan: $crossings links between flops behind different clock gates"
  puts "scan: chains written to [scan::chain_file]"
}
