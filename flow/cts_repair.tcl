# DPFE timing repair after the clock tree

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
dpfe_open_corners 9_restitch 1 0
dpfe_rules
set block [ord::get_db_block]

# Estimate clock wires on M5, where the rule puts them above the last buffer level
set_wire_rc -clock -layer M5
estimate_parasitics -placement
dpfe_read_sdc

# Keep flops, clock gates and the tree as they are
# Flops stay LVT, and the repair works on the logic between them.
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
puts "flow: [llength $clock_cells] clock cells kept as built"
set before [dpfe_report_corners 10_cts_repair.before]
lassign [dict get $before slow] setup_before tns_before
lassign [dict get $before fast] - - hold_before

# Repair slew, capacitance and fanout with the test controls free
# Both modes hold scan_en and scan_mode constant, so the resizer would leave their nets unbuffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
dpfe_read_sdc
repair_design -slew_margin 10 -cap_margin 10

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100

# Repair hold at both corners with scan_en free, so that the shift paths are repaired too
# The functional SDC holds scan_en low, which would hide every path through a scan input.
unset_case_analysis [get_ports scan_en]
dpfe_repair_hold HB*xp67 10 -allow_setup_violations
dpfe_read_sdc

# Legalize with the multi-pin cells padded
rules_padding
detailed_placement
check_placement -verbose
global_connect
dpfe_check_supplies
dpfe_check_constraints

# Timing after the repair
estimate_parasitics -placement
set figures [dpfe_report_corners 10_cts_repair]
lassign [dict get $figures slow] setup tns
lassign [dict get $figures fast] - - hold
set summary [open $::env(DPFE_BUILD)/reports/10_cts_repair.summary.txt w]
puts $summary [format "setup_wns_before_ps %.1f\nsetup_tns_before_ps %.1f\nhold_wns_before_ps %.1f" $setup_before $tns_before $hold_before]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $setup $tns $hold]
close $summary
report_design_area
dpfe_write 10_cts_repair
