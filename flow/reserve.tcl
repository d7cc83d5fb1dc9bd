# DPFE reserved tracks

source $::env(DPFE_ROOT)/flow/util.tcl
read_db $::env(DPFE_BUILD)/3_taps.odb

# Block every fourth M6 and M7 track for the buses of the ISP top
dpfe_rules
rules_reserve_tracks

dpfe_write 4_reserve
