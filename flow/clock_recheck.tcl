# DPFE trunk route markers checked again

# Check each marked area of the saved trunk route again, in a fresh run of the router's checker
# The router keeps the shapes it started with, so only a new run sees the pin-window
# blockages gone.
read_db $::env(DPFE_RECHECK_DB)
set input [open $::env(DPFE_RECHECK_BOXES)]
set boxes [split [string trim [read $input]] \n]
close $input
set output [open $::env(DPFE_RECHECK_REPORT) w]
set index 0
foreach box $boxes {
  incr index
  set part $::env(DPFE_RECHECK_REPORT).$index
  drt::check_drc -box $box -output_file $part
  set file [open $part]
  puts -nonewline $output [read $file]
  close $file
  file delete $part
}
close $output
puts "flow: checked [llength $boxes] marked areas again"
