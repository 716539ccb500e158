# ============================================================================
# layout_hooks.tcl : the router's own options, read by the flow's setup
# ============================================================================

# laypnr pads hold ends that already meet the margin, for coupling and
# variation that sign-off's timer does not model: on release 1.1's layout
# that padding added about 4,400 of its 11,348 hold buffers (route 1,719,
# func ECO 1,766, shift ECO 945) with every end already meeting hold.
# -hold_missed_only repairs the ends that miss the margin and pads no
# others. The margins themselves stay in the flow's stage scripts.
set hold_repair_options {-hold_missed_only}
