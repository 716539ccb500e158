# ============================================================================
# pfe_scan_swap.tcl : replace plain flops by scan flops
# ============================================================================

source [file dirname [file normalize [info script]]]/pfe_setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
}
if {$scan_enable eq "NULL"} {
  error "scan swap: port $scan_enable_port has no net"
}

proc same_pins {master other} {
  set names {}
  foreach term [$master getMTerms] {
    lappend names [$term getName]
  }
  set other_names {}
  foreach term [$other getMTerms] {
    lappend other_names [$term getName]
  }
  return [expr {[lsort $names] eq [lsort $other_names]}]
}

# The scan flop has two pins more, so the instance is made again under its
# own name, in its place, on the same nets.
proc replace_master {inst master} {
  global block
  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setOrigin {*}$origin
  $inst setPlacementStatus $status
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Each flop keeps its size and threshold voltage: DFFHQNx2_ASAP7_75t_L
# becomes SDFHx2_ASAP7_75t_L. SE joins the scan enable now, and SI stays
# open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN[^_]+)(_ASAP7_75t_.*)$} $name -> flop suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $flop]} {
    error "scan swap: no scan flop for [$inst getName] ($name)"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $flop]$suffix]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master [dict get $scan_flop_map $flop]$suffix"
  }
  if {[same_pins [$inst getMaster] $scan_master]} {
    $inst swapMaster $scan_master
  } else {
    set inst [replace_master $inst $scan_master]
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan swap: $plain flops were not swapped"
}

write_db $::env(OUTPUT_DB)
