# Manufacturability rules on the platform copy

foreach name {RULES_PLATFORM_DIR RULES_SOURCE} {
  if { ![info exists ::env($name)] } {
    error "platform: $name is not set"
  }
}
set platform_dir $::env(RULES_PLATFORM_DIR)
puts "platform: tightening $platform_dir"

# Read the technology and every standard-cell view that the flow can load
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lsort [concat \
  [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef] \
  [glob $platform_dir/lef/asap7sc7p5t_DFFHQN*.lef]]]
foreach lef $cell_lefs {
  read_lef $lef
}
puts "platform: read [llength $cell_lefs] cell views"

# Derive the padded masters from the views
source $::env(RULES_SOURCE)
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE"
         && [rules::signal_pin_count $master] >= $rules::padding_pin_count } {
      lappend padded [$master getName]
    }
  }
}
set padded [lsort -unique $padded]
foreach required {SDFHx1_ASAP7_75t_L SDFHx4_ASAP7_75t_SL FAx1_ASAP7_75t_L} {
  if { [lsearch -exact $padded $required] < 0 } {
    error "platform: $required is missing from the padded masters"
  }
}
puts "platform: [llength $padded] masters with $rules::padding_pin_count or more signal pins"

# Write the rule procedures with the derived list
set source_file [open $::env(RULES_SOURCE)]
set procedures [read $source_file]
close $source_file
set rules_file [open $platform_dir/dpfe_rules.tcl.tmp w]
puts $rules_file "# Manufacturability rules, written by make platform\n"
puts $rules_file "namespace eval rules {"
puts $rules_file "  variable padded_masters {"
foreach name $padded {
  puts $rules_file "    $name"
}
puts $rules_file "  }"
puts $rules_file "}\n"
puts -nonewline $rules_file [regsub {^#[^\n]*\n\n} $procedures ""]
close $rules_file
file rename -force $platform_dir/dpfe_rules.tcl.tmp $platform_dir/dpfe_rules.tcl

# Route the clock trunk through the rule instead of the stock layer range
set fastroute_path $platform_dir/fastroute.tcl
set fastroute_file [open $fastroute_path]
set fastroute [read $fastroute_file]
close $fastroute_file
set clock_line {set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)}
set replacement "source \$::env(PLATFORM_DIR)/dpfe_rules.tcl\nrules_clock_layers"
set count [regsub -all -- [string map {$ \\$ ( \\( ) \\) - \\-} $clock_line] $fastroute $replacement fastroute]
if { $count != 1 } {
  error "platform: expected one clock layer line in $fastroute_path, found $count"
}
set fastroute_file [open $fastroute_path w]
puts -nonewline $fastroute_file $fastroute
close $fastroute_file
puts "platform: $fastroute_path applies rules_clock_layers"
