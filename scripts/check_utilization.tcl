# ============================================================================
# check_utilization.tcl : core utilization less the keep-out
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set target    0.54
set tolerance 0.01
set check_db  [required_file [required_env CHECK_DB]]
set stage     [required_env CHECK_STAGE]

read_db $check_db
source_case

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells, taps and macros
# ----------------------------------------------------------------------------

set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [master_area $master]}]
  } elseif {![is_spacer $master]} {
    set cells [expr {$cells + [master_area $master]}]
  }
}

# ----------------------------------------------------------------------------
# Core less the keep-out
# ----------------------------------------------------------------------------

# The keep-out is the hard placement blockage in the core's north-east
# corner
set core [$block getCoreArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout $box
  }
}

line "utilization check: [file tail $check_db], $stage"
line "cells, taps and macros over the core less the keep-out; fill and decap left out"
line ""
if {$keepout eq ""} {
  verdict 0 "a keep-out blockage at the core's north-east corner"
  finish "check utilization"
}
set to_um2       [expr {1.0 / ($dbu * $dbu)}]
set core_area    [expr {[$core dx] * [$core dy] * $to_um2}]
set keepout_area [expr {[$keepout dx] * [$keepout dy] * $to_um2}]
set utilization  [expr {($cells + $macros) / ($core_area - $keepout_area)}]

line [format "%-14s %11.1f um2" cells $cells]
line [format "%-14s %11.1f um2" macros $macros]
line [format "%-14s %11.1f um2 (%.3f x %.3f um)" core $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
line [format "%-14s %11.1f um2 (%.3f x %.3f um)" keep-out $keepout_area [expr {[$keepout dx] / double($dbu)}] [expr {[$keepout dy] / double($dbu)}]]
line [format "%-14s %11.2f %%" utilization [expr {100 * $utilization}]]
line ""

verdict [expr {[$keepout dx] == [$keepout dy]}] "the keep-out is square"
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - $target) <= $tolerance}] \
    [format "floorplan utilization %.2f%% (target %.0f%%, within %.0f point)" [expr {100 * $utilization}] \
      [expr {100 * $target}] [expr {100 * $tolerance}]]
} else {
  line [format "%s utilization %.2f%%, reported only" $stage [expr {100 * $utilization}]]
}
finish "check utilization"
