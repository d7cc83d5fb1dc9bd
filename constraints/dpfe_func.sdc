# DPFE functional mode

# pix_clk
create_clock -name pix_clk -period 909 [get_ports pix_clk]
set_clock_uncertainty -setup 27 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# af_clk
create_clock -name af_clk -period 2500 [get_ports af_clk]
set_clock_uncertainty -setup 75 [get_clocks af_clk]
set_clock_uncertainty -hold 8 [get_clocks af_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan_mode low so that the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Sensor stream, west
set_input_delay {*}$pix_outside -max 360 [get_ports sen_*]
set_input_delay {*}$pix_outside -min 0 [get_ports sen_*]

# Image stream, east
set_output_delay {*}$pix_outside -max 410 [get_ports img_*]
set_output_delay {*}$pix_outside -min 0 [get_ports img_*]

# Autofocus records, east
set_input_delay {*}$af_outside -max 1250 [get_ports af_rec_ready]
set_input_delay {*}$af_outside -min 0 [get_ports af_rec_ready]
set_output_delay {*}$af_outside -max 1250 [get_ports {af_rec_valid af_rec_data[*]}]
set_output_delay {*}$af_outside -min 0 [get_ports {af_rec_valid af_rec_data[*]}]

# Crossings between pix_clk and af_clk
# The record count and the records cross between unrelated clocks through two-stage synchronizers.
# One pix_clk period bounds each path, so that Gray-coded bits arrive within one synchronizer cycle
# and the record words settle before the count that announces them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks af_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks af_clk] -to [get_clocks pix_clk]
# Edges of unrelated clocks have no fixed distance, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks af_clk]
set_false_path -hold -from [get_clocks af_clk] -to [get_clocks pix_clk]

# Reset inputs
# Each reset is asynchronous and enters every domain through a two-stage synchronizer,
# so it is bounded like a crossing and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {pix_rst_n af_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n af_rst_n}]

# Scan ports
# The tester drives the chains only in shift mode, so in functional operation
# the scan inputs and outputs are static and are bounded like asynchronous ports.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 909 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
