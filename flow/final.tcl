# DPFE final layout, netlist and reports

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
dpfe_open_corners 12_route 1 0
set block [ord::get_db_block]
set build $::env(DPFE_BUILD)
set reports $build/reports

# Write the database, DEF and netlist before any extraction
global_connect
dpfe_write 13_final
write_def $build/13_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/13_final.v
puts "flow: wrote $build/13_final.def and $build/13_final.v"

# Picture of the routed block, 1000 pixels wide
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $reports/13_final.png

# Extract the wires once and time both corners with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/13_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/13_final.spef
}
dpfe_read_sdc
set figures [dpfe_report_corners 13_final]
report_clock_latency -scenes slow > $reports/13_final.latency.txt
report_clock_latency -scenes fast >> $reports/13_final.latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_final.electrical.txt

# Router markers and utilization
# The change stage routes again only when it changed something, and leaves its own report then.
set markers 0
set drc_report $reports/12_route.drc.rpt
if {[file exists $reports/12_eco.drc.rpt]} {
  set drc_report $reports/12_eco.drc.rpt
}
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
utl::teeStringBegin
report_design_area
set area_line [utl::teeStringEnd]
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_line -> cell_area utilization]} {
  error "flow: report_design_area printed no area"
}

# Summary of the figures
set summary [open $reports/13_final.summary.txt w]
foreach corner {slow fast} {
  lassign [dict get $figures $corner] setup tns hold
  puts $summary [format "%s_setup_wns_ps %.1f\n%s_setup_tns_ps %.1f\n%s_hold_wns_ps %.1f" $corner $setup $corner $tns $corner $hold]
}
puts $summary "router_markers $markers"
puts $summary "cell_area_um2 $cell_area"
puts $summary "utilization_pct $utilization"
close $summary
puts "flow: summary in $reports/13_final.summary.txt"
