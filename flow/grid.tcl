# DPFE power grid

source $::env(DPFE_ROOT)/flow/util.tcl
read_db $::env(DPFE_BUILD)/4_reserve.odb
dpfe_rules
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Center the M5 straps on M5 tracks, counting from the core edge
# The pitch and the pair spacing are whole numbers of M5 tracks, so every strap stays on a track.
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin - m5_step
set core_left [[$block getCoreArea] xMin]
set m5_width [dpfe_dbu $::env(DPFE_M5_WIDTH)]
set m5_pitch [expr {([dpfe_dbu $::env(DPFE_M5_PITCH)] / $m5_step) * $m5_step}]
set m5_offset [expr {($m5_origin - $core_left) % $m5_step + $m5_step}]
set m5_spacing [expr {$m5_pitch / 2 / $m5_step * $m5_step - $m5_width}]

# Core grid: rails, M5 straps and the M8 and M9 mesh, with the M9 straps as pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dpfe_microns $m5_width] -spacing [dpfe_microns $m5_spacing] \
  -pitch [dpfe_microns $m5_pitch] -offset [dpfe_microns $m5_offset]
set mesh_pitch $::env(DPFE_M89_PITCH)
foreach layer {M8 M9} {
  set width $::env(DPFE_${layer}_WIDTH)
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$mesh_pitch / 2 - $width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# RAM grids: M5 straps over each RAM pick up its M4 pins
# Each RAM has a grid of its own with its straps centered on it, so that no strap
# is clipped to an odd width at a RAM edge or lies over the pins along that edge.
set keepout $::env(DPFE_RAM_KEEPOUT)
set edge_margin [dpfe_dbu 0.5]
set strap_step [expr {$m5_width + $m5_spacing}]
set number 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set straps [expr {([$box getDX] - 2 * $edge_margin - $m5_width) / $strap_step + 1}]
  set span [expr {($straps - 1) * $strap_step + $m5_width}]
  set first [expr {[$box xMin] + ([$box getDX] - $span) / 2 + $m5_width / 2}]
  set first [expr {$first - ($first - $m5_origin) % $m5_step}]
  set offset [expr {$first - [$box xMin]}]
  # The grid finds its instances by regular expression, so the name is quoted.
  set pattern ^[regsub -all {[][\\.*?+(){}^$|]} [$inst getName] {\\&}]\$
  define_pdn_grid -name ram$number -macro -instances [list $pattern] \
    -halo [list $keepout $keepout $keepout $keepout] -grid_over_boundary
  add_pdn_stripe -grid ram$number -layer M5 -width [dpfe_microns $m5_width] -spacing [dpfe_microns $m5_spacing] \
    -pitch [dpfe_microns $m5_pitch] -offset [dpfe_microns $offset]
  add_pdn_connect -grid ram$number -layers {M4 M5}
  incr number
}

pdngen

# Collect the straps of a net on one layer
proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# Join M5 to M8 through via stacks
# M6 and M7 may carry supply only as 0.032 um wires on tracks that are not reserved,
# each with a single cut, so every stack is drawn here rather than by pdngen.
set free_m6 [lmap track [rules_free_tracks M6] {dpfe_dbu $track}]
set free_m7 [lmap track [rules_free_tracks M7] {dpfe_dbu $track}]
set half_wire [expr {[[$tech findLayer M6] getWidth] / 2}]
set half_cut [dpfe_dbu 0.012]
set pad [dpfe_dbu 0.040]
set cut_pitch [dpfe_dbu 0.128]
set stacks_per_crossing $::env(DPFE_STACKS)
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

proc inside {tracks low high} {
  set found {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend found $track
    }
  }
  return $found
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set missed 0
  set drawn {}
  foreach upper [straps $net M8] {
    lassign $upper upper_left upper_bottom upper_right upper_top

    # Spread the cuts over free M6 tracks inside the M8 strap, one cut pitch apart at least
    set rows {}
    foreach track [inside $free_m6 [expr {$upper_bottom + $pad}] [expr {$upper_top - $pad}]] {
      if {![llength $rows] || $track - [lindex $rows end] >= $cut_pitch} {
        lappend rows $track
      }
    }
    set step [expr {max(1, [llength $rows] / $stacks_per_crossing)}]
    set chosen {}
    for {set index [expr {$step / 2}]} {$index < [llength $rows] && [llength $chosen] < $stacks_per_crossing} {incr index $step} {
      lappend chosen [lindex $rows $index]
    }
    foreach lower [straps $net M5] {
      lassign $lower lower_left lower_bottom lower_right lower_top
      if {$lower_bottom > [lindex $chosen 0] || $lower_top < [lindex $chosen end]} {
        continue
      }

      # Take the free M7 track nearest the middle of the M5 strap
      set middle [expr {($lower_left + $lower_right) / 2}]
      set columns [inside $free_m7 [expr {$lower_left + $half_cut}] [expr {$lower_right - $half_cut}]]
      if {![llength $columns]} {
        incr missed
        continue
      }
      set column [lindex $columns 0]
      foreach candidate $columns {
        if {abs($candidate - $middle) < abs($column - $middle)} {
          set column $candidate
        }
      }

      # Skip M5 straps beyond the ends of the M8 strap
      # pdngen ends each M8 strap at its last M9 via, so a stack outside it would leave
      # an M8 pad of its own below the minimum area.
      if {$column - $pad < $upper_left || $column + $pad > $upper_right} {
        continue
      }
      if {[dict exists $drawn $column,[lindex $chosen 0]]} {
        continue
      }
      dict set drawn $column,[lindex $chosen 0] 1

      # Draw one M7 wire across the stacks and one short M6 wire at each
      odb::dbSBox_create $swire $m7 [expr {$column - $half_wire}] [expr {[lindex $chosen 0] - $pad}] \
        [expr {$column + $half_wire}] [expr {[lindex $chosen end] + $pad}] STRIPE
      foreach row $chosen {
        odb::dbSBox_create $swire $m6 [expr {$column - $pad}] [expr {$row - $half_wire}] \
          [expr {$column + $pad}] [expr {$row + $half_wire}] STRIPE
        foreach via [list $via56 $via67 $via78] {
          odb::dbSBox_create $swire $via $column $row STRIPE
        }
        incr count
      }
    }
  }
  if {$missed} {
    error "flow: $missed M5 straps of $net_name have no free M7 track"
  }
  puts "flow: $count via stacks from M5 to M8 on $net_name"
}

dpfe_check_supplies
dpfe_write 5_grid
