# Scan flop replacement

namespace eval scan {
  variable synchronizers {u_pix_rst_sync u_af_rst_sync u_af_rst_pix_sync u_pix_rst_af_sync}
}

proc scan::synchronizer_of { name } {
  variable synchronizers
  set name [string map {\\ {}} $name]
  foreach prefix $synchronizers {
    if { [string match "${prefix}.*" $name] || [string match "${prefix}/*" $name] } {
      return $prefix
    }
  }
  return ""
}

proc scan::iterm_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "scan: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc scan::replace_flops {} {
  variable synchronizers
  set db [ord::get_db]
  set block [ord::get_db_block]

  set scan_en [$block findBTerm scan_en]
  if { $scan_en == "NULL" || [$scan_en getNet] == "NULL" } {
    error "scan: port scan_en is missing or unconnected"
  }
  set scan_en_net [$scan_en getNet]

  # Sort the flops before any instance changes
  set replace {}
  set kept {}
  set present 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt] } {
      set synchronizer [scan::synchronizer_of [$inst getName]]
      if { $synchronizer != "" } {
        dict incr kept $synchronizer
      } else {
        lappend replace [list $inst SDFHx${drive}_ASAP7_75t_$vt]
      }
    } elseif { [regexp {^SDFHx[1-4]_ASAP7_75t_} $master_name] } {
      incr present
    } elseif { [regexp {^(DFF|SDF|DHL|DLL|ASYNC|DFFASR)} $master_name] } {

      # Any other storage cell would leave a flop out of the chains.
      error "scan: [$inst getName] is a $master_name, which has no scan replacement here"
    }
  }
  if { [llength $replace] == 0 && $present == 0 } {
    error "scan: no flop to replace"
  }
  foreach synchronizer $synchronizers {
    if { ![dict exists $kept $synchronizer] } {
      error "scan: no flop found under $synchronizer, so its flops cannot be kept out"
    }
  }

  # Replace each flop, keeping its name, place and nets
  set counts {}
  foreach item $replace {
    lassign $item inst master_name
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      error "scan: master $master_name is not loaded"
    }
    set name [$inst getName]
    set module [$inst getModule]
    set clock_net [scan::iterm_net $inst CLK]
    set data_net [scan::iterm_net $inst D]
    set output_net [scan::iterm_net $inst QN]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    if { $module != "NULL" && $module != [$block getTopModule] } {
      set scan_inst [odb::dbInst_create $block $master $name 0 $module]
    } else {
      set scan_inst [odb::dbInst_create $block $master $name]
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm QN] connect $output_net
    [$scan_inst findITerm SE] connect $scan_en_net

    # Feed SI from the flop's own output until the chains are stitched.
    [$scan_inst findITerm SI] connect $output_net
    dict incr counts $master_name
  }

  set kept_count [tcl::mathop::+ {*}[dict values $kept]]
  puts "scan: [llength $replace] flops replaced, $kept_count reset synchronizer flops kept, $present already scan flops"
  dict for {master_name count} $counts {
    puts "scan:   $count $master_name"
  }
}

scan::replace_flops
