# DPFE hold repair in scan shift mode

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl

# Open the repaired tree with the shift constraints
# The functional constraints bound the scan ports as static and have no hold check on them,
# so the paths from scan_in to the first flop of each chain are repaired here.
set ::env(SDC_FILE) $::env(DPFE_ROOT)/constraints/dpfe_shift.sdc
dpfe_open_corners 10_cts_repair 1 0
dpfe_rules
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
dpfe_read_sdc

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
dpfe_report_corners 10_shift_hold.before

# Repair hold at both corners
dpfe_repair_hold HB*xp67 10

# Legalize with the multi-pin cells padded
rules_padding
detailed_placement
check_placement -verbose
global_connect
dpfe_check_supplies

estimate_parasitics -placement
dpfe_report_corners 10_shift_hold
dpfe_write 10_shift_hold
