# ============================================================================
# trial_synth.tcl : gatesyn synthesis of one unit alone
# ============================================================================

set top      $::env(TRIAL_TOP)
set out_dir  $::env(TRIAL_OUT)
set sdc_file $::env(TRIAL_SDC)

file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries, cells barred and registers as in synth.tcl, so that a unit's
# figures compare with the block's
read_liberty {*}$::env(LIBERTY_FILES)
read_lef {*}$::env(LEF_FILES)

set dont_use {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* CKINVDC* HB*}
lappend dont_use DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
lappend dont_use DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top $top {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc $sdc_file
set_layout_estimate -figures {latency 0}

synthesize -effort high -seed 2

write_netlist $out_dir/$top.v
report_results    > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
