# ============================================================================
# pfe_trial_gates.tcl : planned clock gates on a placed netlist
# ============================================================================

# Trial of the clock tree before an RTL change: each planned bank gets a
# clock gate in front of its flops, with the enable tied high, so that the
# tree stage clones, places and balances the copies that the change will
# need. The result is never signed off.

source [file dirname [file normalize [info script]]]/pfe_setup.tcl

set block [ord::get_db_block]

# Planned banks: a name, a pattern on the flop's register name and the
# number of bits of one bank (0 for the whole register)
set planned_banks {
  place_queue        {^u_place\.queue\[(\d+)\]}                     0
  place_partial      {^u_place\.partial(_lane)?\[}                  0
  place_link         {^u_place\.dma_}                               0
  sideband           {^u_ingress_write\.sideband_q\[(\d+)\]}       17
  context_entry      {^u_framer\.u_context\.entry_context\[(\d+)\]} 256
  context_conn       {^u_framer\.u_context\.entry_conn\[(\d+)\]}    8
  context_next       {^u_framer\.u_context\.next_hold\[}            0
  context_reply      {^u_framer\.u_context\.reply\[}                0
  aligner_stage1     {^u_framer\.u_aligner\.stage1\[}               0
  aligner_stage2     {^u_framer\.u_aligner\.stage2\[}               0
  aligner_stage3     {^u_framer\.u_aligner\.stage3\[}               0
  aligner_skid       {^u_framer\.u_aligner\.skid\[}                 0
  aligner_beat       {^u_framer\.u_aligner\.beat_(data|count)\[}    0
  aligner_image      {^u_framer\.u_aligner\.(image|conn)\[}         0
  aligner_ring       {^u_framer\.u_aligner\.(mask|ring_base)\[}     0
  aligner_room       {^u_framer\.u_aligner\.(room|producer|free)\[} 0
  header_held        {^u_framer\.u_header\.held\[}                  0
  header_wait        {^u_framer\.u_header\.wait_}                   0
  digest_loop        {^u_framer\.u_data_digest\.loop_}              0
  digest_words       {^u_framer\.u_data_digest\.(current|checked)\[} 0
  ahb_read           {^u_ahb\.read_data_q\[}                        0
  control_read       {^u_control\.read_data_q\[}                    0
  control_bound      {^u_control\.bound_}                           0
}

set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set tie_master  [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
if {$gate_master eq "NULL" || $tie_master eq "NULL" || $scan_enable eq "NULL"} {
  error "trial gates: gate cell, tie cell or scan_en net not found"
}

# Flops of each bank, by register name and bit
set banks [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match "*DFF*" $name]} {
    continue
  }
  foreach {bank pattern width} $planned_banks {
    if {![regexp -- $pattern $name whole index]} {
      continue
    }
    set key $bank
    if {$width > 0} {
      set key ${bank}_[expr {$index / $width}]
    } elseif {$bank eq "place_queue"} {
      set key ${bank}_$index
    }
    dict lappend banks $key $inst
    break
  }
}

# One gate a bank, at the centre of its flops
set gates 0
set flops 0
foreach {key insts} $banks {
  set clock_net [[[lindex $insts 0] findITerm CLK] getNet]
  set tie [odb::dbInst_create $block $tie_master trial_tie_$key]
  set enable [odb::dbNet_create $block trial_enable_$key]
  [$tie findITerm H] connect $enable
  set gate [odb::dbInst_create $block $gate_master trial_gate_$key]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $scan_enable
  set gated [odb::dbNet_create $block trial_clock_$key]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  set xs 0
  set ys 0
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $clock_net} {
      error "trial gates: $key spans two clock nets"
    }
    $pin disconnect
    $pin connect $gated
    set box [$inst getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$xs / [llength $insts]}]
  set y [expr {$ys / [llength $insts]}]
  foreach inst [list $gate $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr gates
  incr flops [llength $insts]
  puts [format "trial gates: %-24s %5d flops" $key [llength $insts]]
}
detailed_placement -max_displacement $max_displacement
puts "trial gates: $gates gates in front of $flops flops"
write_db $::env(OUTPUT_DB)
