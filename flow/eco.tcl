# DPFE engineering change on the routed database

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
source $::env(DPFE_ROOT)/flow/locked.tcl
set build $::env(DPFE_BUILD)
set reports $build/reports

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

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# Route with the flow's layer ranges and adjustments
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M6-M7 0.40

# Repair slew and capacitance on the extracted wires, then shift-mode hold at both corners,
# and place only the new and resized cells
# Global route's repair judged estimated wires with a margin of 10%; a long net from a weak
# driver can still come out over the limit once extracted (run R4: one scan flop's output at
# 320.5 ps against 320). The same margin is kept here, on the extracted wires.
global_route -start_incremental
with_cells_locked {
  repair_design -slew_margin 10 -cap_margin 10
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [[$inst getMaster] getName] ne [dict get $existing $name]} {
      lappend resized $inst
      $inst setPlacementStatus PLACED
    }
  }
  dpfe_repair_hold HB1xp67 10 -allow_setup_violations
  rules_padding
  detailed_placement
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
puts "flow: [llength $added] buffers added and [llength $resized] cells resized on the routed database"
check_placement -verbose

# Drop the wires of every net on a new or resized cell, so that those nets are routed afresh
set changed [dict create]
foreach inst [concat $added $resized] {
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
puts "flow: [dict size $changed] nets to route again"

# Find the pin access of the new buffers, and save the change for its route
# The route runs in a session of its own and takes these access points. With pin access run
# in the route's session beside held special wiring, the router crashed (signal 11) while it
# wrote the access points back, and a router started earlier in the same session keeps the
# state it first read.
pin_access
set names [open $build/12_eco.added w]
foreach inst [concat $added $resized] {
  puts $names [$inst getName]
}
close $names
dpfe_write 12_eco_placed
