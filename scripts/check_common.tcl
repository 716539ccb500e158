# ============================================================================
# check_common.tcl : environment, cases and verdicts of the project checks
# ============================================================================

set flow_dir [file normalize [file dirname [file normalize [info script]]]/../flow]
source $flow_dir/pfe_settings.tcl
source $flow_dir/pfe_gate_liberty.tcl

# Plain OpenSTA takes its threads from the command line alone
if {[info commands set_thread_count] ne ""} {
  if {[info exists ::env(CHECK_THREADS)] && $::env(CHECK_THREADS) ne ""} {
    set thread_count $::env(CHECK_THREADS)
  }
  set_thread_count $thread_count
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

# A bad input for the check's own test changes the design after it is read
proc source_case {} {
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    uplevel #0 [list source [required_file $::env(CHECK_CASE)]]
  }
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set check_failures 0
set check_report [open [required_env CHECK_REPORT] w]

proc line {text} {
  puts $::check_report $text
  puts $text
}

proc verdict {ok text} {
  if {!$ok} {
    incr ::check_failures
  }
  line "[expr {$ok ? {pass} : {FAIL}}]  $text"
}

# The last line tells the Makefile that the check ran to its end
proc finish {name} {
  close $::check_report
  if {$::check_failures > 0} {
    puts "$name: $::check_failures failed"
    exit 1
  }
  puts "$name: passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Fill and decap cells carry no logic and are left out of every count
proc is_spacer {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP"}]
}

# Taps, fill and decap cells have no signal pin and no simulation model, so
# the netlist for simulation leaves them out
proc write_netlist {path} {
  set removed {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {![$master isBlock] && !$signal} {
        lappend removed [$master getName]
      }
    }
  }
  file mkdir [file dirname $path]
  write_verilog -remove_cells $removed $path
}

# ----------------------------------------------------------------------------
# Liberty and clocked registers
# ----------------------------------------------------------------------------

# The kit's Liberty, with the clock gates' copy kept beside the report
proc read_kit_liberty {file_name} {
  read_liberty [gate_liberty [required_file $file_name] [file dirname $::env(CHECK_REPORT)]/liberty]
}

# Edge of a register's clock pin that its setup check uses, or the edge
# that launches its output where it has no setup check
array set active_edges {}

proc active_edge {cell pin_name} {
  global active_edges
  set lib_cell [get_property $cell liberty_cell]
  set key [get_name $lib_cell]/$pin_name
  if {[info exists active_edges($key)]} {
    return $active_edges($key)
  }
  set edges {}
  foreach role {setup {Reg Clk to Q} {Latch En to Q}} {
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq $role && [get_name [$arc_set from]] eq $pin_name} {
        set edges [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    if {$edges ne ""} {
      break
    }
  }
  if {$edges eq ""} {
    set edges {rise fall}
  }
  set active_edges($key) $edges
  return $edges
}

# {registers clocked unclocked}: the netlist's flops and latches, those
# whose clock pin has a clock arrival on its active edge in this session,
# and the names of the others. A clock that reaches a pin on one edge only
# still counts as a clock of the pin in OpenSTA, hence the edge.
proc register_clocks {} {
  array set clock_pin {}
  foreach pin [all_registers -clock_pins] {
    set clock_pin([get_full_name [$pin instance]]) $pin
  }
  set registers 0
  set unclocked {}
  foreach cell [all_registers -cells] {
    incr registers
    set name [get_full_name $cell]
    set clocked 0
    if {[info exists clock_pin($name)]} {
      set pin $clock_pin($name)
      foreach edge [active_edge $cell [get_property $pin lib_pin_name]] {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          set clocked 1
        }
      }
    }
    if {!$clocked} {
      lappend unclocked $name
    }
  }
  return [list $registers [expr {$registers - [llength $unclocked]}] $unclocked]
}

proc verdict_register_clocks {mode} {
  lassign [register_clocks] registers clocked unclocked
  verdict [expr {$registers > 0 && $clocked == $registers}] \
    "$clocked of $registers registers clocked in $mode mode ([llength $unclocked] without a clock on their active edge)"
  foreach name [lrange $unclocked 0 9] {
    line "      $name"
  }
}
