# DPFE flow procedures

# Take the kit's paths and the flow settings from the synthesis run
foreach name {DPFE_VARS DPFE_BUILD DPFE_RULES} {
  if {![info exists ::env($name)]} {
    error "flow: $name is not set, so run the stage through make"
  }
}
source $::env(DPFE_VARS)
file mkdir $::env(DPFE_BUILD)/reports

proc dpfe_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dpfe_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Read the kit, the RAM views and the slow corner
proc dpfe_read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  dpfe_read_liberty
}

proc dpfe_read_liberty {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read the constraints, and stop on anything that matches nothing
proc dpfe_read_sdc {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "flow: $::env(SDC_FILE) stopped: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    error "flow: $::env(SDC_FILE) does not read clean:\n[join $warnings \n]"
  }
  puts "flow: read $::env(SDC_FILE)"
}

# Open a stage database with its timing set up
proc dpfe_open {stage} {
  dpfe_read_liberty
  read_db $::env(DPFE_BUILD)/$stage.odb
  source $::env(SET_RC_TCL)
  dpfe_read_sdc
}

proc dpfe_write {stage} {
  write_db $::env(DPFE_BUILD)/$stage.odb
  puts "flow: wrote $::env(DPFE_BUILD)/$stage.odb"
}

# Stop on an unconstrained endpoint or an unclocked register
# The timer counts an endpoint that only a set_max_delay times as unconstrained, so such
# an endpoint is passed when a bounded path reaches it.
proc dpfe_check_constraints {} {
  set faults {}
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set message [lindex $finding 0]
    foreach name [lrange $finding 1 end] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set bounded 0
      if {$pin ne "" && [string match "*unconstrained*" $message]} {
        foreach path_end [find_timing_paths -to $pin -path_delay max] {
          if {[$path_end slack] < 1e10} {
            set bounded 1
          }
        }
      }
      if {!$bounded} {
        lappend faults "$message: $name"
      }
    }
  }
  if {[llength $faults]} {
    error "flow: the constraints leave [llength $faults] endpoints untimed:\n[join [lrange $faults 0 19] \n]"
  }
  puts "flow: every endpoint is constrained"
}

# Stop on a RAM that is off the grid, outside the core or over another one
proc dpfe_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {[[ord::get_db_tech] hasManufacturingGrid]} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
  } else {
    set grid 1
  }
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      lappend faults "$name is $status, not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid at ($x, $y)"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend faults "no RAM macro is placed"
  }
  if {[llength $faults]} {
    error "flow: illegal macro placement:\n[join $faults \n]"
  }
  puts "flow: [llength $macros] RAMs placed legally"
}

# Stop on a supply pin that no supply net reaches
# Before legalization the cells are off the rails, so only the nets can be checked.
proc dpfe_check_supplies {{geometry 1}} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "flow: [llength $open] supply pins are unconnected: [lrange $open 0 9]"
  }
  if {!$geometry} {
    puts "flow: every supply pin is on its supply net"
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "flow: every supply pin reaches the grid"
}

# Load the rule procedures of the platform copy
proc dpfe_rules {} {
  if {![file exists $::env(DPFE_RULES)]} {
    error "flow: $::env(DPFE_RULES) is missing, so run make platform"
  }
  uplevel #0 [list source $::env(DPFE_RULES)]
}

# Report timing at the slow corner
proc dpfe_report_timing {stage} {
  set path $::env(DPFE_BUILD)/reports/$stage.timing.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $path
  report_tns -digits 1 >> $path
  report_wns -digits 1 >> $path
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "flow: %s slow corner WNS %.1f ps, TNS %.1f ps" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  return [list [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Repair hold with the kit's delay cells
# The repair takes the free buffer with the most hold delay per area, and the delay cells
# stay out of every other repair. HB4xp67 gives about twice the delay of BUFx2 at 1.4 times
# its area, which suits the large fixes after the clock tree. The fixes after global route
# are mostly a few ps, so there only HB1xp67, the smallest, is freed.
proc dpfe_repair_hold {pattern margin args} {
  set delay_cells [get_lib_cells -quiet */${pattern}_ASAP7_75t_L]
  if {[llength $delay_cells] == 0} {
    error "flow: no delay cell matches $pattern, so hold would be repaired with other buffers"
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $delay_cells
}
