# DPFE engineering change on the routed database

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
source $::env(DPFE_ROOT)/flow/clock_nets.tcl
set build $::env(DPFE_BUILD)
set reports $build/reports
file delete -force $reports/12_eco.drc.rpt

# Open the routed wires with the shift constraints
# The functional constraints bound the scan ports as static, so shift mode is the one that
# times the scan inputs. Functional hold was repaired at global route.
set ::env(SDC_FILE) $::env(DPFE_ROOT)/constraints/dpfe_shift.sdc
dpfe_open_corners 12_route_unfilled 1 0
dpfe_rules
set block [ord::get_db_block]

# Read the extracted wires, then the constraints
# The port budgets take the register nearest the mean clock arrival when they are read, so
# they see the same extracted tree that sign-off sees.
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_eco.spef
}
dpfe_read_sdc
dpfe_report_corners 12_eco.before

# Keep flops, clock gates and the tree as they are
set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQN*]
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells [$inst getName]
      break
    }
  }
}
set_dont_touch [get_cells $clock_cells]

# Run a step with every placed cell locked, then unlock the same cells
# A cell that was locked before the step stays locked, and a new cell keeps its own status.
proc with_cells_locked {script} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  uplevel 1 $script
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# Route with the flow's layer ranges and adjustments
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M6-M7 0.40

# Repair shift-mode hold at both corners with new buffers, and place only those
global_route -start_incremental
with_cells_locked {
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  rules_padding
  detailed_placement
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
puts "flow: [llength $added] hold buffers added on the routed database"
check_placement -verbose

# Drop the wires of every net on a new buffer, so that those nets are routed afresh
set changed [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/12_eco.congestion.rpt
puts "flow: [dict size $changed] nets to route again for hold"

# Hold the trunk nets as routed in the main route
# The router sweeps the whole die even for a few changed nets, and would rip them up.
set trunks [trunk_nets $block]
set held [hold_wires $trunks]

# Route the changed nets, and repeat once a pin has no access point
# An untouched net can stop the router with DRT-1231, so its wires are removed as well and
# the router runs again with its guides.
set markers 0
if {[llength $added]} {
  set attempts 3
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/12_eco.drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
    if {![llength $pins] || $attempt == $attempts} {
      error "flow: detailed routing stopped: $message"
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst == "NULL"} {
        error "flow: DRT-1231 names $pin, which is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "flow: [$net getName] unrouted for the access of $pin"
    }
  }
  set markers [route_markers $reports/12_eco.drc.rpt]
  puts "flow: detailed routing of the change left $markers markers"
} else {
  puts "flow: nothing changed, so the routed wires stand"
}
release_wires $held
set antennas [check_antennas -report_file $reports/12_eco.antenna.txt]
if {$antennas > 0} {
  error "flow: $antennas nets break the antenna rules"
}

report_clock_layers $trunks

# Fill the padding sites first, then the remaining gaps
# Fillers hold no metal but the rails, so they go in after the wires. Both flavours are given,
# since each row segment takes the threshold implant of its neighbours. Decaps are left out
# because their first metal could break spacing to the routed wires.
rules_fill_padding

# Let the legalizer read the rows again, with every cell locked
# It keeps the rows it read for the new buffers, so filler placement would put its fillers
# over the padding fillers (DPL-0005).
with_cells_locked {
  detailed_placement
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
dpfe_check_supplies

# Save the layout before any extraction, which drops the router's patches
dpfe_write 12_route
write_def $::env(DPFE_BUILD)/12_route.def
puts "flow: wrote $::env(DPFE_BUILD)/12_route.def"
if {$markers > 0} {
  puts "flow: detailed routing left $markers markers, see $reports/12_eco.drc.rpt"
}
