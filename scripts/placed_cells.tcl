# Placed cells and standard-cell area

# Count every cell but the RAMs, fill, taps and decaps, as the README's figures do
if {![info exists ::env(DPFE_CELLS_DBS)] || [llength $::env(DPFE_CELLS_DBS)] == 0} {
  puts "placed_cells: cannot run: DPFE_CELLS_DBS names no database"
  exit 2
}
foreach path $::env(DPFE_CELLS_DBS) {
  if {![file exists $path]} {
    puts "placed_cells: cannot run: $path is missing"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set hold 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [regexp {^(FILL|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold
    }
  }
  if {$cells == 0} {
    puts "placed_cells: cannot run: $path holds no standard cell"
    exit 2
  }
  puts [format "placed_cells: %s: %d cells, %.1f um2, %d hold buffers" [file tail $path] $cells $area $hold]
  odb::dbDatabase_destroy $db
}
