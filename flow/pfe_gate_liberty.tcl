# ============================================================================
# pfe_gate_liberty.tcl : kit Liberty with unconditional clock gate arcs
# ============================================================================

# The kit's clock gates give CLK to GCLK three arcs: a rise and fall arc
# without a condition and two fall arcs with one. When the test enable or
# the enable is held at 1, plain OpenSTA turns the unconditional arc off
# for the true condition's fall arc, so no rising edge reaches the gated
# registers. The copy drops the conditions of the gate output's arcs, and
# every arc then stays on, as the router's timer keeps them.
proc gate_liberty {file_name folder} {
  set channel [open $file_name]
  if {[file extension $file_name] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {[string first clock_gate_out_pin $text] < 0} {
    return $file_name
  }

  # Groups by depth, and the depth of a gate output pin and of its arcs
  set depth 0
  set pin_depth -1
  set gate_pin 0
  set arc_depth -1
  set kept {}
  foreach line [split $text \n] {
    if {$arc_depth == $depth && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      continue
    }
    if {$pin_depth == $depth && [regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_pin 1
    }
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {$opened > $closed && $pin_depth < 0 && [regexp {^\s*pin\s*\(} $line]} {
      set pin_depth [expr {$depth + 1}]
    } elseif {$opened > $closed && $gate_pin && $depth == $pin_depth && [regexp {^\s*timing\s*\(} $line]} {
      set arc_depth [expr {$depth + 1}]
    }
    set depth [expr {$depth + $opened - $closed}]
    if {$depth < $arc_depth} {
      set arc_depth -1
    }
    if {$depth < $pin_depth} {
      set pin_depth -1
      set gate_pin 0
    }
    lappend kept $line
  }

  # Sessions side by side may write the same copy, so each renames its own
  file mkdir $folder
  set copy $folder/[file rootname [file tail $file_name]]
  if {[file extension $file_name] ne ".gz"} {
    set copy $folder/[file tail $file_name]
  }
  set channel [open $copy.[pid] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}
