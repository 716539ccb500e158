# ============================================================================
# pfe_modes.tcl : sign-off mode reports of the final pfe layout
# ============================================================================

set ::clock_tree_built 1
set ::constraints_after_extraction 1
source [file dirname [file normalize [info script]]]/pfe_setup.tcl
source $flow_dir/pfe_reports.tcl

set mode       $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Wires first, so that the port budgets' reference registers are chosen on
# extracted arrivals, as sign-off chooses them
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC_FILE)

set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    lappend clocks [get_full_name $clock]
  }
}

write_timing_report $report_dir/6_final_${mode}_timing.rpt \
  {setup slow max setup fast max hold slow min hold fast min}
write_clock_report $report_dir/6_final_${mode}_clocks.rpt $clocks
write_sram_report  $report_dir/6_final_${mode}_sram.rpt $clocks
report_checks -scenes slow -path_delay max -group_path_count 1 > $report_dir/6_final_${mode}_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 1 >> $report_dir/6_final_${mode}_paths.rpt
report_clock_skew -scenes slow > $report_dir/6_final_${mode}_skew.rpt
report_clock_skew -scenes fast >> $report_dir/6_final_${mode}_skew.rpt

# The mode's constraints as this layout resolves them, reference pins
# included
write_sdc $::env(OUTPUT_SDC)
