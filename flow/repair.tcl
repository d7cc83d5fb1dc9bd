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

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -repair_tns 100
global_connect

dpfe_check_constraints
dpfe_report_timing 7_repair
dpfe_write 7_repair
