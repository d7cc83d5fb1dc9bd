# DPFE slow and fast corners

# Read both corners, the RAM views in each, then a stage database with its timing
# The RAMs have one typical view, so the same file serves both corners. A stage that estimates
# or extracts wires reads the constraints after that, since the port budgets take the register
# nearest the mean clock arrival at the time they are read.
proc dpfe_open_corners {stage built {constraints 1}} {
  define_corners slow fast
  foreach corner {slow fast} variable {WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
    foreach lib [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(DPFE_BUILD)/$stage.odb
  source $::env(SET_RC_TCL)
  set ::clock_tree_built $built
  if {$constraints} {
    dpfe_read_sdc
  }
  puts "flow: opened $stage at the slow and fast corners"
}

# Report setup and hold at both corners, and return WNS, TNS and worst hold in ps
proc dpfe_report_corners {stage} {
  set path $::env(DPFE_BUILD)/reports/$stage.timing.txt
  set report [open $path w]
  close $report
  set figures {}
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $path
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $path
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    puts [format "flow: %s %s corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $tns $hold]
    dict set figures $corner [list $setup $tns $hold]
  }
  return $figures
}
