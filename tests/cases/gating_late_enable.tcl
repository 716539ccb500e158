# ============================================================================
# gating_late_enable.tcl : one clock gate's enable on a long detour
# ============================================================================

# The enable net of the control job gate gets the load of a wire detoured
# across the block
set gate [get_cells -hierarchical *u_job_clock_gate*]
set enable [get_nets -of_objects [get_pins -of_objects [lindex $gate 0] -filter "lib_pin_name == ENA"]]
set_load 1000 $enable
puts "case: 1000 fF on [get_full_name $enable]"
