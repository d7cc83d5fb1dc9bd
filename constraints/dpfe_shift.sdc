# DPFE scan shift mode

# pix_clk
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
set_clock_uncertainty -setup 75 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# af_clk
create_clock -name af_clk -period 10000 [get_ports af_clk]
set_clock_uncertainty -setup 75 [get_clocks af_clk]
set_clock_uncertainty -hold 8 [get_clocks af_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan_mode high so that the reset synchronizers keep both domains out of reset.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every scan flop shifts and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -cell_delay -early 0.90 $ram_cells
set_timing_derate -cell_delay -late 1.10 $ram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set af_outside [at_mean_arrival af_clk]

# Sensor and image streams
set_input_delay {*}$pix_outside -max 5000 [get_ports sen_*]
set_input_delay {*}$pix_outside -min 0 [get_ports sen_*]
set_output_delay {*}$pix_outside -max 5000 [get_ports img_*]
set_output_delay {*}$pix_outside -min 0 [get_ports img_*]

# Autofocus records
set_input_delay {*}$af_outside -max 5000 [get_ports af_rec_ready]
set_input_delay {*}$af_outside -min 0 [get_ports af_rec_ready]
set_output_delay {*}$af_outside -max 5000 [get_ports {af_rec_valid af_rec_data[*]}]
set_output_delay {*}$af_outside -min 0 [get_ports {af_rec_valid af_rec_data[*]}]

# Scan chains
# A chain never mixes the clocks, so each scan port is timed against the clock of the
# registers it reaches. An unstitched port reaches none and is left on pix_clk.
set af_registers [lmap cell [all_registers -clock af_clk -cells] {get_full_name $cell}]

proc chain_clock {registers af_registers} {
  foreach register $registers {
    if {[get_full_name $register] in $af_registers} {
      return af_clk
    }
  }
  return pix_clk
}

foreach port [get_ports scan_in*] {
  set outside [expr {[chain_clock [get_fanout -from $port -flat -only_cells -endpoints_only] $af_registers] eq "af_clk" ? $af_outside : $pix_outside}]
  set_input_delay {*}$outside -max 5000 $port
  set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports scan_out*] {
  set outside [expr {[chain_clock [get_fanin -to $port -flat -only_cells -startpoints_only] $af_registers] eq "af_clk" ? $af_outside : $pix_outside}]
  set_output_delay {*}$outside -max 5000 $port
  set_output_delay {*}$outside -min 0 $port
}

# Crossings between pix_clk and af_clk
# The functional crossings stay in place while the chains shift, and their capture flops
# select the scan input, so they keep the functional bound and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks af_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks af_clk] -to [get_clocks pix_clk]
# Edges of the two shift clocks have no fixed distance at the pins of the two trees.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks af_clk]
set_false_path -hold -from [get_clocks af_clk] -to [get_clocks pix_clk]

# Reset inputs
# Each reset is asynchronous and enters every domain through a two-stage synchronizer,
# so it is bounded like a crossing and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {pix_rst_n af_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n af_rst_n}]
