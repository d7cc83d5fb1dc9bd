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

# Route with the trunk nets held, and repeat once a pin has no access point
# Routed as ordinary nets, as release 1.2's change stage routes them, a trunk net that the
# router rips up at a fault is routed again without the clock-layer rule: on release 1.2's
# final database the change's route left af_clk with 2 pieces on M4. Held as special wires,
# the trunk wires stay as signed off in release 1.2, and the router routes the other nets
# around them. An untouched net can stop the router with DRT-1231, so its wires are removed
# as well and the router runs again with its guides.
proc route_held {trunks report} {
  set block [ord::get_db_block]
  set held [hold_wires [lmap net $trunks {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]
  file delete -force $report
  set attempts 3
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $report \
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
  release_wires $held
  return [route_markers $report]
}

puts "flow: [llength $added] cells changed by the change stage"
set markers [route_held $trunks $reports/12_eco.drc.rpt]
puts "flow: detailed routing of the change left $markers markers"

# Route the other net of each listed trunk fault again, kept off the fault's place
# The router judges no corner spacing against held wires, and the checker that would find such
# a fault takes too long on this die, so eco/route_faults.txt lists the faults that signoff's
# routing check found after this route. Each fault's other net is unrouted, and a blockage of
# 0.1 um on the fault's layer over its place makes the router take another way.
set fault_file $::env(DPFE_ROOT)/eco/route_faults.txt
set file [open $fault_file]
set fault_lines [lmap line [split [read $file] \n] {expr {[string match #* $line] || [string trim $line] eq "" ? [continue] : $line}}]
close $file
set trunk_names [lmap net $trunks {$net getName}]
set blockages {}
foreach line $fault_lines {
  if {![regexp {^[^/]+/(\S+): (\S+) and (\S+) at ([-0-9.]+) ([-0-9.]+) um$} $line - layer_name first second x y]} {
    error "flow: line of $fault_file not understood: $line"
  }
  set others [lmap name [list $first $second] {expr {$name in $trunk_names ? [continue] : $name}}]
  if {[llength $others] != 1} {
    error "flow: fault '$line' is not between one trunk net and one other net"
  }
  set net [$block findNet [lindex $others 0]]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    error "flow: fault '$line' names a net or layer that is not in the block"
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  lappend blockages [odb::dbObstruction_create $block $layer [expr {$x - 50}] [expr {$y - 50}] [expr {$x + 50}] [expr {$y + 50}]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "flow: [$net getName] unrouted for the fault on $layer_name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
if {[llength $blockages]} {
  set markers [route_held $trunks $reports/12_eco.faults.drc.rpt]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "flow: [llength $blockages] listed faults routed again, $markers markers left"
}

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
