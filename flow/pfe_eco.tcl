# ============================================================================
# pfe_eco.tcl : timing ECO on the routed pfe and its final views
# ============================================================================

set stage_start [clock seconds]

set ::clock_tree_built 1
set ::constraints_after_extraction 1
source [file dirname [file normalize [info script]]]/pfe_setup.tcl
source $flow_dir/pfe_reports.tcl

# The stage runs once for each sign-off mode, on that mode's constraints,
# so that its own port budgets and case analysis are repaired. The last
# run writes the final views as well.
set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set output     [file rootname $::env(OUTPUT_DB)]
set stage_name [file tail $output]
set mode       $::env(ECO_MODE)
set rc_rules   $platform_dir/rcx_patterns.rules
file mkdir $report_dir

# The wires are extracted before the constraints are read. Each port budget
# counts from the register nearest the tree's mean arrival, chosen as the
# constraints are read, and on estimated wires another register was chosen
# whose fast-corner arrival lay 7 ps later than sign-off's (r09, shift).
extract_parasitics -for_timing -ext_model_file $rc_rules
read_sdc $::env(SDC_FILE)

set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    lappend clocks [get_full_name $clock]
  }
}

write_timing_report $report_dir/${stage_name}_before_timing.rpt

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------

# Master, place and nets of every cell, to find what the repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

set fill_cells  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                 FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Hold margin by mode, from the gap between this stage's slack and
# sign-off's on the same layout. In func it was under 1 ps (r09). In shift
# the port budgets' reference register and the extraction of the capture
# tree still leave up to 3 ps once the wires are extracted first, so shift
# keeps 2 ps more. With 3 and 5 ps and no padding of the ends that meet
# them, sign-off's hold came to +3.7 ps in both modes (r16).
set hold_margin [dict get {func 3 shift 5} $mode]

remove_fillers
set before [cell_states]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_hold $hold_margin

# Only new and resized cells move in legalization
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized, moved and removed cells lose their wires and are
# routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  incr removed
  foreach net_name [lindex $state 2] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
puts "eco: $mode, [llength $changed] cells new or resized, $removed removed, [dict size $touched] nets to route again"

if {[dict size $touched] > 0} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${stage_name}_eco_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}

filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Save and views
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database goes out first.
# The netlist leaves out taps and fill, which have no function.
detailed_route -check_only -output_drc $report_dir/${stage_name}_drc.rpt
write_db $output.odb
if {[info exists ::env(FINAL_VIEWS)]} {
  write_def $output.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output.v
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rc_rules
write_clock_report  $report_dir/${stage_name}_clocks.rpt $clocks
write_timing_report $report_dir/${stage_name}_timing.rpt
write_area_report   $report_dir/${stage_name}_area.rpt
report_checks -scenes slow -path_delay max -group_path_count 1 > $report_dir/${stage_name}_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 1 >> $report_dir/${stage_name}_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/${stage_name}_electrical.rpt

puts "eco: $mode, [expr {[clock seconds] - $stage_start}] s"
