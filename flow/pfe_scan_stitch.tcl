# ============================================================================
# pfe_scan_stitch.tcl : scan chains by location, lock-up latches, enable tree
# ============================================================================

source [file dirname [file normalize [info script]]]/pfe_setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc has_pin {inst pin} {
  return [expr {[$inst findITerm $pin] ne "NULL"}]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------

# A clock pin is traced back to the ports that feed it: through clock gates
# by their CLK pin, through registers (dividers) by theirs, and through
# buffers, inverters and the scan clock muxes by every input. The domain is
# the one functional clock among the ports reached.
array set clock_sources {}

proc net_clock_ports {net} {
  global clock_sources
  set key [$net getName]
  if {[info exists clock_sources($key)]} {
    return $clock_sources($key)
  }
  set clock_sources($key) {}
  set driver [net_driver $net]
  set ports {}
  if {$driver eq "NULL"} {
    set ports {}
  } elseif {[string match *dbBTerm* $driver]} {
    set ports [list [$driver getName]]
  } else {
    set inst [$driver getInst]
    if {[has_pin $inst CLK]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL"} {
        foreach port [net_clock_ports $input_net] {
          if {$port ni $ports} {
            lappend ports $port
          }
        }
      }
    }
  }
  set clock_sources($key) $ports
  return $ports
}

proc flop_domain {inst} {
  global functional_clocks
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set domains {}
  foreach port [net_clock_ports $net] {
    if {$port in $functional_clocks} {
      lappend domains $port
    }
  }
  if {[llength $domains] != 1} {
    error "scan stitch: [$inst getName] is clocked from {$domains}, expected one functional clock"
  }
  return [lindex $domains 0]
}

set flops {}
array set domain_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain_of([$inst getName]) [flop_domain $inst]
  }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose D comes, through buffers or inverters at most, straight from
# a register of another domain or from an asynchronous input is a
# synchronizer's first stage. Its output must feed only the second stage, so
# no chain may end on one.
proc register_behind {net} {
  global asynchronous_inputs
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {[$driver getName] in $asynchronous_inputs ? $driver : "NULL"}]
    }
    set inst [$driver getInst]
    if {[has_pin $inst CLK] && ![has_pin $inst GCLK]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

array set first_stage {}
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set source [register_behind $data]
  if {$source eq "NULL"} {
    continue
  }
  if {[string match *dbBTerm* $source]} {
    set first_stage([$inst getName]) 1
    continue
  }
  set source_domains {}
  foreach port [net_clock_ports [[$source findITerm CLK] getNet]] {
    if {$port in $functional_clocks} {
      lappend source_domains $port
    }
  }
  if {[llength $source_domains] > 0 && $domain_of([$inst getName]) ni $source_domains} {
    set first_stage([$inst getName]) 1
  }
}

# A first stage feeds only the second, so a flop whose D reaches a first
# stage through a few gates (the second stage's reset and hold logic) is the
# second stage of the same synchronizer.
proc registers_within {net depth} {
  set found {}
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return $found
  }
  set inst [$driver getInst]
  if {[has_pin $inst CLK] && ![has_pin $inst GCLK]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[registers_within [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

array set sync_stage [array get first_stage]
foreach inst $flops {
  if {[info exists first_stage([$inst getName])] || [[$inst findITerm D] getNet] eq "NULL"} {
    continue
  }
  foreach source [registers_within [[$inst findITerm D] getNet] 3] {
    if {[info exists first_stage([$source getName])]} {
      set sync_stage([$inst getName]) 1
    }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops are ordered along a Hilbert curve over the core, one domain after
# the other in a fixed order, and the list is cut
# into equal chains. Any stretch of the curve is compact, so each chain keeps
# to one area, and only chains that span a domain boundary need a latch.
set hilbert_order 8
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]

proc hilbert_index {x y} {
  global hilbert_order
  set side [expr {1 << $hilbert_order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

array set members {}
foreach inst $flops {
  lassign [centre $inst] x y
  set grid_x [expr {min((1 << $hilbert_order) - 1, int(double($x - [$core xMin]) / $span * (1 << $hilbert_order)))}]
  set grid_y [expr {min((1 << $hilbert_order) - 1, int(double($y - [$core yMin]) / $span * (1 << $hilbert_order)))}]
  set domain $domain_of([$inst getName])
  lappend members($domain) [list [hilbert_index $grid_x $grid_y] $inst]
}

# The domains follow one fixed order, west to east by where their logic
# sits: the MAC side at the west edge, the AHB port at the south centre and
# the core over the rest. Ordered by their flops' mean position instead,
# fab_clk fell east of core_clk once the gates moved the placement, and the
# mac_rx_clk to fab_clk join that the func constraints bound went away. The
# order keeps that join in chain 1 whatever the placement.
set domain_order {mac_rx_clk fab_clk core_clk}
if {[lsort [array names members]] ne [lsort $domain_order]} {
  error "scan stitch: flops of {[lsort [array names members]]}, expected {$domain_order}"
}
set ordered {}
foreach domain $domain_order {
  foreach member [lsort -integer -index 0 $members($domain)] {
    lappend ordered [lindex $member 1]
  }
}

set flop_count [llength $ordered]
set base  [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# A flop whose output reaches, through logic, a register or a memory of
# another domain launches a crossing: its receivers take it under a
# synchronizer or a qualifier. The chain's last flop also drives scan_out,
# which no such scheme guards, so no chain ends on one either.
proc crosses_domain {inst} {
  global domain_of functional_clocks
  set domain $domain_of([$inst getName])
  set pending {}
  foreach pin {QN Q} {
    if {[has_pin $inst $pin] && [[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm $pin] getNet]
    }
  }
  array set seen {}
  set visited 0
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    # A cone too large to follow counts as crossing
    if {[incr visited] > 20000} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        foreach clock_pin {clk wclk rclk} {
          if {[has_pin $load $clock_pin] && [[$load findITerm $clock_pin] getNet] ne "NULL"} {
            foreach port [net_clock_ports [[$load findITerm $clock_pin] getNet]] {
              if {$port in $functional_clocks && $port ne $domain} {
                return 1
              }
            }
          }
        }
        continue
      }
      if {[has_pin $load CLK] && ![has_pin $load GCLK]} {
        foreach port [net_clock_ports [[$load findITerm CLK] getNet]] {
          if {$port in $functional_clocks && $port ne $domain} {
            return 1
          }
        }
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return 0
}

# A flop behind a clock gate, reached from its clock pin through buffers
# and inverters alone
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match *dbITerm* $driver]} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      return 1
    }
    if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match CKINV* $cell]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Every chain ends on an ungated core_clk flop that is no synchronizer
# stage and launches no crossing. scan_out is then a core_clk output like
# the others, cut in func mode, and needs no crossing scheme whatever the
# placement. Chain ends and heads are ungated, so that a timer that stops
# at a held clock gate still reaches every scan port.
set chain_end_domain core_clk

proc good_tail {inst} {
  global sync_stage domain_of chain_end_domain
  set name [$inst getName]
  return [expr {$domain_of($name) eq $chain_end_domain && ![info exists sync_stage($name)] && ![crosses_domain $inst] && ![behind_gate $inst]}]
}

# A chain with a bad end swaps it with its nearest good flop before it. A
# chain that has none (a chain of mac_rx_clk flops alone) exchanges its end
# with the first good flop of a later chain, which takes the old end at its
# head, so that every chain keeps its length.
set moved_tails 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set last [expr {[llength $chain] - 1}]
  set tail [lindex $chain $last]
  if {[good_tail $tail]} {
    continue
  }
  incr moved_tails
  set found 0
  for {set position [expr {$last - 1}]} {$position >= 0 && !$found} {incr position -1} {
    set inst [lindex $chain $position]
    if {[good_tail $inst]} {
      set chain [lreplace $chain $position $position $tail]
      set chain [lreplace $chain $last $last $inst]
      set found 1
    }
  }
  for {set other [expr {$index + 1}]} {$other < [llength $chains] && !$found} {incr other} {
    set donor [lindex $chains $other]
    for {set position 0} {$position < [llength $donor] && !$found} {incr position} {
      set inst [lindex $donor $position]
      if {[good_tail $inst]} {
        set donor [linsert [lreplace $donor $position $position] 0 $tail]
        set chain [lreplace $chain $last $last $inst]
        lset chains $other $donor
        set found 1
      }
    }
  }
  if {!$found} {
    error "scan stitch: no flop can end chain $index"
  }
  lset chains $index $chain
}

# A chain whose first flop is gated swaps it with its nearest ungated flop
# of the same domain. Where the chain has none (a stretch of the scanner's
# gated registers), the flop comes from the middle of the nearest chain
# that has one, and the gated head takes its place there.
set moved_heads 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set head [lindex $chains $index 0]
  if {![behind_gate $head]} {
    continue
  }
  incr moved_heads
  set domain $domain_of([$head getName])
  set found 0
  for {set distance 0} {$distance < [llength $chains] && !$found} {incr distance} {
    foreach other [lsort -unique [list [expr {$index - $distance}] [expr {$index + $distance}]]] {
      if {$other < 0 || $other >= [llength $chains] || $found} {
        continue
      }
      set donor [lindex $chains $other]
      for {set position 1} {$position < [llength $donor] - 1 && !$found} {incr position} {
        set inst [lindex $donor $position]
        if {$domain_of([$inst getName]) eq $domain && ![behind_gate $inst]} {
          lset chains $other $position $head
          lset chains $index 0 $inst
          set found 1
        }
      }
    }
  }
  if {!$found} {
    error "scan stitch: no ungated $domain flop can begin chain $index"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Removes a cell left driving nothing once a port has been taken off its
# net, and the cells behind it that then drive nothing either.
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        $driver disconnect
        odb::dbNet_destroy $net
        return
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set lockup [$db findMaster $lockup_master]
set lockup_count 0
set report [open $report_dir/2_scan_chains.rpt w]
puts $report [format "%-6s %7s %8s  %-34s %s" chain flops lockups domains end]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set chain_flops [lindex $chains $chain]
  set net [port_net scan_in\[$chain\]]
  set previous_domain ""
  set previous_flop NULL
  set latches 0
  set domains {}
  foreach inst $chain_flops {
    set domain $domain_of([$inst getName])
    if {$previous_domain ne "" && $domain ne $previous_domain} {

      # Lock-up latch beside the last flop of the old domain, open while its
      # clock is low, so that the next domain captures half a cycle later
      set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$latches]
      lassign [$previous_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      incr latches
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous_domain $domain
    set previous_flop $inst
  }

  set bterm [$block findBTerm scan_out\[$chain\]]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    drop_dangling $old_net
  }
  $bterm connect $net

  incr lockup_count $latches
  puts $report [format "%-6d %7d %8d  %-34s %s" $chain [llength $chain_flops] $latches $domains [[lindex $chain_flops end] getName]]
}
close $report
puts "scan stitch: $flop_count flops in $scan_chain_count chains, $lockup_count lock-up latches, [array size sync_stage] synchronizer stages"
puts "scan stitch: $moved_tails chain ends moved to an ungated $chain_end_domain flop that is no synchronizer stage and launches no crossing"
puts "scan stitch: $moved_heads chain heads moved to an ungated flop"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The enable reaches every scan flop and clock gate. Its loads are split by
# location into groups of at most scan_enable_fanout pins, each behind a
# buffer at their centre, and the buffers are grouped again, behind stronger
# ones for the long wires, until the port drives no more than that.
proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set groups [expr {([llength $pins] + $limit - 1) / $limit}]
  set cut [expr {[llength $pins] * ($groups / 2) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_by_location [lrange $sorted $cut end] $limit]]
}

set enable_net    [port_net $scan_enable_port]
set enable_buffer [$db findMaster $scan_enable_buffer]
set trunk_buffer  [$db findMaster $scan_trunk_buffer]

# Buffers and inverter pairs that global placement's repair put on the
# enable are taken out first, since it builds a deep and uneven tree.
proc collapse_buffers {net root inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        collapse_buffers $output $root [expr {$inverted ^ ($kind ne "BUF")}]
        odb::dbNet_destroy $output
      }
    } elseif {$inverted} {
      error "scan stitch: [$inst getName] takes the scan enable inverted"
    } elseif {$net ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
}
collapse_buffers $enable_net $enable_net 0
set level   0
set buffers 0
while {1} {
  set pins {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend pins [list $iterm $x $y]
    }
  }
  if {[llength $pins] <= $scan_enable_fanout} {
    break
  }
  set group_index 0
  foreach group [split_by_location $pins $scan_enable_fanout] {
    set name   scan_enable_${level}_$group_index
    set master [expr {$level == 0 ? $enable_buffer : $trunk_buffer}]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr group_index
    incr buffers
  }
  incr level
}
puts "scan stitch: scan enable tree of $buffers buffers in $level levels"

write_db $::env(OUTPUT_DB)
