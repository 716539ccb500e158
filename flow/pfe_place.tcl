# ============================================================================
# pfe_place.tcl : global and detailed placement of pfe
# ============================================================================

source [file dirname [file normalize [info script]]]/pfe_setup.tcl

set step       $::env(PLACE_STEP)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  set options [list -density $place_density -random_seed $place_seed]
  if {$place_timing_driven} {
    lappend options -timing_driven
  }
  global_placement {*}$options

  write_db $::env(OUTPUT_DB)
  exit
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Setup repair keeps the cells' pins as they are, so that the netlist stays
# easy to prove against the RTL.
if {$place_repair_timing} {
  repair_timing -setup -skip_pin_swap
}

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Worst slack, and worst and total negative setup slack, of each clock at
# the slow corner
set timing [open $report_dir/3_place_timing.rpt w]
puts $timing [format "%-12s %10s %10s %12s %10s" clock worst_ps wns_ps tns_ps failing]
foreach clock [get_clocks *] {
  set name  [get_full_name $clock]
  set worst [lindex [find_timing_paths -path_group $name -scenes slow -path_delay max -group_path_count 1] 0]
  set worst [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
  set paths [find_timing_paths -path_group $name -scenes slow -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set negative 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set negative [expr {min($negative, $slack)}]
  }
  puts $timing [format "%-12s %10s %10.1f %12.1f %10d" $name $worst $negative $total [llength $paths]]
}
close $timing

# Utilization as the floorplan counts it: cells, taps and macros over the
# core less the keep-out
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock]} {
    incr cell_count
  }
}
set core [$block getCoreArea]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout_area [expr {$keepout_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
}
set utilization [expr {$cell_area / ([$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_area)}]
set area [open $report_dir/3_place_area.rpt w]
puts $area [format "cells %d, utilization %.2f%% of the core less the keep-out" $cell_count [expr {100 * $utilization}]]
close $area

report_checks -scenes slow -path_delay max -group_path_count 1 > $report_dir/3_place_paths.rpt
report_design_area >> $report_dir/3_place_area.rpt
report_cell_usage -verbose >> $report_dir/3_place_area.rpt

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# Netlist for the equivalence check, without taps and end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(OUTPUT_DB)].v
