# ============================================================================
# gray_long_route.tcl : one write Gray pointer bit on a long detour
# ============================================================================

# The net behind write_gray_q[3] gets the load of a wire detoured across
# the block
set launch [get_cells {u_ingress_write.write_gray_q[3]*}]
set detour [get_nets -of_objects [get_pins -of_objects $launch -filter "direction == output"]]
set_load 1000 $detour
puts "case: 1000 fF on [get_full_name $detour]"
