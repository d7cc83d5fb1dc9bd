# Workload power by class and threshold voltage

# Take the database and the sign-off power table from the caller
foreach name {DPFE_POWER_DB DPFE_POWER_INSTANCES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "power_table: cannot run: $name names no file"
    exit 2
  }
}
read_db $::env(DPFE_POWER_DB)
set block [ord::get_db_block]

# Read the kind of link of each hold buffer, where given
set links {}
if {[info exists ::env(DPFE_POWER_HOLD)]} {
  if {![file exists $::env(DPFE_POWER_HOLD)]} {
    puts "power_table: cannot run: DPFE_POWER_HOLD names no file"
    exit 2
  }
  set file [open $::env(DPFE_POWER_HOLD)]
  gets $file header
  if {![string match "buffer,master,stage,link,*" $header]} {
    puts "power_table: cannot run: $::env(DPFE_POWER_HOLD) has header $header"
    exit 2
  }
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name - - link
    dict set links $name $link
  }
  close $file
}

# Name the class of every instance
# The clock tree is every cell that drives a clock net, clock gates included.
proc class_of {inst} {
  global links
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^hold\d+$} $name]} {
    return [expr {[dict exists $links $name] ? "hold buffers, [dict get $links $name]" : "hold buffers"}]
  }
  if {[$master isBlock]} {
    return RAMs
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    return "fill, taps and decaps"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return "clock tree"
    }
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    return registers
  }
  return "other logic"
}

proc threshold_of {master} {
  if {[$master isBlock]} {
    return RAM
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return other
}

proc value_or {table keys default} {
  return [expr {[dict exists $table {*}$keys] ? [dict get $table {*}$keys] : $default}]
}

# Read the sign-off table and add up each class
set file [open $::env(DPFE_POWER_INSTANCES)]
gets $file header
set columns [split $header \t]
set wanted {}
foreach key {instance internal switching leakage total} {
  set index [lsearch -regexp $columns "(?i)^${key}"]
  if {$index < 0} {
    puts "power_table: cannot run: no $key column in the header: $header"
    exit 2
  }
  dict set wanted $key $index
}
set sums {}
set thresholds {}
set counts {}
set unmatched 0
set rows 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields [dict get $wanted instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    incr unmatched
    continue
  }
  set class [class_of $inst]
  dict incr counts $class
  foreach key {internal switching leakage total} {
    set value [lindex $fields [dict get $wanted $key]]
    if {![string is double -strict $value]} {
      puts "power_table: cannot run: unreadable $key for $name: $line"
      exit 2
    }
    dict set sums $class $key [expr {[value_or $sums [list $class $key] 0.0] + 1000.0 * $value}]
  }
  set threshold [threshold_of [$inst getMaster]]
  dict set thresholds $threshold count [expr {[value_or $thresholds [list $threshold count] 0] + 1}]
  dict set thresholds $threshold leakage [expr {[value_or $thresholds [list $threshold leakage] 0.0] + 1000.0 * [lindex $fields [dict get $wanted leakage]]}]
  incr rows
}
close $file
if {$rows == 0} {
  puts "power_table: cannot run: $::env(DPFE_POWER_INSTANCES) holds no instance of the database"
  exit 2
}
if {$unmatched} {
  puts "power_table: cannot run: $unmatched instances of the power table are not in the database"
  exit 2
}

# Print the tables in mW
# The sign-off table holds each instance's Liberty power. The RAM power that the limits add
# to each RAM instance is the difference to the command's total, where its report is given.
puts "power_table: $rows instances from [file tail $::env(DPFE_POWER_INSTANCES)], in mW"
puts [format "%-34s %8s %12s %12s %12s %12s" class cells internal switching leakage total]
set total {}
foreach class [lsort [dict keys $sums]] {
  set row [dict get $sums $class]
  puts [format "%-34s %8d %12.4f %12.4f %12.6f %12.4f" $class [dict get $counts $class] \
    [dict get $row internal] [dict get $row switching] [dict get $row leakage] [dict get $row total]]
  foreach key {internal switching leakage total} {
    dict set total $key [expr {[value_or $total [list $key] 0.0] + [dict get $row $key]}]
  }
}
puts [format "%-34s %8d %12.4f %12.4f %12.6f %12.4f" "total of the instances" $rows \
  [dict get $total internal] [dict get $total switching] [dict get $total leakage] [dict get $total total]]
if {[info exists ::env(DPFE_POWER_REPORT)]} {
  set file [open $::env(DPFE_POWER_REPORT)]
  set report [read $file]
  close $file
  if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $report -> power]} {
    puts "power_table: cannot run: no power_mw in $::env(DPFE_POWER_REPORT)"
    exit 2
  }
  puts [format "%-34s %8s %12s %12s %12s %12.4f" "RAM power added by the limits" "" "" "" "" [expr {$power - [dict get $total total]}]]
  puts [format "%-34s %8s %12s %12s %12s %12.4f" "power_mw of the command" "" "" "" "" $power]
}
puts "\npower_table: leakage by threshold voltage"
foreach threshold [lsort [dict keys $thresholds]] {
  puts [format "%-34s %8d %12.6f" $threshold [dict get $thresholds $threshold count] [dict get $thresholds $threshold leakage]]
}
