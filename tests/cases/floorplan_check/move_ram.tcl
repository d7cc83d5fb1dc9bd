# Moved RAM case for the floorplan check

foreach name {DPFE_BAD_IN DPFE_BAD_OUT} {
  if {![info exists ::env($name)]} {
    error "case: $name is not set"
  }
}
read_db $::env(DPFE_BAD_IN)

# Drop the phase 2 RAM off the north row and turn it round
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_phase_ram(_|\\?\[)2} [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x [expr {$y - 20000}]
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {$moved != 1} {
  error "case: found $moved phase 2 RAMs to move"
}
write_db $::env(DPFE_BAD_OUT)
puts "case: phase 2 RAM moved 20 um south and turned to R0"
