# Faults beside trunk wires that signoff's routing check found after the change's route, as its
# routing/violations.txt gives them. flow/eco/route.tcl routes the other net of each again, kept
# off the fault's place. Runs E3 and E4 both found this one.
Corner Spacing/M3: _044413_ and clock_free0_region_2_net at 81.243 35.117 um
