# DPFE placement steps with the cells locked

# Run a step with every placed cell locked, then unlock the same cells
# A cell that was locked before the step stays locked, and a new cell keeps its own status.
proc with_cells_locked {script} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  uplevel 1 $script
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
