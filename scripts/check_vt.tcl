# Threshold voltage mix check

namespace eval check {
  variable slvt_limit_pct 28.0
}

proc check::cannot_run {message} {
  puts "check_vt: cannot run: $message"
  puts "check_vt: FAIL"
  exit 2
}

if {![info exists ::env(DPFE_CHECK_DB)] || ![file exists $::env(DPFE_CHECK_DB)]} {
  check::cannot_run "DPFE_CHECK_DB names no file"
}
if {[catch {read_db $::env(DPFE_CHECK_DB)} message]} {
  check::cannot_run "read_db stopped: $message"
}
set block [ord::get_db_block]
puts "check_vt: read $::env(DPFE_CHECK_DB)"

# Count the logic cells by threshold voltage
# Taps, fillers and decaps carry no logic, so leaving them out gives the larger SLVT share.
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set physical 0
set macros 0
set unknown {}
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set vt [dict get {L LVT R RVT SL SLVT SRAM SRAM} $flavour]
  dict incr counts $vt

  # Flops, clock gates and cells that drive a clock net must be LVT
  set clocked 0
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    set clocked 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked && $vt ne "LVT"} {
    lappend clock_cells "[$inst getName] ($name)"
  }
}
if {[llength $unknown]} {
  check::cannot_run "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
if {$logic == 0} {
  check::cannot_run "the database holds no logic cell"
}
dict for {vt count} $counts {
  puts [format "check_vt: %-4s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $logic}]]
}
puts "check_vt: $logic logic cells, $physical taps, fillers and decaps, $macros macros left out"

set failures 0
set share [expr {100.0 * [dict get $counts SLVT] / $logic}]
if {$share > $check::slvt_limit_pct} {
  puts [format "check_vt: FAIL SLVT share %.1f%% is above the limit of %.0f%%" $share $check::slvt_limit_pct]
  incr failures
} else {
  puts [format "check_vt: PASS SLVT share %.1f%% is within the limit of %.0f%%" $share $check::slvt_limit_pct]
}
if {[llength $clock_cells]} {
  puts "check_vt: FAIL [llength $clock_cells] flops, clock gates or clock drivers are not LVT"
  foreach cell [lrange $clock_cells 0 19] {
    puts "check_vt:   $cell"
  }
  incr failures
} else {
  puts "check_vt: PASS every flop, clock gate and clock driver is LVT"
}

if {$failures} {
  puts "check_vt: FAIL"
  exit 1
}
puts "check_vt: PASS"
exit 0
