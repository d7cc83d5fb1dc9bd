# DPFE floorplan

source $::env(DPFE_ROOT)/flow/util.tcl

# Read the netlist
dpfe_read_views
read_verilog $::env(DPFE_NETLIST)
link_design $::env(DESIGN_NAME)

# Replace flops by scan flops
source $::env(DPFE_SCAN_DIR)/replace.tcl
dpfe_read_sdc
dpfe_check_constraints
dpfe_write 1_scan

# Sum the standard cells and the RAMs
set block [ord::get_db_block]
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dpfe_microns [$master getWidth]] * [dpfe_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the starting utilization in whole rows
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] != "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
if {$site == "NULL"} {
  error "flow: site $::env(PLACE_SITE) is not in the kit"
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set aspect $::env(DPFE_ASPECT)
if {[info exists ::env(DPFE_CORE_SIZE)] && $::env(DPFE_CORE_SIZE) ne ""} {
  lassign $::env(DPFE_CORE_SIZE) width height
  set core_width [dpfe_dbu $width]
  set core_height [dpfe_dbu $height]
  puts "flow: core size fixed at $width x $height um"
} else {
  set core_target [expr {($cell_area + $ram_area) / $::env(DPFE_UTILIZATION)}]
  set rows [expr {int(ceil([dpfe_dbu [expr {sqrt($core_target / $aspect)}]] / double($row_height)))}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {int(round($aspect * $core_height))}]
}
if {$core_width % $site_width || $core_height % $row_height} {
  error "flow: a core of $core_width x $core_height DBU is not a whole number of sites and rows"
}
set core_area [expr {[dpfe_microns $core_width] * [dpfe_microns $core_height]}]
puts [format "flow: standard cells %.1f um2 after scan replacement, RAMs %.1f um2" $cell_area $ram_area]
puts [format "flow: core %.3f x %.3f um, %.1f um2, starting utilization %.2f%%" \
  [dpfe_microns $core_width] [dpfe_microns $core_height] $core_area \
  [expr {100.0 * ($cell_area + $ram_area) / $core_area}]]

# Record the starting cell area for the floorplan check
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area

# Keep the die at the same aspect, with a margin for the pins
set margin_y [dpfe_dbu $::env(DPFE_CORE_MARGIN)]
set margin_x [expr {int(round($aspect * $margin_y))}]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
initialize_floorplan -site [$site getName] \
  -die_area [lmap value $die {dpfe_microns $value}] \
  -core_area [lmap value $core {dpfe_microns $value}]
source $::env(MAKE_TRACKS)
lassign $core core_left core_bottom core_right core_top
lassign $die - - die_right die_top

# Find the RAMs by master and instance name
set roles {
  grid   fakeram_256x128  {u_gain[./]u_grid_ram[./]}
  zone   fakeram_256x64   {u_stats[./]u_zone_ram[./]}
  phase0 fakeram_256x128  {u_combine[./].*u_phase_ram(_|\[)0\]?[./]}
  phase1 fakeram_256x128  {u_combine[./].*u_phase_ram(_|\[)1\]?[./]}
  phase2 fakeram_256x128  {u_combine[./].*u_phase_ram(_|\[)2\]?[./]}
  phase3 fakeram_256x128  {u_combine[./].*u_phase_ram(_|\[)3\]?[./]}
  band0  fakeram7_256x256 {u_corr[./].*u_band_ram(_|\[)0\]?[./]}
  band1  fakeram7_256x256 {u_corr[./].*u_band_ram(_|\[)1\]?[./]}
}
set rams {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
foreach {role master pattern} $roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: [llength $found] instances of $master match the $role RAM"
  }
  dict set rams $role [lindex $found 0]
  puts "flow: $role RAM is [[lindex $found 0] getName]"
}
if {$macro_count != [dict size $rams]} {
  error "flow: the netlist holds $macro_count macros, not the eight RAMs"
}

# Plan the north row from west to east
# R180 turns the pins east and MX keeps them west, and both bring the clock and address pins south.
set row {
  {grid R180} {channel 1} {zone MX} {back} {phase0 R180} {channel 2} {phase1 MX} {back}
  {phase2 R180} {channel 3} {phase3 MX} {back} {band0 R180} {channel 4} {band1 MX}
}
set keepout [dpfe_dbu $::env(DPFE_RAM_KEEPOUT)]
set channel_least [dpfe_dbu $::env(DPFE_CHANNEL_MIN)]
set weights $::env(DPFE_CHANNEL_WEIGHTS)

proc row_spare {row rams core_width keepout channel_least} {
  set spare $core_width
  foreach item $row {
    lassign $item kind
    if {$kind eq "channel"} {
      incr spare [expr {-$channel_least - 2 * $keepout}]
    } elseif {$kind eq "back"} {
      incr spare [expr {-2 * $keepout}]
    } else {
      incr spare [expr {-[[[dict get $rams $kind] getMaster] getWidth]}]
    }
  }
  return $spare
}

# Move the zone RAM south when the row does not fit
set spare [row_spare $row $rams $core_width $keepout $channel_least]
set zone_south [expr {$spare < 0}]
if {$zone_south} {
  puts "flow: the RAM row is [dpfe_microns [expr {-$spare}]] um too wide, so the zone RAM moves to the south edge"
  set row [lreplace $row 2 3]
  set spare [row_spare $row $rams $core_width $keepout $channel_least]
  if {$spare < 0} {
    error "flow: the RAM row does not fit even without the zone RAM"
  }
  set stacked [expr {[[[dict get $rams zone] getMaster] getHeight] + [[[dict get $rams grid] getMaster] getHeight] + 2 * $keepout + $channel_least}]
  if {$stacked > $core_height} {
    error "flow: the core is too low for the zone RAM below the north row"
  }
}

# Share the spare width between the channels by weight, the rest to the last
set weight_sum [tcl::mathop::+ {*}$weights]
set shares {}
set given 0
foreach weight [lrange $weights 0 end-1] {
  set share [expr {$spare * $weight / $weight_sum}]
  set share [expr {$share - $share % $site_width}]
  lappend shares $share
  incr given $share
}
lappend shares [expr {$spare - $given}]

# Align a RAM so that its M4 pins sit on M4 tracks
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin - m4_step
proc track_error {inst origin step} {
  set box [[$inst findITerm clk] getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {($center - $origin) % $step}]
}

proc place_ram {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place the row along the north edge
set x $core_left
foreach item $row {
  lassign $item kind orient
  if {$kind eq "channel"} {
    incr x [expr {$channel_least + 2 * $keepout + [lindex $shares [expr {$orient - 1}]]}]
    continue
  }
  if {$kind eq "back"} {
    incr x [expr {2 * $keepout}]
    continue
  }
  set inst [dict get $rams $kind]
  set master [$inst getMaster]
  set y [expr {$core_top - [$master getHeight]}]
  place_ram $inst $orient $x $y
  place_ram $inst $orient $x [expr {$y - [track_error $inst $m4_origin $m4_step]}]
  puts "flow: $kind at ([dpfe_microns $x], [dpfe_microns [lindex [$inst getLocation] 1]]) $orient"
  incr x [$master getWidth]
}

# Place the zone RAM on the south edge below the gain unit
if {$zone_south} {
  set inst [dict get $rams zone]
  set x [expr {$core_left + [[[dict get $rams grid] getMaster] getWidth] + 2 * $keepout}]
  place_ram $inst R0 $x $core_bottom
  set error [track_error $inst $m4_origin $m4_step]
  place_ram $inst R0 $x [expr {$core_bottom + ($m4_step - $error) % $m4_step}]
  puts "flow: zone at ([dpfe_microns $x], [dpfe_microns [lindex [$inst getLocation] 1]]) R0"
}

# Keep cells away from the RAMs
# A blockage over each keep-out stops the global placer too, which does not see the cut rows.
dict for {role inst} $rams {
  odb::dbBox_create $inst $keepout $keepout $keepout $keepout
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max($core_left, [$box xMin] - $keepout)}] [expr {max($core_bottom, [$box yMin] - $keepout)}] \
    [expr {min($core_right, [$box xMax] + $keepout)}] [expr {min($core_top, [$box yMax] + $keepout)}]
}
cut_rows -halo_width_x [dpfe_microns $keepout] -halo_width_y [dpfe_microns $keepout]
dpfe_check_macros

# Pins
# Each edge takes its pins in data-flow order at a pitch that fits the span, on the layer's tracks.
set row_bottom $core_top
foreach role {grid phase0 phase1 phase2 phase3 band0 band1} {
  set row_bottom [expr {min($row_bottom, [[[dict get $rams $role] getBBox] yMin])}]
}
set pin_length [dpfe_dbu 0.192]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin - m5_step

proc snap_track {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc place_side {names side first last widest origin step} {
  set count [llength $names]
  set pitch [expr {min($widest, (($last - $first) / $count / $step) * $step)}]
  if {$pitch < 2 * $step} {
    error "flow: $count pins do not fit the $side edge between [dpfe_microns $first] and [dpfe_microns $last] um"
  }
  set start [snap_track [expr {($first + $last - ($count - 1) * $pitch) / 2}] $origin $step]
  foreach name $names {
    place_one $name $side $start
    incr start $pitch
  }
  puts "flow: $count pins on the $side edge at [dpfe_microns $pitch] um pitch"
}

proc place_one {name side position} {
  global die_right pin_length
  set width 0.024
  set length [dpfe_microns $pin_length]
  switch $side {
    west  { place_pin -pin_name $name -layer M4 -location [list [expr {$length / 2}] [dpfe_microns $position]] -pin_size [list $length $width] -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer M4 -location [list [dpfe_microns [expr {$die_right - $pin_length / 2}]] [dpfe_microns $position]] -pin_size [list $length $width] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list [dpfe_microns $position] [expr {$length / 2}]] -pin_size [list $width $length] -force_to_die_boundary }
  }
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Sensor stream on the west edge beside the input registers
set strip_first [expr {$core_bottom + $keepout}]
set strip_last [expr {$row_bottom - $keepout}]
set west [concat sen_valid sen_sol sen_eol sen_sof sen_eof [bus sen_data 40]]
place_side $west west $strip_first $strip_last [dpfe_dbu 0.96] $m4_origin $m4_step

# Image stream and autofocus records on the east edge, image lowest
set east [concat [bus img_data 24] img_sol img_eol img_sof img_eof img_valid \
  [bus af_rec_data 16] af_rec_valid af_rec_ready af_clk af_rst_n [bus af_rec_data 32 16]]
place_side $east east $strip_first $strip_last [dpfe_dbu 0.768] $m4_origin $m4_step

# Clock and test ports on the south edge, pix_clk in the middle
set middle [expr {$die_right / 2}]
set spacing [expr {4 * $m5_step}]
place_one pix_clk south [snap_track $middle $m5_origin $m5_step]
place_one pix_rst_n south [snap_track [expr {$middle - 10 * $spacing}] $m5_origin $m5_step]
place_one scan_mode south [snap_track [expr {$middle + 10 * $spacing}] $m5_origin $m5_step]
place_one scan_en south [snap_track [expr {$middle + 20 * $spacing}] $m5_origin $m5_step]

# Give each scan chain a sixteenth of the south edge, input and output side by side
set slice [expr {$core_width / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set left [expr {$core_left + $chain * $slice}]
  place_one "scan_in\[$chain\]" south [snap_track [expr {$left + $slice / 3}] $m5_origin $m5_step]
  place_one "scan_out\[$chain\]" south [snap_track [expr {$left + 2 * $slice / 3}] $m5_origin $m5_step]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "flow: ports without a pin: $unplaced"
}

dpfe_write 2_floorplan
