# ============================================================================
# check_scan_trace.tcl : trace the scan chains and write their netlist
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set check_db [required_file [required_env CHECK_DB]]
set netlist  [required_env CHECK_NETLIST]
set package  [required_env CHECK_CHAINS]

read_db $check_db
source_case
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

proc is_latch {inst} {
  return [regexp {^DLL|^DHL} [[$inst getMaster] getName]]
}

# Buffers, delay cells and inverters pass the chain on. Any other load is
# functional logic.
proc passing_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $name]} {
    return invert
  }
  if {[regexp {^(BUF|HB[0-9])} $name]} {
    return buffer
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Next elements reached from a net through buffers and inverters: scan
# inputs of flops, lock-up latches and scan_out ports, each with the number
# of inversions on the way
proc next_elements {net inversions depth} {
  if {$depth > 16} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[is_latch $inst] && $pin eq "D"} {
      lappend found [list latch $inst $inversions]
    } elseif {[set kind [passing_kind $inst]] ne ""} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[next_elements [$output getNet] [expr {$inversions + ($kind eq "invert")}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

line "scan trace: [file tail $check_db], $chain_count chains"
line ""
line [format "%-6s %7s %8s %10s  %s" chain flops latches inversions end]

array set on_chain {}
set lengths {}
set inverts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    set next [next_elements $net 0 0]
    if {[llength $next] != 1} {
      set end "[llength $next] next elements after net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind element count
    incr inversions $count
    if {$kind eq "port"} {
      set end $element
      break
    }
    set name [$element getName]
    if {[info exists on_chain($name)]} {
      set end "$name reached twice"
      break
    }
    set on_chain($name) $chain
    if {$kind eq "latch"} {
      incr latches
      set output [$element findITerm Q]
    } else {
      incr flops
      set output [$element findITerm Q]
      if {$output eq "NULL"} {
        set output [$element findITerm QN]
        incr inversions
      }
    }
    set net [$output getNet]
  }
  set ok [expr {$end eq "scan_out\[$chain\]"}]
  line [format "%-6d %7d %8d %10d  %s" $chain $flops $latches $inversions $end]
  if {!$ok} {
    verdict 0 "chain $chain ends at scan_out\[$chain\]"
  }
  lappend lengths $flops
  lappend inverts [expr {$inversions % 2}]
}

# ----------------------------------------------------------------------------
# Every scan flop on a chain
# ----------------------------------------------------------------------------

set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![info exists on_chain([$inst getName])]} {
      lappend off_chain [$inst getName]
    }
  }
}
line ""
verdict [expr {$chain_count == $scan_chain_count}] "$chain_count chains (expected $scan_chain_count)"
verdict [expr {[llength $off_chain] == 0}] \
  "[expr {$scan_flops - [llength $off_chain]}] of $scan_flops scan flops on a chain[expr {[llength $off_chain] ? ", off: [lrange $off_chain 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Outputs for the shift simulation
# ----------------------------------------------------------------------------

write_netlist $netlist

set file [open $package w]
puts $file "package check_scan_chains;"
puts $file "  localparam int CHAINS = $chain_count;"
puts $file "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "  localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
puts $file "endpackage"
close $file

finish "check scan trace"
