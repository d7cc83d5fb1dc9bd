# Hold buffers by start and end point

# Take the kit's paths from the synthesis run and the database from the caller
foreach name {DPFE_VARS DPFE_HOLD_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "hold_buffers: cannot run: $name names no file"
    exit 2
  }
}
source $::env(DPFE_VARS)
set sdc_file [expr {[info exists ::env(DPFE_HOLD_SDC)] ? $::env(DPFE_HOLD_SDC) : "constraints/dpfe_func.sdc"}]
set stage_dbs [expr {[info exists ::env(DPFE_HOLD_STAGES)] ? $::env(DPFE_HOLD_STAGES) : ""}]
set table_file [expr {[info exists ::env(DPFE_HOLD_CSV)] ? $::env(DPFE_HOLD_CSV) : ""}]

# Name the stage that added each buffer
# A stage database holds the buffers of every earlier stage, so a buffer belongs to the
# first database that contains its name.
set first_stage {}
foreach path $stage_dbs {
  set stage [file rootname [file tail $path]]
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $path
  set count 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold\d+$} $name] && ![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
      incr count
    }
  }
  odb::dbDatabase_destroy $stage_db
  puts "hold_buffers: $stage adds $count hold buffers"
}

# Read the fast corner, the database and its parasitics
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(DPFE_HOLD_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(DPFE_HOLD_SPEF)]} {
  read_spef $::env(DPFE_HOLD_SPEF)
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd min
puts "hold_buffers: timed [file tail $::env(DPFE_HOLD_DB)] at the fast corner with [file tail $sdc_file]"
set block [ord::get_db_block]

proc pin_of {term} {
  if {[string match "*dbBTerm*" $term]} {
    return [sta::find_pin [$term getName]]
  }
  return [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc term_of {pin} {
  if {[$pin is_top_level_port]} {
    return [[ord::get_db_block] findBTerm [get_full_name $pin]]
  }
  return [sta::sta_to_db_pin $pin]
}

proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Follow a clock pin up the tree to its branch and its clock gate
# The branch is named after the lowest clock cell that carries a branch name.
proc clock_branch {iterm} {
  global branch_cache
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {none tree}
  }
  set key [$net getName]
  if {[info exists branch_cache($key)]} {
    return $branch_cache($key)
  }
  set branch ""
  set gate tree
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $name
      if {$branch eq ""} {
        set branch [string map {u_ ""} [lindex [split $name .] 0]]
      }
    } elseif {$branch eq "" && [regexp {^clock_([a-z]+\d*)_(leaf|region|driver|buffer)} $name -> found]} {
      set branch $found
    } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
        break
      }
    }
  }
  if {$branch eq ""} {
    set branch [expr {[string match *af_clk* $key] || [string match *clkbuf* $key] ? "af" : "other"}]
  }
  set branch_cache($key) [list $branch $gate]
  return $branch_cache($key)
}

# Class a start point, with its clock pin where it has one
proc start_class {term} {
  if {[string match "*dbBTerm*" $term]} {
    return [list "input port" "" [$term getName]]
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list "RAM output" [$inst findITerm clk] [$inst getName]]
  }
  if {[is_register $inst]} {
    return [list "flop output" [$inst findITerm CLK] [$inst getName]]
  }
  return [list "logic" "" [$inst getName]]
}

# Class an end point, with its clock pin where it has one
proc end_class {term} {
  if {[string match "*dbBTerm*" $term]} {
    return [list "output port" ""]
  }
  set inst [$term getInst]
  set pin [[$term getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [list "RAM input" [$inst findITerm clk]]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list "clock gate enable" [$inst findITerm CLK]]
  }
  if {[is_register $inst]} {
    switch -- $pin {
      SI { return [list "scan input" [$inst findITerm CLK]] }
      D { return [list "flop D" [$inst findITerm CLK]] }
      default { return [list "flop $pin" [$inst findITerm CLK]] }
    }
  }
  return [list "logic" ""]
}

proc early_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

proc clock_arrival {iterm min_max} {
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  set value [get_property [pin_of $iterm] arrival_${min_max}_rise]
  return [expr {$value eq "" || abs($value) > 1e6 ? "" : $value}]
}

# Gather the chains
# A chain starts at a hold buffer whose input is not driven by another hold buffer,
# and takes in every hold buffer that it drives directly or through other hold buffers.
set buffers [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^hold\d+$}]
puts "hold_buffers: [llength $buffers] hold buffers in [file tail $::env(DPFE_HOLD_DB)]"
set heads {}
foreach name $buffers {
  set inst [$block findInst $name]
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver eq "" || [string match "*dbBTerm*" $driver] || ![is_hold_buffer [$driver getInst]]} {
    lappend heads $inst
  }
}
puts "hold_buffers: [llength $heads] chains"

# Walk each chain forward to its loads and back to its driver
set rows {}
set index 0
foreach head $heads {
  set members {}
  set leaves {}
  set outputs {}
  set work [list $head]
  while {[llength $work]} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    lappend members [$inst getName]
    set net [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend work [$iterm getInst]
      } else {
        lappend leaves $iterm
        lappend outputs [$inst findITerm Y]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend leaves $bterm
      lappend outputs [$inst findITerm Y]
    }
  }

  # Reach the end points through any logic below the chain
  set ends {}
  foreach leaf $leaves {
    if {[string match "*dbBTerm*" $leaf] || [lindex [end_class $leaf] 0] ne "logic"} {
      lappend ends $leaf
      continue
    }
    foreach pin [get_fanout -from [pin_of $leaf] -flat -endpoints_only] {
      lappend ends [term_of $pin]
    }
  }

  # Take the worst end point by hold slack
  set worst_end ""
  set worst_slack 1e30
  foreach end $ends {
    set slack [get_property [pin_of $end] slack_min]
    if {[string is double -strict $slack] && $slack < $worst_slack} {
      set worst_slack $slack
      set worst_end $end
    } elseif {$worst_end eq ""} {
      set worst_end $end
    }
  }

  # Reach the start points through any logic above the chain
  set start [driver_of [[$head findITerm A] getNet]]
  lassign [start_class $start] start_type launch_clock start_name
  set starts 1
  if {$start_type eq "logic"} {
    set found [get_fanin -to [pin_of $start] -flat -startpoints_only]
    set starts [llength $found]
    set types {}
    foreach pin $found {
      set term [term_of $pin]
      if {[string match "*dbBTerm*" $term]} {
        dict set types "input port" 1
      } elseif {[[[$term getInst] getMaster] isBlock]} {
        dict set types "RAM output" 1
        set start_name [[$term getInst] getName]
      } elseif {[is_register [$term getInst]]} {
        dict set types "flop output" 1
        set launch_clock [[$term getInst] findITerm CLK]
        set start_name [[$term getInst] getName]
      } else {
        dict set types "other" 1
      }
    }
    set start_type "logic from [join [lsort [dict keys $types]] {, }]"
  }

  # Class the pair and measure the chain
  if {$worst_end eq ""} {
    set end_type "none"
    set capture_clock ""
  } else {
    lassign [end_class $worst_end] end_type capture_clock
  }
  if {$end_type eq "scan input" && $start_type eq "flop output"} {
    set start_type "scan output"
  }
  lassign [expr {$launch_clock ne "" ? [clock_branch $launch_clock] : {- -}}] launch_branch launch_gate
  lassign [expr {$capture_clock ne "" ? [clock_branch $capture_clock] : {- -}}] capture_branch capture_gate
  set launch [clock_arrival $launch_clock min]
  set capture [clock_arrival $capture_clock max]
  set capture_early [clock_arrival $capture_clock min]
  set input_arrival [early_arrival [pin_of [$head findITerm A]]]
  set output_arrivals [lmap output $outputs { early_arrival [pin_of $output] }]
  set chain_delay ""
  if {$input_arrival ne "" && [llength $output_arrivals] && "" ni $output_arrivals} {
    set chain_delay [expr {[tcl::mathfunc::max {*}$output_arrivals] - $input_arrival}]
  }
  set stages [lsort -unique [lmap name $members { expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "unknown"} }]]
  set end_name [expr {$worst_end eq "" ? "" : ([string match "*dbBTerm*" $worst_end] ? [$worst_end getName] : "[[$worst_end getInst] getName]/[[$worst_end getMTerm] getName]")}]
  lappend rows [dict create head [$head getName] members $members start $start_type end $end_type \
    launch_gate [expr {$launch_gate eq "tree" ? "tree" : ($launch_gate eq "-" ? "-" : "gated")}] \
    capture_gate [expr {$capture_gate eq "tree" ? "tree" : ($capture_gate eq "-" ? "-" : "gated")}] \
    launch_branch $launch_branch capture_branch $capture_branch launch $launch capture $capture capture_early $capture_early \
    delay $chain_delay slack [expr {$worst_slack < 1e29 ? $worst_slack : ""}] stages $stages \
    start_name $start_name end_name $end_name ends [llength $ends] starts $starts]
  incr index
  if {$index % 500 == 0} {
    puts "hold_buffers: walked $index of [llength $heads] chains"
  }
}

# Name the kind of link and the units at its ends
# A unit is the top-level instance that holds the start or end point, or the port.
proc unit_of {name} {
  return [expr {[string match u_* $name] ? [lindex [split $name ./] 0] : "port"}]
}
foreach index [lsearch -all $rows *] {
  set row [lindex $rows $index]
  set start_unit [unit_of [dict get $row start_name]]
  set end_unit [unit_of [dict get $row end_name]]
  dict set row link [expr {[dict get $row end] eq "scan input" ? "scan link" : "functional path"}]
  dict set row units [expr {$start_unit eq $end_unit ? "within one unit" : "between units"}]
  dict set row start_unit $start_unit
  dict set row end_unit $end_unit
  lset rows $index $row
}

# Count buffers by class
proc count_by {rows fields} {
  set counts {}
  foreach row $rows {
    set key [lmap field $fields { dict get $row $field }]
    dict incr counts $key [llength [dict get $row members]]
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

proc print_counts {title fields rows} {
  puts "\nhold_buffers: $title"
  puts [format "%8s  %s" buffers [join $fields " | "]]
  set total 0
  foreach {key count} [count_by $rows $fields] {
    puts [format "%8d  %s" $count [join $key " | "]]
    incr total $count
  }
  puts [format "%8d  total" $total]
}

print_counts "buffers by kind of link" {link units} $rows
print_counts "buffers by start and end" {start end} $rows
print_counts "buffers by units" {link start_unit end_unit} $rows
print_counts "buffers by start, end and clock gating" {start end launch_gate capture_gate} $rows

# Count buffers by the stage that added each one
set stage_counts {}
foreach row $rows {
  foreach name [dict get $row members] {
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "unknown"}]
    dict incr stage_counts [list $stage [dict get $row start] [dict get $row end]]
  }
}
puts "\nhold_buffers: buffers by stage, start and end"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $stage_counts] {
  puts [format "%8d  %s" $count [join $key " | "]]
}
print_counts "buffers by launch and capture branch" {launch_branch capture_branch end} $rows

# Write one line per chain for a closer look
if {$table_file ne ""} {
  set out [open $table_file w]
  set fields {head buffers stages start end launch_branch launch_gate capture_branch capture_gate launch capture_early capture delay slack starts ends start_name end_name}
  puts $out [join $fields ,]
  foreach row $rows {
    dict set row buffers [llength [dict get $row members]]
    dict set row stages [join [dict get $row stages] +]
    puts $out [join [lmap field $fields { dict get $row $field }] ,]
  }
  close $out
  puts "hold_buffers: wrote [llength $rows] chains to $table_file"
}

# Write one line per buffer, for a join with power figures
if {[info exists ::env(DPFE_HOLD_MEMBERS)]} {
  set out [open $::env(DPFE_HOLD_MEMBERS) w]
  puts $out "buffer,master,stage,link,units,start,end"
  foreach row $rows {
    foreach name [dict get $row members] {
      set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "unknown"}]
      puts $out [join [list $name [[[$block findInst $name] getMaster] getName] $stage [dict get $row link] \
        [dict get $row units] [dict get $row start] [dict get $row end]] ,]
    }
  }
  close $out
  puts "hold_buffers: wrote [llength $buffers] buffers to $::env(DPFE_HOLD_MEMBERS)"
}

# Count scan links within and between clock branches and leaf buffers
# A link carries the hold buffers that lie between its scan input and the driving flop.
if {[info exists ::env(DPFE_HOLD_CHAINS)]} {
  set chains [open $::env(DPFE_HOLD_CHAINS)]
  set links {}
  set previous ""
  set previous_leaf ""
  set previous_chain ""
  while {[gets $chains line] >= 0} {
    if {![regexp {^flop (\d+) (\d+) (\S+)$} $line -> chain position name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "hold_buffers: cannot run: scan flop $name is not in the database"
      exit 2
    }
    set branch [lindex [clock_branch [$inst findITerm CLK]] 0]
    set leaf [[$inst findITerm CLK] getNet]
    set leaf [expr {$leaf eq "NULL" ? "" : [$leaf getName]}]
    if {$chain eq $previous_chain} {
      set kind [expr {$branch eq $previous ? "within one branch" : "between branches"}]
      set leaf_kind [expr {$leaf eq $previous_leaf ? "within one leaf" : "between leaves"}]
      set count 0
      set net [[$inst findITerm SI] getNet]
      while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver] || ![is_hold_buffer [$driver getInst]]} {
          break
        }
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
      }
      foreach class [list $kind $leaf_kind] {
        dict incr links "$class links"
        if {$count} {
          dict incr links "$class links with hold buffers"
          dict incr links "$class hold buffers" $count
        }
      }
      dict incr links "link $previous to $branch"
    }
    set previous $branch
    set previous_leaf $leaf
    set previous_chain $chain
  }
  close $chains
  puts "\nhold_buffers: scan links by clock branch"
  foreach {key count} $links {
    if {![string match link* $key]} {
      puts [format "%8d  %s" $count $key]
    }
  }
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $links] {
    if {[string match link* $key]} {
      puts [format "%8d  %s" $count $key]
    }
  }
}
