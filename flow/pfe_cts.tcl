# ============================================================================
# pfe_cts.tcl : clock trees, SRAM clock taps and repair of pfe
# ============================================================================

set stage_start [clock seconds]

source [file dirname [file normalize [info script]]]/pfe_setup.tcl
source $flow_dir/pfe_reports.tcl

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own next to its pin, so
# that the logic behind it sees the same drive and load in any context.
# Clock ports are left to the tree.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Clock muxes at their pins
# ----------------------------------------------------------------------------

# The clock mux that a port feeds, through the buffers that the builder
# put on the port's wire. Synthesis may tie the port to more than one pin
# of the mux cell, so the wire can fork on its way there.
proc clock_mux {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
          lappend next [[output_iterm $inst] getNet]
        } elseif {[$inst getName] ni $found} {
          lappend found [$inst getName]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "cts: $port_name reaches [llength $found] cells through its buffers, not one clock mux"
  }
  return [$block findInst [lindex $found 0]]
}

# Placement leaves each clock mux where its scan_mode and scan_clk inputs
# pull it, near the south edge, so mac_rx_clk ran from the west pin to the
# south before its tree began. Every mux goes next to its functional clock
# pin, and the legalizer finds it a site.
# buffer_ports leaves the clock ports alone, so each gets its port buffer
# here, at its pin, with the mux beside it. The buffer is the port's
# one load, whatever the tree below it.
# Every tree passes these two cells, and earlier repair leaves the mux at
# whatever threshold voltage its data-path role gave it (an RVT OA222 took
# 46 ps in a trial tree of release 1.2), so both are SLVT cells here.
set core_box [$block getCoreArea]
set clock_port_buffer BUFx4_ASAP7_75t_SL
foreach clock $functional_clocks {
  set mux [clock_mux $clock]
  set fast_mux [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$mux getMaster] getName] _SL]]
  if {$fast_mux eq "NULL"} {
    error "cts: no SLVT cell for the clock mux [$mux getName] of $clock"
  }
  $mux swapMaster $fast_mux
  set port_net [[$block findBTerm $clock] getNet]
  set inserted [insert_buffer -buffer_cell $clock_port_buffer -net [get_nets [$port_net getName]] \
                  -buffer_name ${clock}_port_buffer -net_name ${clock}_port]
  set port_buffer [$block findInst [get_full_name $inserted]]
  if {$port_buffer eq "NULL"} {
    error "cts: no port buffer was inserted on $clock"
  }
  set pin_box [[$block findBTerm $clock] getBBox]
  foreach inst [list $port_buffer $mux] {
    set master [$inst getMaster]
    set x [expr {max([$core_box xMin], min([$core_box xMax] - [$master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax] - [$master getHeight], [$pin_box yMin]))}]
    $inst setLocation $x $y
  }
}
detailed_placement -max_displacement $max_displacement

# ----------------------------------------------------------------------------
# Clock gates as leaf drivers
# ----------------------------------------------------------------------------

# Each clock gate becomes the last stage above its flops, in place of a
# leaf buffer. A gate with more flops than a leaf cluster is cloned, one
# copy a region of at most gate_cluster_size flops, each copy at the centre
# of its flops and sized to drive them with no buffer below it. The copies
# share the gate's enable and test enable, so they open together. Every
# copy's clock pin toggles in every cycle, so copies of 32 flops (ICGx8DC)
# drew 0.1 mW less than copies of 16 (ICGx5) in trial layouts, with the
# tree's insertion 302 against 312 ps.
set gate_cluster_size 32
set gate_master_name  ICGx8DC_ASAP7_75t_L
set gate_master       [[ord::get_db] findMaster $gate_master_name]

# A region is also split while its flops span more than gate_cluster_span
# (width plus height), because a copy over 70 to 100 um puts 14 to 22 ps of
# wire between the gate and its last flop. A span of 40 um makes a third
# more copies and a deeper tree, about 20 ps later.
set gate_cluster_span 70.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc split_region {sinks limit span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width  [expr {([lindex $xs end] - [lindex $xs 0]) / double($::dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {max(2, ([llength $sinks] + $limit - 1) / $limit)}]
  set cut [expr {[llength $sinks] * ($groups / 2) / $groups}]
  return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                 [split_region [lrange $sorted $cut end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set gate_copies 0
set gated_flops 0
foreach gate $gates {
  set output [[output_iterm $gate] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {![[$sink getMaster] isBlock] && [$sink isPlaced]} {
      set box [$sink getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      error "cts: clock gate [$gate getName] drives [$sink getName], which is no placed standard cell"
    }
  }
  incr gated_flops [llength $sinks]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  set regions [split_region $sinks $gate_cluster_size $gate_cluster_span]
  for {set index 0} {$index < [llength $regions]} {incr index} {
    set region [lindex $regions $index]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
      set net $output
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
      foreach {pin input} $inputs {
        [$copy findITerm $pin] connect $input
      }
      set net [odb::dbNet_create $block [$output getName]_copy$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $region {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $region {lindex $sink 1}]] / double([llength $region]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $region {lindex $sink 2}]] / double([llength $region]))}]
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement $max_displacement
puts "cts: [llength $gates] clock gates with $gated_flops flops, $gate_copies copies added, at most $gate_cluster_size flops and $gate_cluster_span um a gate"

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# Left on their nets, the SRAMs would get a macro tree of their own, clocked
# far ahead of the flops, and hold repair would run out of room at their
# pins. They are taken off now and tapped from the register tree later.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![is_clock_pin $cell $pin_name]} {
      continue
    }
    set domain ""
    foreach clock $functional_clocks {
      if {[clock_arrival [get_pins [$inst getName]/$pin_name] $clock slow] ne ""} {
        set domain $clock
      }
    }
    if {$domain eq ""} {
      error "cts: no functional clock reaches [$inst getName]/$pin_name"
    }
    lappend sram_clocks [list [$inst getName] $pin_name $domain]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# LVT buffers, like the flops. The builder keeps about 40 ps of its skew
# bound back for what legalizing and routing add, and spends the rest on
# skew on purpose. A bound below that reserve leaves it nothing to spend,
# so the tree is balanced plainly.
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_max_skew  20

# The trees start at the clock muxes and the scan clock port and stop at
# the gates, so that no buffer goes below a gate, and each tree is
# balanced against the gates' own delay to their flops. The root buffer
# is large, since it drives the trunk from the pin to the core.
set tree_nets {}
foreach clock $functional_clocks {
  lappend tree_nets [[[output_iterm [clock_mux $clock]] getNet] getName]
}
lappend tree_nets [[[$block findBTerm scan_clk] getNet] getName]

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $tree_max_skew \
  -clk_nets $tree_nets
set_propagated_clock [all_clocks]

# The builder balances each gate's branch against the rest of the tree,
# which leaves the gate at the level of a leaf buffer, but it may still put
# a buffer below a gate. Such buffers are taken out, so that every gate
# drives its flops itself.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_buffers 0
foreach gate $gates {
  set output [[output_iterm $gate] getNet]
  set pending [list $output]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [[output_iterm $inst] getNet]
      foreach load [$below getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $output
        }
      }
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr gate_buffers
      lappend pending $output
      break
    }
  }
}
puts "cts: $gate_buffers tree buffers below clock gates taken out"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM clock pin hangs on its domain's register tree, about sram_lead
# ahead of the flops that launch into it. This buys hold margin at the SRAM
# inputs without hold buffers, and costs those paths the same setup time.
# The tap is taken above any clock gate, so the SRAM clock is never gated.
set sram_lead      30.0
set tap_buffer     BUFx12f_ASAP7_75t_L
set tap_delay      20.0
set tap_tolerance  6.0
set tap_limit      6

# Nets of the tree from a leaf net up to the clock mux, leaf first, with
# the arrival on each. Nets below a clock gate are left out, and so is the
# mux's own output, whose weak driver would slow the whole tree.
proc tree_taps {leaf clock} {
  set taps {}
  set net $leaf
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return $taps
    }
    set inst [$driver getInst]
    set cell [get_cells [$inst getName]]
    set lib_cell [get_lib_cells -of_objects $cell]
    set time [clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]] $clock slow]
    set clock_input ""
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
        if {[is_clock_pin $cell [[$iterm getMTerm] getName]]} {
          set clock_input $iterm
        }
      }
    }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend taps [list $net $time]
      set net [[lindex $inputs 0] getNet]
    } elseif {$clock_input ne ""} {
      set taps {}
      set net [$clock_input getNet]
    } else {
      return $taps
    }
  }
}

# A tap's first buffer sits beside the tree buffer that drives its net, so
# that the wire to the SRAM hangs on the tap and not on the tree. The SRAMs
# lie along the west edge, and ten taps left at their pins put that wire on
# two shared tree nets, which clocked a fifth of the core_clk flops 40 ps
# after the rest.
proc place_beside_driver {inst net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    error "cts: the tap net [$net getName] has no driver"
  }
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set tap_report [open $report_dir/4_cts_sram_taps.rpt w]
puts $tap_report [format "%-44s %-5s %-10s %6s %10s %10s %10s" sram pin clock flops flops_ps target_ps sram_ps]
foreach entry $sram_clocks {
  lassign $entry inst_name pin_name clock
  set inst [$block findInst $inst_name]

  # Flops of the pin's domain that launch into the SRAM, and the leaf net
  # that clocks most of them
  set launch_pins [sram_launch_pins $inst_name $clock]
  if {[llength $launch_pins] == 0} {
    error "cts: no $clock flop launches into $inst_name"
  }
  set leaves {}
  foreach pin $launch_pins {
    set owner [$block findInst [get_full_name [$pin instance]]]
    dict incr leaves [[[$owner findITerm [get_property $pin lib_pin_name]] getNet] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  lassign [arrival_spread $launch_pins $clock slow] count low mean high
  set target [expr {$mean - $sram_lead}]

  # The pin gets a buffer of its own on the deepest tap that leaves room
  # for it. Where that is still late, the buffer moves up the tree, and
  # where it is early, more buffers follow it.
  set taps [tree_taps [$block findNet $leaf] $clock]
  if {[llength $taps] == 0} {
    error "cts: no ungated tap on the $clock tree for $inst_name/$pin_name"
  }
  set level [expr {[llength $taps] - 1}]
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set time [lindex $taps $index 1]
    if {$time ne "" && $time + $tap_delay <= $target} {
      set level $index
      break
    }
  }
  set sram_iterm [$inst findITerm $pin_name]
  set sram_pin [get_pins $inst_name/$pin_name]
  $sram_iterm connect [lindex $taps $level 0]
  set tap [insert_buffer -buffer_cell $tap_buffer -load_pins $sram_pin \
             -buffer_name sram_clock_tap -net_name sram_clock_tap]
  set tap_inst  [$block findInst [get_full_name $tap]]
  set tap_input [$tap_inst findITerm A]
  place_beside_driver $tap_inst [lindex $taps $level 0]
  estimate_parasitics -placement
  set arrival [clock_arrival $sram_pin $clock slow]
  while {$arrival > $target + $tap_tolerance && $level < [llength $taps] - 1} {
    incr level
    $tap_input disconnect
    $tap_input connect [lindex $taps $level 0]
    place_beside_driver $tap_inst [lindex $taps $level 0]
    estimate_parasitics -placement
    set arrival [clock_arrival $sram_pin $clock slow]
  }
  set buffers 1
  while {$arrival < $target - 2 * $tap_tolerance && $buffers < $tap_limit} {
    insert_buffer -buffer_cell $tap_buffer -load_pins $sram_pin \
      -buffer_name sram_clock_tap -net_name sram_clock_tap
    incr buffers
    estimate_parasitics -placement
    set arrival [clock_arrival $sram_pin $clock slow]
  }
  puts $tap_report [format "%-44s %-5s %-10s %6d %10.1f %10.1f %10.1f" \
    $inst_name $pin_name $clock $count $mean $target $arrival]
}
close $tap_report

# ----------------------------------------------------------------------------
# One insertion delay
# ----------------------------------------------------------------------------

# Delay buffers go in at one place (insert_buffer's -net or -load_pins)
# until the flops' mean arrival is within half a buffer of the target.
# Returns the count of buffers and the mean reached. A buffer at the end of
# a long wire can add three times the usual step, so one that leaves the
# mean further from the target than it was is taken out again.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step   18.0
set delay_limit  40

proc take_out_buffer {inst} {
  set block  [ord::get_db_block]
  set input  [[$inst findITerm A] getNet]
  set output [[output_iterm $inst] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc pad_clock {pins clock target name where} {
  global delay_buffer delay_limit delay_step
  set mean [lindex [arrival_spread $pins $clock slow] 2]
  set count 0
  set step $delay_step
  while {$target - $mean > $step / 2.0 && $count < $delay_limit} {
    set inserted [insert_buffer -buffer_cell $delay_buffer {*}$where -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    set before $mean
    set mean [lindex [arrival_spread $pins $clock slow] 2]
    if {$mean - $target > $target - $before} {
      take_out_buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
      estimate_parasitics -placement
      set mean $before
      break
    }
    incr count
    set step [expr {$mean - $before}]
  }
  return [list $count $mean]
}

# A leaf driver that the builder hung one level higher than its neighbours
# (a gate copy, or a leaf buffer beside gate copies) clocks its flops a
# buffer's delay early, which sets the skew. Such a driver gets delay
# buffers at its clock input until its flops come within leaf_tolerance of
# their domain's mean. A leaf buffer that drives anything but its
# domain's flops is left alone.
set leaf_tolerance 15.0
set gate_padded 0
set leaf_padded 0
foreach clock $functional_clocks {
  set clock_pins [register_clock_pins $clock]
  set clock_mean [lindex [arrival_spread $clock_pins $clock slow] 2]
  set leaves [dict create]
  foreach pin $clock_pins {
    set owner [$block findInst [get_full_name [$pin instance]]]
    set driver [driver_iterm [[$owner findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$driver ne ""} {
      dict lappend leaves [[$driver getInst] getName] $pin
    }
  }
  dict for {name sinks} $leaves {
    set inst [$block findInst $name]
    set loads [llength [lmap iterm [[[output_iterm $inst] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? 1 : [continue]}
    }]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input CLK
    } elseif {[get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer] && $loads == [llength $sinks]} {
      set input A
    } else {
      continue
    }
    set sink_mean [lindex [arrival_spread $sinks $clock slow] 2]
    if {$sink_mean == 0 || $sink_mean >= $clock_mean - $leaf_tolerance} {
      continue
    }
    lassign [pad_clock $sinks $clock [expr {$clock_mean - $leaf_tolerance / 2.0}] leaf_clock_delay \
               [list -load_pins [get_pins $name/$input]]] count mean
    if {$input eq "CLK"} {
      incr gate_padded $count
    } else {
      incr leaf_padded $count
    }
  }
}
puts "cts: $gate_padded delay buffers at the clock inputs of early clock gates, $leaf_padded at early leaf buffers"

# The fab_clk tree is far smaller than the core_clk tree, so it gets delay
# buffers at its root until both reach their flops at the same mean time
# at the slow corner. The paths between the two clocks then see only the
# skew of each tree.
set core_pins [register_clock_pins core_clk]
set core_mean [lindex [arrival_spread $core_pins core_clk slow] 2]
set fab_root  [[output_iterm [clock_mux fab_clk]] getNet]
lassign [pad_clock [register_clock_pins fab_clk] fab_clk $core_mean fab_clk_delay \
           [list -net [get_nets [$fab_root getName]]]] count fab_mean
puts [format "cts: %d delay buffers on fab_clk, mean arrival %.1f ps against %.1f ps on core_clk" \
  $count $fab_mean $core_mean]

# The target is core_clk's own insertion delay, which must stay within the
# limit at its latest flop
set insertion_limit 350.0
set core_latest [lindex [arrival_spread $core_pins core_clk slow] 3]
if {$core_latest > $insertion_limit} {
  error [format "cts: core_clk reaches its latest flop at %.1f ps, over %.0f ps" $core_latest $insertion_limit]
}

# In shift mode every flop runs on scan_clk, through the clock mux of its
# domain, and the capture checks of the functional paths between domains
# stay on. The scan_clk inputs of the muxes are padded until each domain
# sees scan_clk when the latest one does, so that those paths need few
# hold buffers. scan_mode is held at 1 while this is measured.
set scan_mode_port scan_mode
set scan_clock ""
foreach clock [get_clocks *] {
  if {[get_full_name $clock] ni $functional_clocks} {
    set scan_clock [get_full_name $clock]
  }
}
set_case_analysis 1 [get_ports $scan_mode_port]
set domains {}
foreach clock $functional_clocks {
  set mux [clock_mux $clock]
  set scan_inputs {}
  foreach iterm [$mux getITerms] {
    set pin [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [clock_arrival $pin $scan_clock slow] ne ""} {
      lappend scan_inputs $pin
    }
  }
  if {[llength $scan_inputs] == 0} {
    error "cts: no scan_clk input found on the clock mux of $clock"
  }
  dict set domains $clock [list [register_clock_pins $clock] $scan_inputs]
}

# The muxes share the scan_clk wire, so a buffer at one moves the others a
# little, and a second round evens that out.
foreach round {1 2} {
  set means [lmap {clock entry} $domains {lindex [arrival_spread [lindex $entry 0] $scan_clock slow] 2}]
  set latest [tcl::mathfunc::max {*}$means]
  dict for {clock entry} $domains {
    lassign $entry pins scan_inputs
    lassign [pad_clock $pins $scan_clock $latest ${clock}_scan_delay \
               [list -load_pins $scan_inputs -load_pins_on_diff_nets]] count mean
    puts [format "cts: round %d, %d delay buffers on the scan_clk input of %s, mean arrival %.1f ps against %.1f ps" \
      $round $count $clock $mean $latest]
  }
}
unset_case_analysis [get_ports $scan_mode_port]

detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
write_clock_report $report_dir/4_cts_clocks_tree.rpt $functional_clocks

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Hold is repaired to 4 ps beyond the 8 ps of the constraints' hold
# uncertainty on placement wires. The routed stages repair what routing
# moves, so no larger margin is carried from here: 10 ps gave release 1.1
# 11,348 hold buffers (879 um2, 6.2% of the cell area) and a sign-off hold
# of +10.2 ps at the least.
set hold_margin 4

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
set hold_start [llength [$block getInsts]]
write_sram_hold_report $report_dir/4_cts_sram_hold.rpt
repair_hold $hold_margin
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $hold_start}] cells"

detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_clock_report  $report_dir/4_cts_clocks.rpt $functional_clocks
write_sram_hold_report $report_dir/4_cts_sram_hold_repaired.rpt
write_timing_report $report_dir/4_cts_timing.rpt
write_area_report   $report_dir/4_cts_area.rpt
report_checks -scenes slow -path_delay max -group_path_count 1 > $report_dir/4_cts_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 1 >> $report_dir/4_cts_paths.rpt

write_db $::env(OUTPUT_DB)

puts "cts: [expr {[clock seconds] - $stage_start}] s"
