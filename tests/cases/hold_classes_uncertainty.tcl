# ============================================================================
# hold_classes_uncertainty.tcl : hold uncertainty far beyond the clocks' own
# ============================================================================

# Each clock gets 300 ps of hold uncertainty, as a tree that missed its skew
# target by that much would need
foreach clock [all_clocks] {
  set_clock_uncertainty -hold 300 $clock
}
puts "case: 300 ps hold uncertainty on [llength [all_clocks]] clocks"
