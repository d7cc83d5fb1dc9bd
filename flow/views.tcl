# DPFE hand-off views

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/cover.tcl
set corner $::env(DPFE_VIEW_CORNER)
set views $::env(DPFE_BUILD)/views
file mkdir $views

# Read one corner alone, so that each view keeps its own clock-to-output
set libraries [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "flow: no views for a corner named $corner"
}
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(DPFE_BUILD)/13_final.odb
set ::clock_tree_built 1
read_spef $::env(DPFE_BUILD)/13_final.spef
dpfe_read_sdc

# Drive the inputs ideally in the timing view
# A driving cell would be counted into every arc of the model, and the top's own driver
# takes its place there.
set_drive 0 [all_inputs]
write_timing_model -library_name dpfe_$corner -cell_name dpfe $views/dpfe_$corner.lib
puts "flow: wrote $views/dpfe_$corner.lib"

# Constraints and abstract once, with the slow corner
if {$corner ne "slow"} {
  exit
}
write_sdc -no_timestamp $views/dpfe.sdc
puts "flow: wrote $views/dpfe.sdc"

# Take the pins and the occupied layers from the tool's abstract
set draft $views/dpfe.draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set text [read $file]
close $file
file delete $draft
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND dpfe\n" $text]
if {$obs_start < 0 || $obs_end < $obs_start} {
  error "flow: the tool's abstract has no obstruction section"
}
set occupied {}
foreach {match name} [regexp -all -inline -line {^\s*LAYER (\S+) ;$} [string range $text $obs_start $obs_end]] {
  lappend occupied $name
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set wide [expr {max([$die dx], [$die dy])}]
set openings {}

# Open every reserved track
# The obstruction beside a track counts as wide metal, so the opening reaches half a
# minimum wire plus the wide spacing (0.016 + 0.072 um on M6 and M7).
dpfe_rules
foreach layer_name $::rules::reserved_layers {
  set layer [$tech findLayer $layer_name]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing $wide $wide]}]
  set tracks [rules::tracks $layer_name 1]
  foreach center $tracks {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      dict lappend openings $layer_name [list [$die xMin] [expr {$center - $reach}] [$die xMax] [expr {$center + $reach}]]
    } else {
      dict lappend openings $layer_name [list [expr {$center - $reach}] [$die yMin] [expr {$center + $reach}] [$die yMax]]
    }
  }
  puts "flow: [llength $tracks] reserved $layer_name tracks open [dpfe_microns $reach] um each side"
}

# Clear every pin by the spacing to wide metal
# A supply strap's column is opened from edge to edge, because the top continues each
# M9 strap across the block's north and south edges.
set pin_count 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set length [expr {max([$box getDX], [$box getDY])}]
      set clear [$layer getSpacing $wide $length]
      set x0 [expr {max([$box xMin] - $clear, [$die xMin])}]
      set y0 [expr {max([$box yMin] - $clear, [$die yMin])}]
      set x1 [expr {min([$box xMax] + $clear, [$die xMax])}]
      set y1 [expr {min([$box yMax] + $clear, [$die yMax])}]
      if {$supply && [$layer getDirection] eq "VERTICAL"} {
        set y0 [$die yMin]
        set y1 [$die yMax]
      } elseif {$supply} {
        set x0 [$die xMin]
        set x1 [$die xMax]
      }
      dict lappend openings [$layer getName] [list $x0 $y0 $x1 $y1]
      incr pin_count
    }
  }
}
puts "flow: $pin_count pin shapes cleared of obstructions"

# Allow the mirror about the x axis, which keeps the sensor pins on the west edge
if {![regsub {\n  SIZE [^\n]*;} $text "&\n  SYMMETRY X ;" text]} {
  error "flow: the tool's abstract has no SIZE statement"
}
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND dpfe\n" $text]

# Write the abstract with the new obstructions
set lef [open $views/dpfe.lef w]
puts -nonewline $lef [string range $text 0 $obs_start]
puts $lef "  OBS"
foreach layer_name $occupied {
  set layer_openings {}
  if {[dict exists $openings $layer_name]} {
    set layer_openings [dict get $openings $layer_name]
  }
  puts $lef "    LAYER $layer_name ;"
  set rects [dpfe_cover $die $layer_openings]
  foreach rect $rects {
    puts $lef "      RECT [join [lmap coordinate $rect {format %.3f [dpfe_microns $coordinate]}]] ;"
  }
  puts "flow: $layer_name obstructed by [llength $rects] rectangles"
}
puts -nonewline $lef [string range $text [expr {$obs_end + 1}] end]
close $lef
puts "flow: wrote $views/dpfe.lef"
