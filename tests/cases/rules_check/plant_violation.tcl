# Planted rule violations

foreach name {RULES_ODB RULES_PLANTED} {
  if { ![info exists ::env($name)] } {
    puts "plant: set $name"
    exit 2
  }
}
set check_script [file normalize [file join [file dirname [info script]] .. .. .. scripts check_rules.tcl]]
set clean_odb [file normalize $::env(RULES_ODB)]
set planted_odb [file normalize $::env(RULES_PLANTED)]

read_db $clean_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$tech getDbUnitsPerMicron]

# Find a clock net that drives a clock buffer
set trunk "NULL"
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] == "INPUT" && [string match BUF* [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"
             && [[$output getNet] getSigType] == "CLOCK" } {
          set trunk $net
        }
      }
    }
  }
  if { $trunk != "NULL" } {
    break
  }
}
if { $trunk == "NULL" } {
  puts "plant: no clock net above the last buffer level"
  exit 2
}

# Plant an M3 clock wire far from every pin of that net
set far [expr { 5 * $dbu }]
set spot {}
for { set step 1 } { $step < 20 && $spot == {} } { incr step } {
  set x [expr { [$die xMin] + [$die dx] * $step / 20 }]
  set y [expr { [$die yMin] + [$die dy] * $step / 20 }]
  set clear 1
  foreach iterm [$trunk getITerms] {
    set box [$iterm getBBox]
    if { abs([$box xMin] - $x) < $far && abs([$box yMin] - $y) < $far } {
      set clear 0
    }
  }
  if { $clear } {
    set spot [list $x $y]
  }
}
lassign $spot x y
set clock_wire [odb::dbSWire_create $trunk ROUTED]
odb::dbSBox_create $clock_wire [$tech findLayer M3] [expr { $x - 9 }] $y [expr { $x + 9 }] [expr { $y + 2 * $dbu }] STRIPE
puts "plant: M3 wire on [$trunk getName] at ([expr { double($x) / $dbu }], [expr { double($y) / $dbu }]) um"

# Abut a cell to the right of a padded cell, in place of the fillers there
set tap "NULL"
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_WELLTAP" } {
      set tap $master
    }
  }
}
set planted_cell 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signal_pins
    }
  }
  if { [$master getType] != "CORE" || $signal_pins < 5 } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr { $x0 + [$tap getWidth] }]
  set spacers {}
  set blocked 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box yMin] != [$box yMin] || [$other_box xMin] >= $x1 || [$other_box xMax] <= $x0 } {
      continue
    }
    if { [[$other getMaster] getType] == "CORE_SPACER" } {
      lappend spacers $other
    } else {
      set blocked 1
    }
  }
  if { $blocked } {
    continue
  }
  foreach spacer $spacers {
    odb::dbInst_destroy $spacer
  }
  set cell [odb::dbInst_create $block $tap PLANTED_PADDING]
  $cell setOrient [$inst getOrient]
  $cell setLocation $x0 [$box yMin]
  $cell setPlacementStatus PLACED
  puts "plant: [$tap getName] abutting [$inst getName] on its right"
  set planted_cell 1
  break
}
if { !$planted_cell } {
  puts "plant: no padded cell with room on its right"
  exit 2
}

# Lay a supply wire along the first reserved M6 track
set m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count step
set supply [$block findNet VDD]
if { $supply == "NULL" } {
  puts "plant: no VDD net"
  exit 2
}
set half [expr { [$m6 getWidth] / 2 }]
set x0 [expr { [$die xMin] + [$die dx] / 2 }]
set supply_wire [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $supply_wire $m6 $x0 [expr { $origin - $half }] [expr { $x0 + 2 * $dbu }] [expr { $origin + $half }] STRIPE
puts "plant: M6 supply wire on the reserved track at [expr { double($origin) / $dbu }] um"

write_db $planted_odb
puts "plant: wrote $planted_odb"

# Run the check on both databases and compare each rule's count
proc run_check { script odb } {
  set ::env(RULES_ODB) $odb
  set status 0
  if { [catch { exec openroad -no_init -no_splash -exit $script 2>@1 } output options] } {
    set code [dict get $options -errorcode]
    if { [lindex $code 0] != "CHILDSTATUS" } {
      puts "plant: the check did not run: $output"
      exit 2
    }
    set status [lindex $code 2]
  }
  set counts {}
  foreach line [split $output \n] {
    if { [regexp {^check_rules: (clock layers|padding|reserved tracks): +([0-9]+) violations$} $line -> rule count] } {
      dict set counts $rule $count
    }
  }
  return [list $status $counts $output]
}

lassign [run_check $check_script $clean_odb] clean_status clean_counts
lassign [run_check $check_script $planted_odb] planted_status planted_counts planted_output
puts $planted_output
set failures 0
if { $planted_status != 1 } {
  puts "plant: the check exited with $planted_status on the planted database, expected 1"
  incr failures
}
foreach rule {"clock layers" padding "reserved tracks"} {
  if { ![dict exists $clean_counts $rule] || ![dict exists $planted_counts $rule] } {
    puts "plant: no count for $rule"
    incr failures
    continue
  }
  set before [dict get $clean_counts $rule]
  set after [dict get $planted_counts $rule]
  puts "plant: $rule: $before violations before, $after after planting"
  if { $after <= $before } {
    puts "plant: the planted $rule violation was not found"
    incr failures
  }
}
if { $failures } {
  puts "plant: FAIL"
  exit 1
}
puts "plant: PASS, the check fails on each planted violation"
exit 0
