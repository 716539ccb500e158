# ============================================================================
# pfe_setup.tcl : libraries, design and constraints for layout
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pfe_settings.tcl

set_thread_count $thread_count

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set macro_masters [list $fifo_master $context_master $tag_master]

# ----------------------------------------------------------------------------
# Liberty, slow and fast
# ----------------------------------------------------------------------------

define_corners slow fast

set lib_families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {family date} $lib_families {
      set name $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib
      if {![file exists $name]} {
        set name $name.gz
      }
      read_liberty -corner $corner $name
    }
  }

  # The SRAMs have a typical view only, used at both corners
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $lef_dir/$tech_lef
  foreach lef $cell_lefs {
    read_lef $lef_dir/$lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $top_module
}

# A stage on routed wires reads the constraints itself, after extraction
if {![info exists ::constraints_after_extraction]} {
  read_sdc $::env(SDC_FILE)
}

# ----------------------------------------------------------------------------
# Wires and layers
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Hold repair, with the kit's delay cells allowed for it alone. A router may
# add options of its own from the hook file that the make include names in
# LAYOUT_HOOKS (hold_repair_options); plain OpenROAD runs without one.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $::hold_delay_cells
}

# Layer limits need tracks, so the floorplan applies them again once it has
# made its own.
proc apply_layer_settings {} {
  global signal_layers clock_layers global_route_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
}

if {[info exists ::env(INPUT_DB)]} {
  apply_layer_settings
}
