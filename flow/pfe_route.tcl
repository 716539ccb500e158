# ============================================================================
# pfe_route.tcl : global and detailed routing, fill of pfe
# ============================================================================

set stage_start [clock seconds]

# The port budgets read the built tree
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/pfe_setup.tcl
source $flow_dir/pfe_reports.tcl

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M6 and M7 lose a third of their tracks to the straps already and carry
# little pin access, so they keep less in hand for detailed routing than
# the lower layers. A flat 0.25 left 160 tracks of overflow over the FIFO
# columns, mostly on M6 and M4, and these values leave one or two.
set layer_adjustments {M2 0.2 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router fails where a gcell edge has no free track left, and the
# stage stops there, before detailed routing. Edges that only pass the
# capacity kept in hand above are listed in the congestion report.
set congestion_report $report_dir/5_route_congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  error "route: global route failed ($message), see $congestion_report"
}

proc marker_count {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set report [open $file_name]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}
puts "route: [marker_count $congestion_report] gcell edges over the adjusted capacity after global route"

estimate_parasitics -global_routing
write_timing_report $report_dir/5_route_global_timing.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# 3 ps on global routes, before the ECO stages repair on extracted wires
set hold_margin 3

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_hold $hold_margin
detailed_placement -max_displacement $max_displacement
if {[catch {global_route -end_incremental} message]} {
  error "route: global route after repair failed ($message), see $congestion_report"
}
puts "route: [marker_count $congestion_report] gcell edges over the adjusted capacity after repair"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
puts "route: [marker_count $report_dir/5_route_drc.rpt] violations after detailed route"

# ASAP7's technology LEF has no antenna rules, so this finds nothing, and
# no diodes are placed.
set antenna_violations [check_antennas -report_file $report_dir/5_route_antenna.rpt]
puts "route: $antenna_violations antenna violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of all three threshold voltages, since each row needs one
# that matches the implant of its neighbours. The decap cells carry M1
# shapes that could break spacing to the routed pin access.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Save and reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
write_db $::env(OUTPUT_DB)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_clock_report  $report_dir/5_route_clocks.rpt $functional_clocks
write_timing_report $report_dir/5_route_timing.rpt
write_area_report   $report_dir/5_route_area.rpt
report_checks -scenes slow -path_delay max -group_path_count 1 > $report_dir/5_route_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 1 >> $report_dir/5_route_paths.rpt

puts "route: [expr {[clock seconds] - $stage_start}] s"
