# DPFE release 1.3 change, routing

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/clock_nets.tcl
source $::env(DPFE_ROOT)/flow/locked.tcl
set build $::env(DPFE_BUILD)
set reports $build/reports
file delete -force $reports/12_eco.drc.rpt
read_db $build/12_eco_placed.odb
dpfe_rules
rules_padding
set block [ord::get_db_block]
set names [open $build/12_eco.added]
set added [split [string trim [read $names]] \n]
close $names
source $::env(FASTROUTE_TCL)
set trunks [trunk_nets $block]

# Hold the trunk nets as special wires while the change routes
# Routed as ordinary nets, as release 1.2's change stage routes them, a trunk net that the
# router rips up at a fault is routed again without the clock-layer rule: on release 1.2's
# final database the change's route left af_clk with 2 pieces on M4. Held, the trunk wires
# stay as signed off in release 1.2, and the router routes the change's nets around them.
# The router does not judge corner spacing against special wires, so a fault of that kind
# between a new wire and a trunk pin is left to signoff's DRC.
set held [hold_wires [lmap net $trunks {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]

# Route the changed nets, and repeat once a pin has no access point
# An untouched net can stop the router with DRT-1231, so its wires are removed as well and
# the router runs again with its guides.
puts "flow: [llength $added] cells changed by the change stage"
set attempts 3
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/12_eco.drc.rpt \
      -no_pin_access \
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
