# ============================================================================
# pfe_pdn.tcl : well taps and power grid of pfe
# ============================================================================

source [file dirname [file normalize [info script]]]/pfe_setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Short rows beside macros can be left with taps too far apart. Every row
# is walked, and taps are added along any stretch from which a cell could
# lie beyond the reach.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_reach * $dbu)}]

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set y     [$box yMin]
  set site  [$row getSpacing]
  set taps  {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend taps $x
      }
    }
  }
  set taps [lsort -integer $taps]
  set stops [concat [list [expr {[$box xMin] - $reach}]] $taps [list [expr {[$box xMax] + $reach}]]]
  for {set index 1} {$index < [llength $stops]} {incr index} {
    set left  [lindex $stops [expr {$index - 1}]]
    set right [lindex $stops $index]
    while {$right - $left - $tap_width > 2 * $reach} {
      set x [expr {max([$box xMin], min([$box xMax] - $tap_width, $left + 2 * $reach))}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set inst [odb::dbInst_create $block $tap TAP_REACH_$added]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set left $x
      incr added
    }
  }
}
puts "pdn: $added taps added in rows with too few"

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the whole macro. The core's M5
# straps pass over them, and each crossing gets a via.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------

# Every supply pin must be on its net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "pdn: [llength $floating] supply pins on no net, such as [lindex $floating 0]"
}

# Every SRAM must have vias to both supplies over its own pins
set v4 [[ord::get_db_tech] findLayer V4]
set open_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via_box [$shape getBox]
        if {[$via_box xMin] >= [$box xMin] && [$via_box xMax] <= [$box xMax] &&
            [$via_box yMin] >= [$box yMin] && [$via_box yMax] <= [$box yMax]} {
          foreach via_shape [$shape getViaBoxes] {
            if {[$via_shape getTechLayer] eq $v4} {
              incr vias
              break
            }
          }
        }
      }
    }
    if {$vias == 0} {
      lappend open_macros "[$inst getName]/$net_name"
    }
  }
}
if {[llength $open_macros] > 0} {
  error "pdn: supply pins without vias: $open_macros"
}
puts "pdn: every SRAM reaches VDD and VSS"

write_db $::env(OUTPUT_DB)
