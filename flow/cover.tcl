# DPFE die cover

# Cover the die less the openings, in vertical slabs merged where they match
proc dpfe_cover {die openings} {
  set edges [list [$die xMin] [$die xMax]]
  foreach rect $openings {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set cover {}
  set run_start [$die xMin]
  set run_gaps {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach rect $openings {
      lassign $rect ox0 oy0 ox1 oy1
      if {$ox0 <= $x0 && $ox1 >= $x1} {
        lappend spans [list $oy0 $oy1]
      }
    }
    set gaps {}
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend gaps [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
      lappend gaps [list $y [$die yMax]]
    }
    if {$gaps ne $run_gaps} {
      foreach gap $run_gaps {
        lappend cover [list $run_start [lindex $gap 0] $x0 [lindex $gap 1]]
      }
      set run_start $x0
      set run_gaps $gaps
    }
  }
  foreach gap $run_gaps {
    lappend cover [list $run_start [lindex $gap 0] [$die xMax] [lindex $gap 1]]
  }
  return $cover
}
