# ============================================================================
# synth.tcl : gatesyn synthesis of pfe for ASAP7
# ============================================================================

set out_dir   $::env(SYNTH_OUT)
set sdc_file  $::env(SYNTH_SDC)
set slvt_cap  $::env(SLVT_CAP)

file mkdir $out_dir/reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The LVT slow corner comes first, so that its units (ps, fF) hold for the
# run. The macros' typical views come last.
read_liberty {*}$::env(LIBERTY_FILES)
read_lef {*}$::env(LEF_FILES)

# The platform bars the x1p and xp sizes to ease routing. Of the xp sizes
# only the weakest go here (xp2 to xp33), because xp5 to xp75 hold most of
# the complex gates, the half adder and the XOR cells. Clock inverters and
# hold buffers are left to the layout.
set dont_use {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* CKINVDC* HB*}

# Flops in LVT only, and only those that the scan swap turns into SDFH or
# SDFL cells: DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an
# asynchronous set or clear. Scan flops, clock gates and latches are
# instantiated or come in by script.
lappend dont_use DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
lappend dont_use DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*
set_dont_use $dont_use

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top pfe {*}$::env(RTL_FILES)

# Registers stay as the RTL writes them, in the same polarity, so that the
# equivalence check and sign-off pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers (the
# constraints' at_mean_arrival), so the estimated clock tree must not move
# them.
set_layout_estimate -figures {latency 0}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# High effort meets 1 GHz by the layout estimate, where the default effort
# missed it by 65 ps, for three times the run time. The draws fall into two
# groups about 250 um2 apart, and which seed lands in the smaller one moves
# with the RTL. On the RTL of 6cbf416, seed 1 came out 265 um2 smaller than
# seed 0 (18,288 against 18,553 um2 with macros). On the RTL with the
# scanner's skid gate, seeds 0, 1 and 2 gave 18,256, 18,311 and 18,248 um2,
# all in the smaller group, and seed 2 is kept as the smallest.
synthesize -effort high -seed 2 -stages $out_dir/stages

write_netlist $out_dir/pfe.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results    > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate   > $out_dir/reports/estimate.txt
report_self_check > $out_dir/reports/self_check.txt

# Worst setup path into each clock, with ideal clocks and before repair
foreach clock [all_clocks] {
  set slack [open $out_dir/reports/slack.txt a]
  puts -nonewline $slack [format "%-11s " [get_name $clock]]
  close $slack
  report_checks -to $clock -path_delay max -format full >> $out_dir/reports/timing.txt
  report_checks -to $clock -path_delay max -format end  >> $out_dir/reports/slack.txt
}

# Threshold shares over the standard cells
array set count {L 0 R 0 SL 0}
set macros 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    incr count($vt)
  } else {
    incr macros
  }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]

set report [open $out_dir/reports/vt.txt w]
puts $report [format "%-6s %7s %7s" vt cells share]
foreach vt {L R SL} {
  puts $report [format "%-6s %7d %6.1f%%" ${vt}VT $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts $report [format "%-6s %7d" macros $macros]
close $report

set slvt_share [expr {100.0 * $count(SL) / $total}]
if {$slvt_share > $slvt_cap} {
  error [format "SLVT share %.1f%% is over the cap of %s%%" $slvt_share $slvt_cap]
}
