# Hold slack by end point, estimated and extracted

# Take the kit's paths from the synthesis run and the rest from the caller
foreach name {DPFE_VARS DPFE_ESTIMATE_DB DPFE_ESTIMATE_CSV} {
  if {![info exists ::env($name)]} {
    puts "hold_estimate: cannot run: $name is not set"
    exit 2
  }
}
foreach name {DPFE_VARS DPFE_ESTIMATE_DB} {
  if {![file exists $::env($name)]} {
    puts "hold_estimate: cannot run: $name names no file"
    exit 2
  }
}
source $::env(DPFE_VARS)
set kind [expr {[info exists ::env(DPFE_ESTIMATE_KIND)] ? $::env(DPFE_ESTIMATE_KIND) : "placement"}]
if {$kind ni {placement global_routing spef}} {
  puts "hold_estimate: cannot run: DPFE_ESTIMATE_KIND is $kind, not placement, global_routing or spef"
  exit 2
}
if {$kind eq "spef" && (![info exists ::env(DPFE_ESTIMATE_SPEF)] || ![file exists $::env(DPFE_ESTIMATE_SPEF)])} {
  puts "hold_estimate: cannot run: DPFE_ESTIMATE_SPEF names no file"
  exit 2
}
set mode [expr {[info exists ::env(DPFE_ESTIMATE_MODE)] ? $::env(DPFE_ESTIMATE_MODE) : "func"}]
set sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints dpfe_$mode.sdc]
if {![file exists $sdc]} {
  puts "hold_estimate: cannot run: no constraints for mode $mode"
  exit 2
}

# Read the fast corner and the database
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(DPFE_ESTIMATE_DB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1

# Load the wires as the flow's stage does
# The clock-tree repair and the shift-mode stage estimate from placement with clock wires on
# M5, global route from its guides, and the change stage and sign-off read extracted wires.
switch -- $kind {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    set failed [catch {estimate_parasitics -global_routing} message]
    if {$failed} {
      puts "hold_estimate: cannot run: no global route to estimate from: $message"
      exit 2
    }
  }
  spef {
    read_spef $::env(DPFE_ESTIMATE_SPEF)
  }
}
puts "hold_estimate: [file tail $::env(DPFE_ESTIMATE_DB)] with $kind wires at the fast corner"

# Write the hold slack of every timed end point
# The constraints follow the wires, since the port budgets take the clock arrival at reading.
read_sdc $sdc
set out [open $::env(DPFE_ESTIMATE_CSV) w]
puts $out "mode,pin,hold_slack_ps"
set timed 0
set untimed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr untimed
    continue
  }
  puts $out [format "%s,%s,%.2f" $mode [get_full_name $pin] $slack]
  incr timed
}
close $out
if {$timed == 0} {
  puts "hold_estimate: cannot run: no end point of mode $mode is timed"
  exit 2
}
puts [format "hold_estimate: %s %d end points timed, %d untimed, worst hold %.1f ps" \
  $mode $timed $untimed [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "hold_estimate: wrote $::env(DPFE_ESTIMATE_CSV)"
