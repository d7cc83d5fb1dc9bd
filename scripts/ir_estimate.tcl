# DPFE static drop estimate

# Solve the static drop of one supply net on a database, fed at both ends of every M9 strap
# with the instance powers of a sign-off power report and the RAM powers of the specification.
read_db $::env(DPFE_IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(DPFE_IR_NET)
set net [$block findNet $net_name]
set volts 0.7

# Give every layer its resistance in ohms a square and every cut in ohms
# These are the platform's wire and via values at minimum width. The platform gives M8 and
# M9 none, so they take the extraction rules' value.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Set the supply of every net
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Read the instance powers, and add each RAM's own power
set ram_watts [dict create fakeram7_256x256 4.0e-3 fakeram_256x128 2.5e-3 fakeram_256x64 1.5e-3]
set report [open $::env(DPFE_IR_POWER)]
gets $report header
if {[lindex [split $header \t] 0] ne "instance"} {
  error "ir_estimate: $::env(DPFE_IR_POWER) is not an instance power table"
}
set powers [dict create]
while {[gets $report line] >= 0} {
  lassign [split $line \t] name cell - - - watts
  dict set powers $name $watts
}
close $report
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {![dict exists $powers $name]} {
    incr missing
    continue
  }
  set watts [dict get $powers $name]
  if {[dict exists $ram_watts $cell]} {
    set watts [expr {$watts + [dict get $ram_watts $cell]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "ir_estimate: %.2f mW over %d instances, %d instances without power" \
  [expr {$total * 1e3}] [expr {[llength [$block getInsts]] - $missing}] $missing]

# Feed the net at both ends of each M9 strap, across its whole width
# The solver feeds a net over all of its pins, so the pins become wires and the
# strap ends become the only pin.
set wire [odb::dbSWire_create $net ROUTED]
set ends {}
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {[$layer getName] eq "M9"} {
        set depth [expr {min([$box getDX], [$box getDY])}]
        lappend ends [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $depth}]]
        lappend ends [list [$box xMin] [expr {[$box yMax] - $depth}] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
}
if {![llength $ends]} {
  error "ir_estimate: $net_name has no M9 strap"
}
set bterm [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $bterm]
foreach end $ends {
  odb::dbBox_create $pin [$tech findLayer M9] {*}$end
}
$pin setPlacementStatus FIRM
puts "ir_estimate: $net_name fed at [llength $ends] strap ends"

# Solve
set out $::env(DPFE_IR_OUT)
file mkdir $out
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
