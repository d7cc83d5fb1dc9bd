# DPFE global routing

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
dpfe_open_corners 10_shift_hold 1 0
dpfe_rules
set block [ord::get_db_block]
set reports $::env(DPFE_BUILD)/reports

# Stop when the reserved tracks are missing
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
    incr reserved
  }
}
if {$reserved == 0} {
  error "flow: the database has no reserved M6 or M7 tracks"
}
puts "flow: $reserved reserved tracks on M6 and M7 kept as obstructions"

# Route signals on M2 to M7 and clock nets above the last buffer level on M5 and M6
# The platform's routing script applies the clock rule. Every fourth M6 and M7 track is reserved
# and the power wires take some of the rest, so those layers get a larger adjustment.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M6-M7 0.40
set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQN*]

# Route, and keep the database for a look when the router gives up
pin_access
set failed [catch {global_route -congestion_iterations 30 -congestion_report_file $reports/11_groute.congestion.rpt -verbose} message]
if {$failed} {
  write_db $::env(DPFE_BUILD)/11_groute_rejected.odb
  error "flow: global routing stopped: $message"
}

# Repair with global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
dpfe_read_sdc
set_propagated_clock [all_clocks]
set before [dpfe_report_corners 11_groute.before]

# Repair slew with a margin for the extracted wires
# Extraction put ten pins up to 26 ps over the 320 ps limit after a repair without margin.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
rules_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_groute.incremental.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

# Repair hold with a margin for the routed clock tree
# At 30 ps over 17,000 endpoints fell under the margin, nearly every scan path, so the margin
# is kept at 15 ps and the last misses are left to the routed database.
dpfe_repair_hold HB1xp67 15 -allow_setup_violations

# Repair setup again where the hold cells took it, with every delay cell kept
# A hold cell goes on the net where a short and a long path part, so it can slow a path that the
# setup repair above had just met: in R7 an HB1xp67 on the output of u_corr.band_acc[120] took
# the adder path to band_acc[134] from +0.2 to -24.6 ps. The delay cells are held so that
# this repair meets setup by sizing the other cells of the path and leaves hold as repaired.
set hold_cells [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_L" *]
set_dont_touch $hold_cells
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_touch $hold_cells
puts "flow: setup repaired again after hold repair, [llength $hold_cells] delay cells held"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_groute.repair.rpt
check_placement -verbose

# Check antennas, for which the kit gives no rules and no diode
set antennas [check_antennas -report_file $reports/11_groute.antenna.txt]
if {$antennas > 0} {
  error "flow: $antennas nets break the antenna rules, and the kit has no diode to repair them"
}

# Route the trunk nets that also feed clock gates on M5 and M6
# The router counts a clock gate's CLK as a register clock pin, takes such a net (clock_trunk)
# for a leaf net and gives it the signal layers. It reads a net's layers when the net is made,
# and reconnecting a pin does not mark the net, so each is moved to a new net while the signal
# range is narrowed, and the clock cells lose dont_touch for the move.
set mixed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
  if {$buffers > 0 && $clock_pins > 0} {
    lappend mixed_nets $net
  }
}
global_route -start_incremental
set_routing_layers -signal M5-M6
foreach net $mixed_nets {
  set name [$net getName]
  set moved [odb::dbNet_create $block ${name}_moved]
  $moved setSigType CLOCK
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $moved
    $inst setDoNotTouch $kept
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $moved
  }
  odb::dbNet_destroy $net
  $moved rename $name
  puts "flow: $name routed again on M5 and M6"
}
global_route -end_incremental -congestion_report_file $reports/11_groute.clock.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Judge the route before detailed routing
utl::teeStringBegin
global_route -start_incremental
global_route -end_incremental -verbose
set overflow_log [utl::teeStringEnd]
set overflow [lindex [regexp -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $overflow_log] 1]
if {$overflow eq ""} {
  error "flow: the router printed no overflow total"
}
estimate_parasitics -global_routing
set figures [dpfe_report_corners 11_groute]
lassign [dict get $figures slow] setup tns
lassign [dict get $figures fast] - - hold
set summary [open $reports/11_groute.summary.txt w]
puts $summary [format "overflow %d\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $overflow $setup $tns $hold]
close $summary
report_design_area

# Keep a rejected route under another name, so that make never takes it for the stage's database
if {$overflow > 0 || $setup < $::env(DPFE_ROUTE_SETUP_FLOOR)} {
  write_db $::env(DPFE_BUILD)/11_groute_rejected.odb
  error [format "flow: global route has overflow %d and setup WNS %.1f ps, so detailed routing would not converge; kept as 11_groute_rejected.odb" $overflow $setup]
}
puts [format "flow: global route has no overflow and setup WNS %.1f ps, ready for detailed routing" $setup]
dpfe_write 11_groute
