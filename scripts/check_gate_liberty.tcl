# ============================================================================
# check_gate_liberty.tcl : clock gate with held test enable in plain OpenSTA
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set platform_dir [required_env PLATFORM_DIR]
set case_dir     [file dirname [file normalize [info script]]]/../tests/cases
set seq_liberty  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The kit's own Liberty, read as is, is the bad input
if {[info exists ::env(CHECK_KIT_LIBERTY)] && $::env(CHECK_KIT_LIBERTY)} {
  puts "case: [file tail $seq_liberty] as the kit gives it"
  read_liberty [required_file $seq_liberty]
} else {
  read_kit_liberty $seq_liberty
}

read_verilog [required_file $case_dir/icg_held_enable.v]
link_design icg_held_enable
read_sdc [required_file $case_dir/icg_held_enable.sdc]
source_case

report_edges -from [get_pins u_icg/CLK] -to [get_pins u_icg/GCLK]
report_disabled_edges

# Rising arc of the gate
set rising_arcs 0
foreach edge [get_timing_edges -from [get_pins u_icg/CLK] -to [get_pins u_icg/GCLK]] {
  if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]} {
    continue
  }
  foreach arc [$edge timing_arcs] {
    if {[$arc from_edge_name] eq "rise"} {
      incr rising_arcs
    }
  }
}

line "clock gate check: plain OpenSTA [sta::version], scan_en held at 1"
line "sta_cond_default_arcs_enabled $sta_cond_default_arcs_enabled"
verdict [expr {$rising_arcs > 0}] "u_icg passes a rising edge from CLK to GCLK ($rising_arcs rising arcs on)"
verdict_register_clocks shift
finish "check gate liberty"
