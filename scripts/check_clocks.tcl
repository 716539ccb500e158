# ============================================================================
# check_clocks.tcl : clock skew and insertion delay per domain
# ============================================================================

source [file dirname [file normalize [info script]]]/check_session.tcl

set domains          {core_clk fab_clk mac_rx_clk}
set insertion_clocks {core_clk fab_clk}
set max_skew_ps      80.0
set max_insertion_ps 350.0

# The tree's own delays are measured, so the constraints' derates are
# taken off. Latency counts from the clock port.
unset_timing_derate

proc port_arrival {clock} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "$clock has [llength $sources] sources"
  }
  return [get_property [lindex $sources 0] arrival_max_rise]
}

# The scan clock reaches every register beside its functional clock in the
# flow constraints, and never in functional mode
proc functional_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    if {[get_full_name $clock] in $::domains} {
      lappend names [get_full_name $clock]
    }
  }
  return $names
}

proc latency {pin clock} {
  return [expr {[get_property $pin arrival_max_rise] - [port_arrival $clock]}]
}

# ----------------------------------------------------------------------------
# Clock pins by domain
# ----------------------------------------------------------------------------

array set flop_latency {}
set unclocked {}
set flop_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    continue
  }
  incr flop_count
  set clocks [functional_clocks $pin]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] {$clocks}"
    continue
  }
  lappend flop_latency($clocks) [latency $pin $clocks]
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend sram_pins $pin
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

line "clock check: [file tail $check_db], $check_corner corner, $parasitics parasitics, no derates"
line "$flop_count flop clock pins, [llength $sram_pins] SRAM clock pins"
line ""
line [format "%-12s %7s %9s %9s %9s %9s" domain flops min_ps mean_ps max_ps skew_ps]

foreach clock $domains {
  if {![info exists flop_latency($clock)]} {
    line [format "%-12s %7d" $clock 0]
    continue
  }
  set values [lsort -real $flop_latency($clock)]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew($clock) [expr {$high - $low}]
  set insertion($clock) $high
  line [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] $low $mean($clock) $high $skew($clock)]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Reported apart, against the mean of their domain's flops
line ""
line [format "%-52s %-11s %10s %10s" "SRAM clock pin" domain latency_ps to_mean_ps]
foreach pin $sram_pins {
  set clocks [functional_clocks $pin]
  if {[llength $clocks] != 1 || ![info exists mean($clocks)]} {
    line [format "%-52s {%s}" [get_full_name $pin] $clocks]
    continue
  }
  set value [latency $pin $clocks]
  line [format "%-52s %-11s %10.1f %10.1f" [get_full_name $pin] $clocks $value [expr {$value - $mean($clocks)}]]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The limits bind at the slow corner, and the fast one is reported only
line ""
if {$check_corner ne "slow"} {
  line "the $check_corner corner is reported only"
  finish "check clocks"
}

verdict [expr {[llength $unclocked] == 0}] "every flop has one functional clock ([llength $unclocked] without)"
foreach entry [lrange $unclocked 0 9] {
  line "      $entry"
}
foreach clock $domains {
  if {![info exists skew($clock)]} {
    verdict 0 "$clock reaches no flop"
    continue
  }
  verdict [expr {$skew($clock) <= $max_skew_ps}] [format "%s skew %.1f ps (limit %.0f)" $clock $skew($clock) $max_skew_ps]
  if {$clock in $insertion_clocks} {
    verdict [expr {$insertion($clock) <= $max_insertion_ps}] \
      [format "%s insertion delay %.1f ps (limit %.0f)" $clock $insertion($clock) $max_insertion_ps]
  }
}
finish "check clocks"
