# DPFE detailed placement

source $::env(DPFE_ROOT)/flow/util.tcl
dpfe_open 7_repair
dpfe_rules

# Legalize with the multi-pin cells padded
rules_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
dpfe_check_macros
dpfe_check_supplies

# Timing at the slow corner
estimate_parasitics -placement
set reports $::env(DPFE_BUILD)/reports
lassign [dpfe_report_timing 8_detail] wns tns

# Utilization of the core by cells, taps and RAMs
utl::redirectFileBegin $reports/8_detail.area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
set block [ord::get_db_block]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [dpfe_microns [$master getWidth]] * [dpfe_microns [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cells
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([dpfe_microns [$core dx]] * [dpfe_microns [$core dy]])}]
puts [format "flow: %d cells, utilization %.1f%%" $cells $utilization]

# Save before the global route, so that no routing guides are kept
write_db $::env(DPFE_BUILD)/8_detail.odb.partial

# Estimate routing overflow with a global route
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/8_detail.congestion.rpt
set route_log [utl::teeStringEnd]
set overflow [lindex [regexp -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $route_log] 1]
if {$overflow eq ""} {
  error "flow: the global route printed no overflow total"
}
set summary [open $reports/8_detail.summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\noverflow %s\ncells %d\nutilization_pct %.1f" $wns $tns $overflow $cells $utilization]
close $summary

# Picture of the placed block
# Qt needs no display for the picture when its platform is offscreen.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Misc/Detailed view" true] $reports/8_detail.png

file rename -force $::env(DPFE_BUILD)/8_detail.odb.partial $::env(DPFE_BUILD)/8_detail.odb
puts "flow: wrote $::env(DPFE_BUILD)/8_detail.odb"
