# ============================================================================
# clocks_late_leaf.tcl : one core_clk leaf net loaded far beyond its tree
# ============================================================================

# The net that clocks the first core_clk scan flop gets 300 fF more, as a
# leaf routed far off its cluster would
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[string match SDF* [get_property $cell ref_name]]
      && [lsearch -exact [get_property $pin clocks] [get_clocks core_clk]] >= 0} {
    set late_net [get_nets -of_objects $pin]
    break
  }
}
set_load 300 $late_net
puts "case: 300 fF on [get_full_name $late_net]"
