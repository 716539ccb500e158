# ============================================================================
# check_clocks.tcl : clock skew and insertion delay per domain
# ============================================================================

source [file dirname [file normalize [info script]]]/check_session.tcl

set domains          {core_clk fab_clk mac_rx_clk}
set insertion_clocks {core_clk fab_clk}
set max_skew_ps      80.0
set max_insertion_ps 350.0
set listed_pairs     5

# The constraints' derates stay on. Late arrivals take the late derate and
# early arrivals the early one, and latency counts from the clock port.
proc port_arrivals {clock} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "$clock has [llength $sources] sources"
  }
  set port [lindex $sources 0]
  return [list [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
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

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Each net of the tree is known by its driver pin, and the net above it is
# found through a buffer's input or a clock gate's clock pin. The walk
# stops at the clock mux or the port. An inverter would turn the edge
# whose arrivals are compared, so it stops the check.
array set tree_parent {}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_above {net} {
  global tree_parent
  set name [$net getName]
  if {[info exists tree_parent($name)]} {
    return $tree_parent($name)
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    set tree_parent($name) [list port:$name ""]
    return $tree_parent($name)
  }
  set inst [$driver getInst]
  set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  if {[get_property $lib_cell is_inverter]} {
    error "clock net $name is driven by the inverter [$inst getName]"
  }
  set inputs {}
  set clock_inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend inputs $iterm
    set lib_pin [get_lib_pins -quiet [get_name $lib_cell]/[[$iterm getMTerm] getName]]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend clock_inputs $iterm
    }
  }
  set above ""
  if {[get_property $lib_cell is_buffer]} {
    set above [[lindex $inputs 0] getNet]
  } elseif {[llength $clock_inputs] == 1} {
    set above [[lindex $clock_inputs 0] getNet]
  }
  set tree_parent($name) [list "[$inst getName]/[[$driver getMTerm] getName]" $above]
  return $tree_parent($name)
}

# ----------------------------------------------------------------------------
# Clock pins by domain
# ----------------------------------------------------------------------------

foreach clock $domains {
  set port($clock) [port_arrivals $clock]
}

array set late {}
array set early {}
array set parent {}
array set children {}
array set node_domain {}
set unclocked {}
set unmeasured {}
set flop_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    continue
  }
  incr flop_count
  set name [get_full_name $pin]
  set clocks [functional_clocks $pin]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name {$clocks}"
    continue
  }
  set clock [lindex $clocks 0]
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  if {[active_edge $cell [get_property $pin lib_pin_name]] ne "rise"
      || ![finite $late_arrival] || ![finite $early_arrival]} {
    lappend unmeasured $name
    continue
  }
  set late($name) [expr {$late_arrival - [lindex $port($clock) 0]}]
  set early($name) [expr {$early_arrival - [lindex $port($clock) 1]}]
  lappend flops($clock) $name

  set child $name
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  while {$net ne "" && ![info exists parent($child)]} {
    lassign [net_above $net] node net
    set parent($child) $node
    lappend children($node) $child
    if {[info exists node_domain($node)]} {
      break
    }
    set node_domain($node) $clock
    set child $node
  }
}

# Tree nodes take the arrival at their driver pin
foreach node [array names node_domain] {
  if {[string match port:* $node]} {
    set late($node) 0.0
    set early($node) 0.0
    continue
  }
  set clock $node_domain($node)
  set pin [get_pins $node]
  set late($node) [expr {[get_property $pin arrival_max_rise] - [lindex $port($clock) 0]}]
  set early($node) [expr {[get_property $pin arrival_min_rise] - [lindex $port($clock) 1]}]
  if {![finite $late($node)] || ![finite $early($node)]} {
    error "no $clock arrival at the tree pin $node"
  }
}

# ----------------------------------------------------------------------------
# Skew with common-path credit
# ----------------------------------------------------------------------------

# Over every pair of flops of a domain, the late arrival at one less the
# early arrival at the other, less the credit of their last common pin
# (its own late less early arrival), as OpenSTA removes clock reconvergence
# pessimism. The worst pair through each node pairs the latest flop of one
# branch with the earliest of another.
array set latest {}
array set earliest {}
set node_pairs {}

proc visit {node} {
  global children late early latest earliest node_pairs
  if {![info exists children($node)]} {
    set latest($node) [list $late($node) $node]
    set earliest($node) [list $early($node) $node]
    return
  }
  set by_late {}
  set by_early {}
  foreach child $children($node) {
    visit $child
    lappend by_late [list {*}$latest($child) $child]
    lappend by_early [list {*}$earliest($child) $child]
  }
  set by_late [lsort -real -decreasing -index 0 $by_late]
  set by_early [lsort -real -increasing -index 0 $by_early]
  set latest($node) [lrange [lindex $by_late 0] 0 1]
  set earliest($node) [lrange [lindex $by_early 0] 0 1]
  if {[llength $by_late] < 2} {
    return
  }
  lassign [lindex $by_late 0] late_0 flop_late_0 branch_late
  lassign [lindex $by_early 0] early_0 flop_early_0 branch_early
  lassign [lindex $by_late 1] late_1 flop_late_1
  lassign [lindex $by_early 1] early_1 flop_early_1
  if {$branch_late ne $branch_early} {
    set pair [list [expr {$late_0 - $early_0}] $flop_late_0 $flop_early_0]
  } elseif {$late_0 - $early_1 >= $late_1 - $early_0} {
    set pair [list [expr {$late_0 - $early_1}] $flop_late_0 $flop_early_1]
  } else {
    set pair [list [expr {$late_1 - $early_0}] $flop_late_1 $flop_early_0]
  }
  set credit [expr {$late($node) - $early($node)}]
  lappend node_pairs [list [expr {[lindex $pair 0] - $credit}] {*}[lrange $pair 1 2] $node $credit]
}

foreach node [array names node_domain] {
  if {![info exists parent($node)]} {
    visit $node
  }
}
set node_pairs [lsort -real -decreasing -index 0 $node_pairs]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
line "clock check: [file tail $check_db], $check_corner corner, $parasitics parasitics, constraints' derates, common-path credit"
line "$flop_count flop clock pins, $srams SRAMs"
line ""
line [format "%-12s %7s %10s %10s %10s %10s %10s %9s" domain flops early_ps mean_ps late_ps spread_ps credit_ps skew_ps]

foreach clock $domains {
  if {![info exists flops($clock)]} {
    line [format "%-12s %7d" $clock 0]
    continue
  }
  set lates [lsort -real [lmap flop $flops($clock) {set late($flop)}]]
  set earlies [lsort -real [lmap flop $flops($clock) {set early($flop)}]]
  set middles [lmap flop $flops($clock) {expr {($late($flop) + $early($flop)) / 2.0}}]
  set mean($clock) [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set insertion($clock) [lindex $lates end]
  set spread [expr {[lindex $lates end] - [lindex $earlies 0]}]
  set worst($clock) {}
  foreach entry $node_pairs {
    if {$node_domain([lindex $entry 3]) eq $clock} {
      lappend worst($clock) $entry
    }
  }
  if {[llength $worst($clock)] > 0} {
    lassign [lindex $worst($clock) 0] skew($clock) - - - credit
  } else {
    set skew($clock) 0.0
    set credit 0.0
  }
  line [format "%-12s %7d %10.1f %10.1f %10.1f %10.1f %10.1f %9.1f" $clock [llength $lates] [lindex $earlies 0] \
          $mean($clock) $insertion($clock) $spread $credit $skew($clock)]
}

line ""
line "Worst pairs, one for each common pin: late flop, early flop"
foreach clock $domains {
  if {![info exists worst($clock)]} {
    continue
  }
  foreach entry [lrange $worst($clock) 0 [expr {$listed_pairs - 1}]] {
    lassign $entry value late_flop early_flop node credit
    line [format "%-12s %7.1f ps  %s %.1f, %s %.1f, common %s (credit %.1f)" $clock $value \
            $late_flop $late($late_flop) $early_flop $early($early_flop) $node $credit]
  }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Reported apart, against their domain's mean arrival at the flops, each
# arrival taken midway between early and late as the port budgets take it
line ""
line [format "%-52s %-11s %9s %9s %10s" "SRAM clock pin" domain early_ps late_ps to_mean_ps]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set clocks [functional_clocks $pin]
    if {[llength $clocks] != 1 || ![info exists mean($clocks)]} {
      line [format "%-52s {%s}" [get_full_name $pin] $clocks]
      continue
    }
    set late_latency [expr {[get_property $pin arrival_max_rise] - [lindex $port($clocks) 0]}]
    set early_latency [expr {[get_property $pin arrival_min_rise] - [lindex $port($clocks) 1]}]
    line [format "%-52s %-11s %9.1f %9.1f %10.1f" [get_full_name $pin] $clocks $early_latency $late_latency \
            [expr {($late_latency + $early_latency) / 2.0 - $mean($clocks)}]]
  }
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
verdict [expr {[llength $unmeasured] == 0}] \
  "every flop has a late and an early arrival on a rising edge ([llength $unmeasured] without)"
foreach entry [lrange $unmeasured 0 9] {
  line "      $entry"
}
foreach clock $domains {
  if {![info exists flops($clock)] || [llength $worst($clock)] == 0} {
    verdict 0 "$clock reaches fewer than two flops"
    continue
  }
  verdict [expr {$skew($clock) <= $max_skew_ps}] [format "%s skew %.1f ps (limit %.0f)" $clock $skew($clock) $max_skew_ps]
  if {$clock in $insertion_clocks} {
    verdict [expr {$insertion($clock) <= $max_insertion_ps}] \
      [format "%s insertion delay %.1f ps (limit %.0f)" $clock $insertion($clock) $max_insertion_ps]
  }
}
finish "check clocks"
