# DPFE timing repair

source $::env(DPFE_ROOT)/flow/util.tcl
dpfe_open 6_place
estimate_parasitics -placement

# Buffer the test controls
# Both modes hold scan_en and scan_mode constant, so the resizer sees no slew on their nets and
# would leave scan_en driving every scan flop. They are freed for this repair only.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
dpfe_read_sdc

# Buffer every data port
# Scan inputs and af_rec_ready reached logic directly, and sign-off wants a buffer at each
# port that switches. The clock ports keep their own tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Repair slew, capacitance and fanout, then setup
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
global_connect

dpfe_check_constraints
dpfe_report_timing 7_repair
dpfe_write 7_repair
