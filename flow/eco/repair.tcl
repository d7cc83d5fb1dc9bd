# DPFE left/right exchange, functional repair

source $::env(DPFE_ROOT)/flow/util.tcl
source $::env(DPFE_ROOT)/flow/corners.tcl
source $::env(DPFE_ROOT)/flow/eco/common.tcl
set build $::env(DPFE_BUILD)
set ::env(SDC_FILE) $::env(DPFE_ROOT)/constraints/dpfe_func.sdc
dpfe_open_corners 12_swap_placed 1 0
dpfe_rules
set block [ord::get_db_block]
set start [start_cells]
lassign [cell_changes $start] added resized moved removed
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed since the start"

# Estimate the changed nets from placement and take the extracted wires of the rest
read_change_parasitics
dpfe_read_sdc
dpfe_report_corners 12_swap.before
report_exchange before

# Repair with the clock tree kept and every start cell in its place and width
set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQN*]
puts "eco: [hold_clock_cells] clock cells kept from the repairs"
with_start_locked $start {
  repair_design -slew_margin 5 -cap_margin 5
  puts "eco: [keep_start_widths $start] start cells given back their width after repair_design"
  # Time the change's own cells 10% slower than the constraints' 5% while repairing setup, so
  # that their paths keep a margin for the route: in run E10 the placement estimate read a copied
  # cone path from alloc_ptr into rb_count as met, and it had -6.1 ps at SS after the route.
  # The exchange multiplexers and the select cells are named swap_* too.
  set change_cells [get_cells swap*]
  set_timing_derate -cell_delay -late 1.15 $change_cells
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal
  set_timing_derate -cell_delay -late 1.05 $change_cells
  puts "eco: [keep_start_widths $start] start cells given back their width after setup repair"
  dpfe_repair_hold HB1xp67 2 -allow_setup_violations
  puts "eco: [keep_start_widths $start] start cells given back their width after hold repair"
  rules_padding
  detailed_placement
}
read_change_parasitics
check_placement -verbose
lassign [cell_changes $start] added resized moved removed
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed since the start"
if {[llength $moved]} {
  error "eco: start cells moved: [lrange [lmap inst $moved {$inst getName}] 0 9]"
}
dpfe_report_corners 12_swap.after
report_exchange after
dpfe_write 12_swap_repaired
