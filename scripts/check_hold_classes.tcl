# ============================================================================
# check_hold_classes.tcl : worst hold slack by path class
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set check_db      [required_file [required_env CHECK_DB]]
set check_mode    [required_env CHECK_MODE]
set check_sdc     [required_file [required_env CHECK_SDC]]
set check_corner  [required_env CHECK_CORNER]
set liberty_files [required_env CHECK_LIBERTY]
set platform_dir  [required_env PLATFORM_DIR]

set_thread_count [required_env CHECK_THREADS]

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Liberty of one corner
foreach file $liberty_files {
  read_kit_liberty $file
}

read_db $check_db
set block [ord::get_db_block]

# Extraction of the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "[file tail $check_db] has no routed nets to extract"
}

# Parasitics go in ahead of the constraints. A port budget takes as its
# reference the register nearest the tree's mean arrival, chosen as the
# constraints are read, and without the wires another one is chosen.
extract_parasitics -for_timing -ext_model_file [required_file $platform_dir/rcx_patterns.rules]

# Mode constraints, clocks propagated
set ::clock_tree_built 1
read_sdc $check_sdc
source_case

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# In shift mode every register runs on scan_clk, so a domain is never read
# from the mode's clocks. A clock net is traced back to the ports behind it:
# through a cell's clock inputs where it has any (clock gates, dividers),
# else through all of its inputs, which takes both clocks of a scan clock
# mux. The domain is the one functional clock among those ports.
array set net_ports {}

proc ports_behind {net} {
  global net_ports
  set key [$net getName]
  if {[info exists net_ports($key)]} {
    return $net_ports($key)
  }
  set net_ports($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    set clock_inputs {}
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      lappend inputs $input
      if {[[$input getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_inputs $input
      }
    }
    if {[llength $clock_inputs] > 0} {
      set inputs $clock_inputs
    }
    foreach input $inputs {
      foreach port [ports_behind [$input getNet]] {
        if {$port ni $ports} {
          lappend ports $port
        }
      }
    }
  }
  set net_ports($key) $ports
  return $ports
}

# Domain of a clock pin
proc iterm_domain {iterm} {
  global functional_clocks
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set found {}
  foreach port [ports_behind [$iterm getNet]] {
    if {$port in $functional_clocks} {
      lappend found $port
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Database instance of a timing pin
proc pin_inst {pin} {
  global block
  return [$block findInst [get_full_name [$pin instance]]]
}

# Launch pins are the clock pins of registers, latches and SRAMs, capture
# pins the data pins of registers and latches. A two-clock SRAM has one
# domain for each clock pin.
array set launch {}
array set capture {}
foreach domain $functional_clocks {
  set launch($domain) {}
  set capture($domain) {}
}
array set register_domain {}
array set data_pin {}
array set register_count {}
array set sram_clock_count {}
set unclocked {}

# Registers and latches
foreach pin [all_registers -clock_pins] {
  set inst [pin_inst $pin]
  set domain ""
  if {$inst ne "NULL"} {
    set domain [iterm_domain [$inst findITerm [get_property $pin lib_pin_name]]]
  }
  if {$domain eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set register_domain([$inst getName]) $domain
  lappend launch($domain) $pin
  incr register_count($domain)
}

foreach pin [all_registers -data_pins] {
  set inst [pin_inst $pin]
  if {$inst eq "NULL" || ![info exists register_domain([$inst getName])]} {
    continue
  }
  set data_pin([$inst getName]/[get_property $pin lib_pin_name]) $pin
  lappend capture($register_domain([$inst getName])) $pin
}

# An input driven by a cell without inputs, a tie cell, has no hold check
proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# SRAMs
set sram_count 0
set sram_inputs {}
array set sram_tied {}
set sram_clock_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr sram_count
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set term [$master findMTerm [get_property $pin lib_pin_name]]
    if {$term eq "NULL" || [$term getIoType] ne "INPUT"} {
      continue
    }
    if {[$term getSigType] eq "CLOCK"} {
      incr sram_clock_pins
      set domain [iterm_domain [$inst findITerm [$term getName]]]
      if {$domain eq ""} {
        lappend unclocked [get_full_name $pin]
      } else {
        lappend launch($domain) $pin
        incr sram_clock_count($domain)
      }
    } elseif {[$term getSigType] eq "SIGNAL"} {
      lappend sram_inputs $pin
      if {[is_tied [$inst findITerm [$term getName]]]} {
        set sram_tied([get_full_name $pin]) 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan joins
# ----------------------------------------------------------------------------

# The register behind a scan input, through the buffers and inverters that
# the stitch and the hold repair put on the chain
proc chain_source {iterm} {
  global register_domain
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[info exists register_domain([$inst getName])]} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Latches and chain links
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  lappend latches [[$block findInst [get_full_name $cell]] getName]
}

set links 0
set joins {}
set bare_joins {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || ![info exists register_domain([$inst getName])]} {
    continue
  }
  set source [chain_source $scan_input]
  if {$source eq "NULL"} {
    continue
  }
  incr links
  set source_name [$source getName]
  set domain $register_domain([$inst getName])
  if {$source_name in $latches} {
    lappend joins [list $source_name $register_domain($source_name) [$inst getName] $domain]
  } elseif {$register_domain($source_name) ne $domain} {
    lappend bare_joins "$source_name ($register_domain($source_name)) to [$inst getName] ($domain)"
  }
}

# ----------------------------------------------------------------------------
# Hold paths
# ----------------------------------------------------------------------------

# {slack count startpoint endpoint endpoints} of the hold paths that the
# options of the path search select, the last a list of every endpoint. The
# slack is empty when no path is timed, and an empty pin list selects none.
proc worst_hold {args} {
  foreach {option pins} $args {
    if {[llength $pins] == 0} {
      return {"" 0 "" "" {}}
    }
  }
  array set seen {}
  set worst ""
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set seen($end_name) 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start_name $end_name]
    }
  }
  if {$worst eq ""} {
    return {"" 0 "" "" {}}
  }
  return [list [lindex $worst 0] [array size seen] [lindex $worst 1] [lindex $worst 2] [array names seen]]
}

# Crossings, SRAM inputs and all paths
array set result {}
set result(core_to_fab) [worst_hold -from $launch(core_clk) -to $capture(fab_clk)]
set result(fab_to_core) [worst_hold -from $launch(fab_clk) -to $capture(core_clk)]
set result(sram_inputs) [worst_hold -to $sram_inputs]
set result(all)         [worst_hold]

# SRAM inputs without a hold check
array set sram_timed {}
foreach name [lindex $result(sram_inputs) 4] {
  set sram_timed($name) 1
}
set sram_untimed {}
foreach pin $sram_inputs {
  set name [get_full_name $pin]
  if {![info exists sram_timed($name)] && ![info exists sram_tied($name)]} {
    lappend sram_untimed $name
  }
}

# Data pin of a register, as a list of one or none
proc data_pin_of {name pin_name} {
  global data_pin
  if {![info exists data_pin($name/$pin_name)]} {
    return {}
  }
  return [list $data_pin($name/$pin_name)]
}

# Into each lock-up latch and out to the new domain's first flop. The func
# constraints drop the hold check from the asynchronous mac_rx_clk to
# core_clk and fab_clk, so a join out of mac_rx_clk, which carries scan data
# in shift mode alone, has no hold path out in func.
set untimed_joins {
  func {{mac_rx_clk core_clk} {mac_rx_clk fab_clk}}
}

set lockup_rows {}
set lockup_into {}
set lockup_out {}
set lockup_missing {}
foreach join $joins {
  lassign $join latch from_domain flop to_domain
  set latch_input [data_pin_of $latch D]
  set flop_input  [data_pin_of $flop SI]
  set into [worst_hold -to $latch_input]
  set out  [worst_hold -to $flop_input]
  lappend lockup_into {*}$latch_input
  lappend lockup_out {*}$flop_input
  set exempt [expr {[dict exists $untimed_joins $check_mode] &&
                    [list $from_domain $to_domain] in [dict get $untimed_joins $check_mode]}]
  if {[lindex $into 0] eq ""} {
    lappend lockup_missing "$latch: no timed hold path into D"
  }
  if {[lindex $out 0] eq "" && !$exempt} {
    lappend lockup_missing "$flop: no timed hold path from $latch"
  }
  set flop_name $flop
  if {[llength $flop_input] > 0} {
    set flop_name [get_full_name [[lindex $flop_input 0] instance]]
  }
  lappend lockup_rows [list $latch $from_domain $to_domain [lindex $into 0] [lindex $out 0] $exempt $flop_name]
}
set result(scan_lockup) [worst_hold -to [concat $lockup_into $lockup_out]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc slack_text {slack} {
  if {$slack eq ""} {
    return none
  }
  return [format "%+.1f" $slack]
}

line "hold class check: [file tail $check_db], $check_mode mode, $check_corner corner, extracted parasitics"
line "[llength $liberty_files] Liberty files, the first [file tail [lindex $liberty_files 0]]"
line ""

line [format "%-12s %10s %10s" domain registers sram_clocks]
foreach domain $functional_clocks {
  set registers [expr {[info exists register_count($domain)] ? $register_count($domain) : 0}]
  set srams [expr {[info exists sram_clock_count($domain)] ? $sram_clock_count($domain) : 0}]
  line [format "%-12s %10d %10d" $domain $registers $srams]
}
line [format "%-12s %10d" none [llength $unclocked]]
line ""

line "$sram_count SRAMs with $sram_clock_pins clock pins and [llength $sram_inputs] other inputs, of which\
 [array size sram_timed] timed, [array size sram_tied] tied to a constant and [llength $sram_untimed] neither"
line "$links scan chain links, [llength $joins] lock-up latches, [llength $bare_joins] domain joins without a latch"
line ""

if {[llength $lockup_rows] > 0} {
  line [format "%-20s %-11s %-11s %9s %9s  %s" lock-up from to into_ps out_ps "first flop of the new domain"]
  foreach row $lockup_rows {
    lassign $row latch from_domain to_domain into out exempt flop
    set out_text [slack_text $out]
    if {$out eq "" && $exempt} {
      set out_text dropped
    }
    line [format "%-20s %-11s %-11s %9s %9s  %s" $latch $from_domain $to_domain [slack_text $into] $out_text $flop]
  }
  line ""
}

set classes {core_to_fab fab_to_core sram_inputs scan_lockup all}
line [format "%-12s %-6s %-6s %9s %9s  %s" class mode corner slack_ps endpoints "worst startpoint, endpoint"]
foreach class $classes {
  lassign $result($class) slack count start end
  line [format "%-12s %-6s %-6s %9s %9d  %s" $class $check_mode $check_corner [slack_text $slack] $count \
          [expr {$slack eq "" ? "-" : "$start, $end"}]]
}
line ""

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

verdict_register_clocks $check_mode

verdict [expr {[llength $unclocked] == 0}] "every register and SRAM clock pin has one functional clock ([llength $unclocked] without)"
foreach name [lrange $unclocked 0 9] {
  line "      $name"
}

set sram_expected [expr {$fifo_count + $context_count + $tag_count}]
verdict [expr {$sram_count == $sram_expected}] "$sram_count SRAMs found (expected $sram_expected)"

verdict [expr {[llength $sram_untimed] == 0}] "every SRAM input that is not tied has a hold check ([llength $sram_untimed] without)"
foreach name [lrange $sram_untimed 0 9] {
  line "      $name"
}

verdict [expr {$links > 0}] "scan chains traced ($links links)"
verdict [expr {[llength $bare_joins] == 0}] "every domain join of a chain has a lock-up latch ([llength $bare_joins] without)"
foreach text [lrange $bare_joins 0 9] {
  line "      $text"
}
foreach text $lockup_missing {
  verdict 0 $text
}

# A class without a timed path fails, but for the lock-up class of a layout
# whose chains each keep to one domain
foreach class $classes {
  lassign $result($class) slack count
  if {$class eq "scan_lockup" && [llength $joins] == 0 && [llength $bare_joins] == 0 && $links > 0} {
    line "pass  $class: no chain crosses a domain, so there is no lock-up latch"
    continue
  }
  if {$slack eq ""} {
    verdict 0 "$class: no timed hold path in $check_mode mode"
    continue
  }
  verdict [expr {$slack >= 0.0}] [format "%s: worst hold slack %+.1f ps over %d endpoints (limit 0)" $class $slack $count]
}
finish "check hold classes"
