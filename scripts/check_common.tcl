# ============================================================================
# check_common.tcl : environment, cases and verdicts of the project checks
# ============================================================================

source [file dirname [file normalize [info script]]]/../flow/pfe_settings.tcl

set_thread_count $thread_count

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
