# ============================================================================
# check_session.tcl : one-corner timing session for the project checks
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set check_db     [required_file [required_env CHECK_DB]]
set check_sdc    [required_file [required_env CHECK_SDC]]
set check_corner [required_env CHECK_CORNER]
set platform_dir [required_env PLATFORM_DIR]
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

# One corner a session, so that every arrival and slew is that corner's
set process [dict get {slow SS fast FF} $check_corner]
set lib_families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach {family date} $lib_families {
    set name $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib
    if {![file exists $name]} {
      set name $name.gz
    }
    read_kit_liberty $name
  }
}

# The SRAMs have a typical view only, used at both corners
foreach master [list $fifo_master $context_master $tag_master] {
  read_liberty [required_file $lib_dir/$master.lib]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_db $check_db
read_sdc $check_sdc

set block [ord::get_db_block]
source_case

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted with the platform's rules. Before routing
# the wires are estimated from the placement, as the flow does.
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set wired [routed_nets]
if {$wired > 0} {
  set parasitics extracted
  extract_parasitics -ext_model_file [required_file $platform_dir/rcx_patterns.rules] -for_timing
} else {
  set parasitics estimated
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
