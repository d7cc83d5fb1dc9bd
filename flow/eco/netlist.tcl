# DPFE release 1.3 change, netlist

source $::env(DPFE_ROOT)/flow/util.tcl
set build $::env(DPFE_BUILD)
read_db $::env(DPFE_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $build/cones.tcl

# Find a start instance by its name in the synthesized netlist
proc start_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: $name is not in the start database"
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# A cell's function without its drive strength and threshold flavour: NAND2 for NAND2xp5_ASAP7_75t_R
proc family {master_name} {
  if {![regexp {^([^x]+)x} $master_name -> name]} {
    error "eco: no cell family in $master_name"
  }
  return $name
}

# Start cells whose outputs the cones take in place of a copy: each must still be in the
# database with the function that synthesis gave it, whatever size or flavour the flow chose
foreach reuse $eco_reused {
  lassign $reuse name pin master_name
  set inst [start_inst $name]
  if {[family [[$inst getMaster] getName]] ne [family $master_name]} {
    error "eco: start cell $name is a [[$inst getMaster] getName], synthesized as $master_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
    error "eco: start cell $name has no driven output $pin"
  }
}
puts "eco: [llength $eco_reused] start cells give their outputs to the cones, each in place with its function"

proc is_register {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

proc output_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc load_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Take the fill out, so that the new cells find free sites
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells removed"
set start_count [llength [$block getInsts]]

# Record the start cells, so that later stages find what they changed
set record [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $record

# Nets of the copied cones
set nets [dict create]
proc cone_net {token} {
  global nets block
  lassign $token kind first second
  if {[dict exists $nets $token]} {
    return [dict get $nets $token]
  }
  switch $kind {
    new {
      set net [odb::dbNet_create $block "swap[string trim $first _]"]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: port $first has no net"
      }
      set net [$bterm getNet]
      # Take an input port through its input buffer, as the start cells do, since sign-off
      # allows no logic on a port net
      if {[$bterm getIoType] eq "INPUT"} {
        set loads [load_iterms $net]
        set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$buffer eq "NULL" || ![string match {BUF*} [[$buffer getMaster] getName]]} {
          error "eco: input port $first reaches [llength $loads] loads, not one input buffer"
        }
        set net [[lindex [output_iterms $buffer] 0] getNet]
        puts "eco: input port $first taken from its buffer [$buffer getName]"
      }
    }
    pin {
      set iterm [[start_inst $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $first/$second has no net"
      }
      set net [$iterm getNet]
    }
    default {
      error "eco: net token $token not understood"
    }
  }
  dict set nets $token $net
  return $net
}

# Copy the cones of the new and changed registers and of the select
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [master $master_name] "swap[string trim $name _]"]
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [cone_net $token]
  }
  lappend added $inst
}
puts "eco: [llength $added] cone cells copied"

# Make the new registers as scan flops, their scan input on their own output until stitched
set flops {}
set flop_clocks [dict create]
foreach flop $eco_flops {
  lassign $flop name master_name data output clock
  if {$master_name ne "DFFHQNx1_ASAP7_75t_L"} {
    error "eco: new register $name is a $master_name"
  }
  # Keep the escaped brackets that the start database's names carry, or the written SPEF and
  # netlist name the flop differently from the database
  set inst [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_L] [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm D] connect [cone_net $data]
  [$inst findITerm QN] connect [cone_net $output]
  [$inst findITerm SI] connect [cone_net $output]
  lappend flops $inst
  lappend added $inst
  dict set flop_clocks [$inst getName] $clock
}
puts "eco: [llength $flops] scan flops added: [lmap inst $flops {$inst getName}]"

# Move each changed register's data input to its new cone
set dropped {}
foreach change $eco_changed {
  lassign $change name data
  set iterm [[start_inst $name] findITerm D]
  lappend dropped [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [cone_net $data]
  puts "eco: $name takes its data from the new cone"
}

# Build the exchange multiplexers at the stage-1 register inputs
# Both sides of a photosite take the same black level, so exchanging the two lanes' results at
# the end of stage 1 is the same function as exchanging their raw values at its start, which
# the patched RTL does. At the end, the select has nearly the whole cycle, and the data paths
# gain one multiplexer. The register of lane L, bit b takes lane L^1, bit b when the select is 1.
# The low select drives 40 multiplexer inputs spread over the stage, so its inverter is sized
# for them: in run E3 an INVx1 gave 342 ps of slew at SS after extraction (limit 320 ps),
# where the placement estimate had shown nothing for repair to do.
# Both select nets are driven for their 40 loads: in run E4 the copied cone's own cell gave
# 326.5 ps of slew at SS on the high select (limit 320 ps), so a buffer drives it.
set select [cone_net $eco_select]
set inverter [odb::dbInst_create $block [master INVx4_ASAP7_75t_L] swap_select_inverter]
[$inverter findITerm A] connect $select
set select_low [odb::dbNet_create $block swap_select_low]
[$inverter findITerm Y] connect $select_low
lappend added $inverter
set buffer [odb::dbInst_create $block [master BUFx4f_ASAP7_75t_L] swap_select_buffer]
[$buffer findITerm A] connect $select
set select_high [odb::dbNet_create $block swap_select_high]
[$buffer findITerm Y] connect $select_high
lappend added $buffer
set data [dict create]
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set register [start_inst "$eco_stage\[$lane\]\[$bit\]\$_DFF_P_"]
    dict set data $lane,$bit [list $register [[$register findITerm D] getNet]]
  }
}
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 10} {incr bit} {
    lassign [dict get $data $lane,$bit] register own
    lassign [dict get $data [expr {$lane ^ 1}],$bit] - other
    set mux [odb::dbInst_create $block [master AO22x1_ASAP7_75t_L] "swap_exchange_${lane}_$bit"]
    set exchanged [odb::dbNet_create $block "swap_exchanged_${lane}_$bit"]
    [$mux findITerm A1] connect $own
    [$mux findITerm A2] connect $select_low
    [$mux findITerm B1] connect $other
    [$mux findITerm B2] connect $select_high
    [$mux findITerm Y] connect $exchanged
    [$register findITerm D] disconnect
    [$register findITerm D] connect $exchanged
    lappend dropped [$own getName]
    lappend added $mux
  }
}
if {[dict size $data] != $eco_stage_count} {
  error "eco: [dict size $data] stage registers exchanged, $eco_stage_count take the exchange in the patched netlist"
}
puts "eco: 40 exchange multiplexers at the stage-1 register inputs"

# Remove the cells left without a load, repeatedly
# Nets are kept by name, since a net that loses its last pin is destroyed on the way.
set removed {}
set queue $dropped
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [load_iterms $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [[$inst getMaster] getType] ne "CORE" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set busy 0
  foreach output [output_iterms $inst] {
    if {[$output getNet] ne "NULL" && ([llength [load_iterms [$output getNet]]] || [llength [[$output getNet] getBTerms]])} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
      lappend dropped [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  set outputs [lmap iterm [output_iterms $inst] {$iterm getNet}]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}
puts "eco: [llength $removed] start cells removed, left without a load"

# Record the change, with the nets that gained or lost a pin
set touched [dict create]
foreach name $dropped {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set record [open $build/touched_nets.txt w]
puts $record [join [dict keys $touched] \n]
close $record
set record [open $build/swap_cells.txt w]
foreach inst $added {
  if {[dict exists $flop_clocks [$inst getName]]} {
    puts $record [list added [$inst getName] [[$inst getMaster] getName] [dict get $flop_clocks [$inst getName]]]
  } else {
    puts $record [list added [$inst getName] [[$inst getMaster] getName]]
  }
}
foreach cell $removed {
  puts $record [list removed {*}$cell]
}
close $record
puts "eco: [llength $added] cells added, [llength $removed] removed, [expr {[llength [$block getInsts]] - $start_count}] more instances"
puts "eco: cell list in $build/swap_cells.txt"
dpfe_write 12_swap_netlist
