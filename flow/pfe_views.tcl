# ============================================================================
# pfe_views.tcl : abstract, parasitics, constraints and models of pfe
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pfe_settings.tcl
source $flow_dir/pfe_gate_liberty.tcl

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set view_dir     $::env(VIEW_DIR)
set view_step    $::env(VIEW_STEP)
file mkdir $view_dir

# The SRAMs have a typical view only, used at both corners, so every arc
# of a model that passes through one is an estimate.
proc read_corner_liberty {corner} {
  global lib_dir view_dir fifo_master context_master tag_master
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib
      if {![file exists $name]} {
        set name $name.gz
      }
      read_liberty [gate_liberty $name $view_dir/logs/liberty]
    }
  }
  foreach master [list $fifo_master $context_master $tag_master] {
    read_liberty $lib_dir/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view_step eq "abstract"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]

  # Keep-out, the one hard placement blockage
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard $blockage
    }
  }
  if {[llength $hard] != 1} {
    error "views: [llength $hard] hard placement blockages, where the keep-out should be the only one"
  }

  # It runs on to the die's edge where it meets the core's, as the
  # floorplan's routing blockages do.
  set keepout [[lindex $hard 0] getBBox]
  set die     [$block getDieArea]
  set core    [$block getCoreArea]
  set x1 [expr {[$keepout xMax] >= [$core xMax] ? [$die xMax] : [$keepout xMax]}]
  set y1 [expr {[$keepout yMax] >= [$core yMax] ? [$die yMax] : [$keepout yMax]}]
  set rectangle [format "%.3f %.3f %.3f %.3f" [expr {[$keepout xMin] / double($dbu)}] \
                   [expr {[$keepout yMin] / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

  # Metal layers M1 to M9 and the via layers between them
  set metals {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]]} {
      lappend metals [$layer getName]
    }
  }
  set layers {}
  foreach layer [$tech getLayers] {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {[$layer getName] in $metals || ([$layer getType] eq "CUT" && $below ne "NULL" && $above ne "NULL"
                                        && [$below getName] in $metals && [$above getName] in $metals)} {
      lappend layers [$layer getName]
    }
  }

  # The floorplan's routing blockages over the keep-out reach M8, M9 and
  # the pad layer, which the abstract would then close over the whole die.
  # They are removed in this session, which saves no database, and the
  # keep-out goes into the abstract's obstructions instead.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set bloated $view_dir/pfe.lef.bloated
  write_abstract_lef -bloat_occupied_layers $bloated

  set keepout_text ""
  foreach layer $layers {
    append keepout_text "    LAYER $layer ;\n     RECT  $rectangle ;\n"
  }
  set file [open $bloated]
  set text [read $file]
  close $file
  set obs_at [string first "\n  OBS\n" $text]
  if {$obs_at >= 0} {
    set insert_at [expr {$obs_at + [string length "\n  OBS\n"]}]
    set text [string range $text 0 [expr {$insert_at - 1}]]$keepout_text[string range $text $insert_at end]
  } else {
    set end_at [string first "\nEND $top_module\n" $text]
    if {$end_at < 0} {
      error "views: no macro $top_module in $bloated"
    }
    set text [string replace $text $end_at $end_at "\n  OBS\n${keepout_text}  END\n"]
  }
  set file [open $view_dir/pfe.lef w]
  puts -nonewline $file $text
  close $file
  file delete $bloated

  puts [format "views: abstract %.3f x %.3f um, %d pins, keep-out %s on %s" [expr {[$die dx] / double($dbu)}] \
          [expr {[$die dy] / double($dbu)}] [llength [$block getBTerms]] $rectangle [join $layers {, }]]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so every corner gets the
# same parasitics.
if {$view_step eq "parasitics"} {
  read_db $::env(INPUT_DB)
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner $::env(VIEW_CORNERS) {
    write_spef $view_dir/pfe_$corner.spef
    puts "views: parasitics pfe_$corner.spef"
  }
}

# ----------------------------------------------------------------------------
# Constraints and timing model of one mode at one corner
# ----------------------------------------------------------------------------

# The hand-off constraints are the mode's own, resolved in plain OpenSTA,
# in which the top level reads them, on the final netlist with its
# parasitics and one corner, as sign-off reads them. Each port budget then
# counts from the register nearest that corner's mean clock arrival among
# those that OpenSTA clocks, which with the clock gates' Liberty copy are
# all of them, as in the router's timer. The session stops when a register
# has no clock.
if {$view_step eq "constraints"} {
  set mode   $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)

  # The kit's Liberty warns of timing groups on output pins
  suppress_msg 1212
  read_corner_liberty $corner
  read_verilog $view_dir/pfe.v
  link_design $top_module
  read_spef $view_dir/pfe_$corner.spef

  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  source $flow_dir/../scripts/check_common.tcl
  verdict_register_clocks $mode
  if {$check_failures > 0} {
    error "views: registers without a clock in $mode mode"
  }
  write_sdc -no_timestamp $view_dir/pfe_${mode}_$corner.sdc
  puts "views: constraints pfe_${mode}_$corner.sdc"
}

# The model reads the hand-off constraints without set_driving_cell, which
# would count the clock port's driver into every arc, and the parasitics
# after them, or their port loads would be timed wrongly.
if {$view_step eq "model"} {
  set mode   $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  read_corner_liberty $corner
  read_db $::env(INPUT_DB)
  read_sdc $::env(MODEL_SDC)
  read_spef $view_dir/pfe_$corner.spef
  write_timing_model -library_name pfe_${mode}_$corner -cell_name $top_module $view_dir/pfe_${mode}_$corner.lib
  puts "views: model pfe_${mode}_$corner.lib"
}
