# DPFE left/right exchange, shift-mode hold and the nets to route again

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
source $::env(DPFE_ROOT)/flow/eco/common.tcl
set build $::env(DPFE_BUILD)
set ::env(SDC_FILE) $::env(DPFE_ROOT)/constraints/dpfe_shift.sdc
dpfe_open_corners 12_swap_repaired 1 0
dpfe_rules
set block [ord::get_db_block]
set start [start_cells]

# Collect every net to route again: those that the netlist and placement stages touched and
# those on a new or resized cell
proc reroute_nets {start} {
  set block [ord::get_db_block]
  set nets [dict create]
  set record [open $::env(DPFE_BUILD)/touched_nets.txt]
  foreach name [split [string trim [read $record]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $record
  lassign [cell_changes $start] added resized moved removed
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Put a delay cell ahead of the scan input of each new flop, beside the flop
# The repair above times the links on placement estimates, which read them differently from the
# routed database: in run E10 it added nothing with a margin of 2 ps, and the new link into
# rb_age[0] had -1.2 ps of hold at FF after the route, and with 8 ps of margin it still added
# nothing. Shift-mode setup on the links keeps over 400 ps, and function mode never times them.
proc delay_new_scan_inputs {start} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "eco: no delay cell HB1xp67_ASAP7_75t_L"
  }
  lassign [cell_changes $start] added
  set count 0
  foreach inst $added {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      error "eco: new flop [$inst getName] has no scan input net"
    }
    set link [$scan_in getNet]
    set delay [odb::dbInst_create $block $master "swap_scan_delay_$count"]
    set delayed [odb::dbNet_create $block "swap_scan_delayed_$count"]
    $scan_in disconnect
    [$delay findITerm A] connect $link
    [$delay findITerm Y] connect $delayed
    $scan_in connect $delayed
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr count
  }
  # The cone description lists the new flops that the netlist stage made
  source $::env(DPFE_BUILD)/cones.tcl
  if {$count != [llength $eco_flops]} {
    error "eco: $count new flops found for scan-input delay cells, the cone description has [llength $eco_flops]"
  }
  return $count
}

# Time the scan links with the change's nets estimated and the rest extracted
read_change_parasitics
dpfe_read_sdc
dpfe_report_corners 12_swap_shift.before

# Repair shift-mode hold with the clock tree kept and every start cell in its place and width
set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQN*]
puts "eco: [hold_clock_cells] clock cells kept from the repair"
with_start_locked $start {
  dpfe_repair_hold HB1xp67 2 -allow_setup_violations
  puts "eco: [keep_start_widths $start] start cells given back their width after hold repair"
  puts "eco: [delay_new_scan_inputs $start] delay cells ahead of the new flops' scan inputs"
  rules_padding
  detailed_placement
}
check_placement -verbose

# Drop the wires of every net to route again, and route the block globally
# The detailed route takes only the nets without wires, by their guides. An incremental global
# route in this session gives no guides to nets that an earlier session made, so the whole
# block is routed globally, in a few seconds; nets that keep their wires keep them.
set nets [reroute_nets $start]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M6-M7 0.40
global_route -congestion_report_file $build/reports/12_swap.congestion.rpt
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 4]"
}
puts "eco: [dict size $nets] nets to route again"
lassign [cell_changes $start] added resized moved removed
if {[llength $moved]} {
  error "eco: start cells moved: [lrange [lmap inst $moved {$inst getName}] 0 9]"
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed since the start"
read_change_parasitics
dpfe_report_corners 12_swap_shift.after

# Find the pin access of the new cells, and save the change for its route stage
pin_access
set names [open $build/12_eco.added w]
foreach inst [concat $added $resized] {
  puts $names [$inst getName]
}
close $names
dpfe_write 12_eco_placed
