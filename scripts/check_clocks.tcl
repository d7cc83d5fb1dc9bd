# Clock skew and insertion delay check

namespace eval check {
  variable skew_limit_ps 80.0
  variable insertion_limit_ps 350.0
  variable corners {slow typical fast}
}

proc check::cannot_run {message} {
  puts "check_clocks: cannot run: $message"
  puts "check_clocks: FAIL"
  exit 2
}

# Take the kit's paths from the synthesis run and the database from the caller
foreach name {DPFE_VARS DPFE_CHECK_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    check::cannot_run "$name names no file"
  }
}
source $::env(DPFE_VARS)
foreach name {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS SET_RC_TCL RCX_RULES} {
  if {![info exists ::env($name)]} {
    check::cannot_run "the flow settings do not give $name"
  }
}
set sdc_file [expr {[info exists ::env(DPFE_CHECK_SDC)] ? $::env(DPFE_CHECK_SDC) : "constraints/dpfe_func.sdc"}]
if {![file exists $sdc_file]} {
  check::cannot_run "no constraints at $sdc_file"
}

# Read the three corners and the database
define_corners {*}$check::corners
foreach corner $check::corners variable {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
if {[catch {read_db $::env(DPFE_CHECK_DB)} message]} {
  check::cannot_run "read_db stopped: $message"
}
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check::cannot_run "read_sdc stopped: $message"
}
puts "check_clocks: read $::env(DPFE_CHECK_DB) with $sdc_file"

# Stop on a database without a clock tree
set tree_buffers 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[string match BUF* [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  check::cannot_run "the database has no clock buffer, so no tree is built"
}
puts "check_clocks: $tree_buffers clock buffers"

# Take parasitics from the routed wires, else from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join [file dirname $::env(DPFE_CHECK_DB)] check_clocks.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $check::corners {
    read_spef -corner $corner $spef
  }
  puts "check_clocks: parasitics extracted from the routed wires"
} else {

  # Estimate clock wires as M5, where the rule puts every net above the last buffer level
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "check_clocks: the clock nets are not routed, so parasitics are estimated from the placement with M5 clock wires"
}

# Register clock pins, and the RAM clock pins that Liberty marks as clocks
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set register_count [dict size $sinks]
set ram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      set found 1
    }
  }
  if {!$found} {
    check::cannot_run "RAM [$inst getName] has no clock pin in its Liberty view"
  }
  incr ram_count
}
if {$register_count == 0 || $ram_count == 0} {
  check::cannot_run "found $register_count register clock pins and $ram_count RAMs"
}
puts "check_clocks: $register_count register clock pins and $ram_count RAM clock pins"

# Rising-edge latency of each sink at each corner, midway between early and late
sta::worst_slack_cmd max
set latency {}
set unclocked {}
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      dict lappend times [list $clock $corner] $time
    }
    $paths finish
  }
  if {[dict size $times] == 0} {
    lappend unclocked $name
    continue
  }
  dict for {key values} $times {
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    dict set latency {*}$key $name $middle
  }
}
if {[llength $unclocked]} {
  check::cannot_run "[llength $unclocked] sinks see no propagated clock, first [lindex $unclocked 0]"
}

# Skew and insertion delay per clock and corner
set failures 0
dict for {clock by_corner} $latency {
  foreach corner $check::corners {
    if {![dict exists $by_corner $corner]} {
      check::cannot_run "$clock has no arrival at the $corner corner"
    }
    set times [dict get $by_corner $corner]
    set early ""
    set late ""
    dict for {name time} $times {
      if {$early eq "" || $time < [dict get $times $early]} {
        set early $name
      }
      if {$late eq "" || $time > [dict get $times $late]} {
        set late $name
      }
    }
    set insertion [sta::time_sta_ui [dict get $times $late]]
    set skew [expr {$insertion - [sta::time_sta_ui [dict get $times $early]]}]
    set verdict PASS
    if {$skew > $check::skew_limit_ps || $insertion > $check::insertion_limit_ps} {
      set verdict FAIL
      incr failures
    }
    puts [format "check_clocks: %s %s %s corner, %d sinks: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
            $verdict $clock $corner [dict size $times] $skew $check::skew_limit_ps $insertion $check::insertion_limit_ps]
    puts "check_clocks:   earliest $early, latest $late"
  }
}
if {[dict size $latency] < 2} {
  check::cannot_run "found [dict size $latency] clocks, expected pix_clk and af_clk"
}

if {$failures} {
  puts "check_clocks: FAIL"
  exit 1
}
puts "check_clocks: PASS"
exit 0
