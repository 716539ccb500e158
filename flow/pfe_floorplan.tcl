# ============================================================================
# pfe_floorplan.tcl : outline, macros, keep-out and pins of pfe
# ============================================================================

source [file dirname [file normalize [info script]]]/pfe_setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed at the RTL freeze and is the contract with the chip,
# so it comes from the settings and never from this netlist's area. The
# utilization that results is printed, and the utilization check holds it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site       [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set core_width  $core_size_x
set core_height $core_size_y
set keepout     $keepout_size
foreach {name value step} [list core_size_x $core_width $site_width core_size_y $core_height $row_height \
                             keepout_size $keepout $row_height] {
  if {abs($value - [snap $value $step]) > 1e-6} {
    error "floorplan: $name $value um is off the $step um grid"
  }
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
apply_layer_settings

set floorplan_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, keep-out %.2f um, utilization %.2f%%" \
  $core_width $core_height $keepout [expr {100.0 * $floorplan_utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every SRAM has its pins on the west edge of its R0 view, on M4. Origins go
# on the site grid in x and on the M4 pitch in y, so that each pin meets a
# track.
set pin_track_pitch 0.048

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc master_size {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orientation} {
  global core_x0 site_width pin_track_pitch
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  set y [snap $y $pin_track_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc check_count {master_name instances expected} {
  if {[llength $instances] != $expected} {
    error "floorplan: found [llength $instances] $master_name, expected $expected"
  }
}

# FIFO: two columns of four at the west edge, centred on mac_rx_clk. The west
# column is mirrored so that both pin edges face the channel. Abutting
# macros break M4 spacing between their edge shapes (six markers in the
# first routed run), so a gap of fifo_row_gap separates the rows.
set fifo [macros_of $fifo_master]
check_count $fifo_master $fifo $fifo_count
lassign [master_size $fifo_master] fifo_width fifo_height
set column_size [expr {$fifo_count / 2}]
set fifo_pitch  [expr {ceil(($fifo_height + $fifo_row_gap) / $pin_track_pitch - 1e-9) * $pin_track_pitch}]
set fifo_y0     [snap [expr {$core_y0 + ($core_height - $column_size * $fifo_pitch) / 2.0}] $pin_track_pitch]
for {set index 0} {$index < $fifo_count} {incr index} {
  set row [expr {$index % $column_size}]
  set y [expr {$fifo_y0 + $row * $fifo_pitch}]
  if {$index < $column_size} {
    put_macro [lindex $fifo $index] $core_x0 $y MY
  } else {
    put_macro [lindex $fifo $index] [expr {$core_x0 + $fifo_width + $fifo_channel}] $y R0
  }
}

# Tags: two facing pairs flush with the south edge, east of centre. They move
# west to leave room for logic at the east edge, but never in front of the
# clock pins at the centre.
set tags [macros_of $tag_master]
check_count $tag_master $tags $tag_count
lassign [master_size $tag_master] tag_width tag_height
set tag_pair_width [expr {2 * $tag_width + $tag_channel}]
set tag_pairs      [expr {$tag_count / 2}]
set tag_span       [expr {$tag_pairs * $tag_pair_width + ($tag_pairs - 1) * $tag_pair_gap}]
set core_centre_x  [expr {$core_x0 + $core_width / 2.0}]
set tag_x0 [expr {min($core_centre_x + $tag_east_offset, $core_x1 - $east_logic_width - $tag_span)}]
set tag_x0 [expr {max($tag_x0, $core_centre_x + $clock_pin_clearance)}]
for {set pair 0} {$pair < $tag_pairs} {incr pair} {
  set x [expr {$tag_x0 + $pair * ($tag_pair_width + $tag_pair_gap)}]
  put_macro [lindex $tags [expr {2 * $pair}]] $x $core_y0 MY
  put_macro [lindex $tags [expr {2 * $pair + 1}]] [expr {$x + $tag_width + $tag_channel}] $core_y0 R0
}

# Context: a facing pair flush with the north edge, centred above the core.
# Where too little height is left between it and the tags, it moves west to
# clear them, but stays that far from the FIFO too.
set context [macros_of $context_master]
check_count $context_master $context $context_count
lassign [master_size $context_master] context_width context_height
set context_pair_width [expr {2 * $context_width + $context_channel}]
set x [expr {$core_centre_x - $context_pair_width / 2.0}]
if {$core_height - $context_height - $tag_height < $north_south_clearance} {
  set fifo_east [expr {$core_x0 + 2 * $fifo_width + $fifo_channel}]
  set x [expr {min($x, $tag_x0 - $north_south_clearance - $context_pair_width)}]
  set x [expr {max($x, $fifo_east + $north_south_clearance)}]
}
set y [snap_down [expr {$core_y1 - $context_height}] $pin_track_pitch]
put_macro [lindex $context 0] $x $y MY
put_macro [lindex $context 1] [expr {$x + $context_width + $context_channel}] $y R0

# ----------------------------------------------------------------------------
# Keep-out at the north-east corner
# ----------------------------------------------------------------------------

set keepout_x0 [expr {$core_x1 - $keepout}]
set keepout_y0 [expr {$core_y1 - $keepout}]
create_blockage -region [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]

# Routing blockages run on to the die's edge so that no wire passes the
# corner outside the core either.
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    create_obstruction -region [list $keepout_x0 $keepout_y0 $die_x1 $die_y1] -layer [$layer getName]
  }
}

# Rows are shortened where they enter or touch the keep-out. The rail on the
# top edge of the row just below it would be cut by the blockage and leave
# its cells without a supply.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [um $keepout_y0] || [$box xMax] <= [um $keepout_x0]} {
    continue
  }
  set name      [$row getName]
  set row_site  [$row getSite]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set new_sites [expr {([um $keepout_x0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $new_sites $spacing
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Narrow gaps into which a macro's pins face, between two macros or between
# a macro and the core's edge, carry all its wires. Global placement is kept
# out of them with soft blockages, and buffers may still go there. A gap no
# wider than two halos has no rows left and needs none.
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin_x0 [$box xMax]
  set pin_x1 [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x0 [expr {min($pin_x0, [$pin_box xMin])}]
    set pin_x1 [expr {max($pin_x1, [$pin_box xMax])}]
  }
  if {$pin_x1 - [$box xMin] < [$box dx] / 4} {
    return west
  }
  if {[$box xMax] - $pin_x0 < [$box dx] / 4} {
    return east
  }
  return none
}

proc soft_blockage {x0 y0 x1 y1} {
  global dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.2f %.2f %.2f %.2f" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [pin_side $inst]]
  }
}

set narrow [um $soft_channel_width]
set wide   [um [expr {2 * $macro_halo_x}]]
foreach macro $macros {
  lassign $macro x0 y0 x1 y1 side

  # Gap to the east: to the next macro, or to the core's edge
  set east [um $core_x1]
  set facing [expr {$side eq "east"}]
  foreach other $macros {
    lassign $other ox0 oy0 ox1 oy1 other_side
    if {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0 && $ox0 < $east} {
      set east $ox0
      set facing [expr {$side eq "east" || $other_side eq "west"}]
    }
  }
  if {$facing && $east - $x1 > $wide && $east - $x1 < $narrow} {
    soft_blockage $x1 $y0 $east $y1
  }

  # Gap to the core's west edge
  set west_gap [expr {$x0 - [um $core_x0]}]
  if {$side eq "west" && $west_gap > $wide && $west_gap < $narrow} {
    soft_blockage [um $core_x0] $y0 $x0 $y1
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {pattern {except {}}} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name ni $except} {
      lappend names $name
    }
  }
  return $names
}

set clock_ports {core_clk fab_clk mac_rx_clk}
set die_centre_x [expr {$die_x1 / 2.0}]
place_pin -pin_name core_clk -layer $clock_pin_layer_south \
  -location [list [expr {$die_centre_x - $clock_pin_gap / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name fab_clk -layer $clock_pin_layer_south \
  -location [list [expr {$die_centre_x + $clock_pin_gap / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name mac_rx_clk -layer $clock_pin_layer_west \
  -location [list 0 [expr {$die_y1 / 2.0}]] -force_to_die_boundary

set east_top [expr {$keepout_y0 - $pin_corner_avoidance}]
set reset_ports [port_names *_rst_n]
set_io_pin_constraint -pin_names [port_names mac_rx_* [concat $clock_ports $reset_ports]] -region left:*
set_io_pin_constraint -pin_names [port_names dma_*] -region right:0-$east_top
set_io_pin_constraint -pin_names [concat [port_names ahb_*] [port_names scan_*] $reset_ports] -region bottom:*

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -corner_avoidance $pin_corner_avoidance

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
