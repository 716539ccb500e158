# ============================================================================
# clock_gate_arc_disabled.tcl : clock gates that pass no clock edge
# ============================================================================

# Cutting CLK to GCLK leaves every register behind a gate without a clock,
# as plain OpenSTA leaves it in shift with the kit's own Liberty
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_disable_timing -from CLK -to GCLK $gates
puts "case: CLK to GCLK cut in [llength $gates] clock gates"
