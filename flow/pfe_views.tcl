# ============================================================================
# pfe_views.tcl : abstract, timing model and parasitics of pfe
# ============================================================================

# One corner a session: with both loaded, the fast model would get the slow
# clock-to-output. The constraints come without set_driving_cell, which
# would count the port's driver into every arc of the model.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pfe_settings.tcl
set_thread_count $thread_count

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(VIEW_CORNER)
set view_dir     $::env(VIEW_DIR)
set process      [dict get {slow SS fast FF} $corner]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Liberty of the corner and the final layout
# ----------------------------------------------------------------------------

define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set name $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib
    if {![file exists $name]} {
      set name $name.gz
    }
    read_liberty $name
  }
}
foreach master [list $fifo_master $context_master $tag_master] {
  read_liberty $lib_dir/$master.lib
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/pfe_$corner.spef
read_spef $view_dir/pfe_$corner.spef
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_timing_model -scene $corner -library_name pfe_$corner -cell_name $top_module $view_dir/pfe_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/pfe.lef
}
