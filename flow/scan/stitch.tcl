# Scan chain stitching by location

source [file join [file dirname [info script]] chains.tcl]
scan::stitch
