# ============================================================================
# check_gating.tcl : clock-gating checks at every gate copy
# ============================================================================

source [file dirname [file normalize [info script]]]/check_session.tcl

# Least setup slack that a copy must keep: 0 at sign-off, 20 ps at a
# trial tree
set margin_ps 0.0
if {[info exists ::env(CHECK_GATING_MARGIN)] && $::env(CHECK_GATING_MARGIN) ne ""} {
  set margin_ps $::env(CHECK_GATING_MARGIN)
}

# Copies carry their gate's name with a _copy suffix
proc gate_of {name} {
  regsub {_copy\d+$} $name {} gate
  regsub {/u_icg$} $gate {} gate
  regsub {\.u_icg$} $gate {} gate
  return $gate
}

line "Clock-gating checks: [file tail $check_db], $check_corner corner, $parasitics parasitics"
line [format "least setup slack asked of every copy %.1f ps, least hold slack 0 ps" $margin_ps]

# Setup and hold at every copy's enable, worst copy of each gate
foreach {check_name path_delay least_ps} [list setup max $margin_ps hold min 0.0] {
  line ""
  set copies 0
  set worst_by_gate [dict create]
  set count_by_gate [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set gate [gate_of $name]
    incr copies
    dict incr count_by_gate $gate
    set enable [get_pins -quiet $name/ENA]
    if {$enable eq ""} {
      dict set worst_by_gate $gate [list "" $name "no enable pin"]
      continue
    }
    set paths [find_timing_paths -to $enable -path_delay $path_delay]
    if {[llength $paths] == 0} {
      dict set worst_by_gate $gate [list "" $name "no timed path to the enable"]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![dict exists $worst_by_gate $gate] || ([lindex [dict get $worst_by_gate $gate] 0] ne ""
        && $slack < [lindex [dict get $worst_by_gate $gate] 0])} {
      dict set worst_by_gate $gate [list $slack $name ""]
    }
  }

  if {$copies == 0} {
    verdict 0 "no clock gate found in the design"
  }

  line [format "%-64s %6s %10s  %s" gate copies slack_ps "worst copy"]
  set worst ""
  foreach gate [lsort [dict keys $worst_by_gate]] {
    lassign [dict get $worst_by_gate $gate] slack copy problem
    set count [dict get $count_by_gate $gate]
    if {$slack eq ""} {
      verdict 0 "$gate: $problem at $copy"
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    verdict [expr {$slack >= $least_ps}] [format "%-58s %6d %10.1f  %s" $gate $count $slack $copy]
  }

  if {$worst ne ""} {
    line [format "worst clock-gating %s slack %.1f ps over %d copies of %d gates" \
      $check_name $worst $copies [dict size $worst_by_gate]]
  }
}

finish "check gating"
