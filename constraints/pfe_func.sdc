# ============================================================================
# pfe_func.sdc : sign-off constraints of pfe in functional mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/pfe_clocks.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode low passes the functional clock at each clock mux and lets the
# resets act, and scan_en low keeps every flop on its functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester's clock is parked low in use. The clock muxes do not pass it
# with scan_mode low, so it drives nothing that this mode times.
set_case_analysis 0 [get_ports scan_clk]

# mac_rx_clk and fab_clk share no functional path. The stitch joins a
# mac_rx_clk segment to a fab_clk one at a lock-up latch, and the scan data
# pin keeps its setup and hold checks with scan_en held low, so the join
# shows here as a crossing that carries no data in this mode. It is bounded
# like the mac_rx_clk and core_clk crossings, as in the flow constraints,
# and its hold check is dropped. No chain passes the other way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_rx_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks mac_rx_clk] -to [get_clocks fab_clk]

source $constraints/pfe_environment.tcl
source $constraints/pfe_ports.tcl

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are stitched after placement. Until then scan_in drives nothing
# and scan_out is tied low, and both are left alone here.
set scan_loads [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]

if {[llength $scan_loads]} {
  # The tester's clock, virtual in this mode, because the clock muxes pass
  # the functional clocks. A functional clock in its place would make each
  # chain that starts in another domain a false crossing.
  create_clock -name scan_clk -period 10000 -waveform {0 5000}
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold  8   [get_clocks scan_clk]

  set_input_delay  -clock scan_clk -max 4000 [get_ports scan_in*]
  set_input_delay  -clock scan_clk -min 0    [get_ports scan_in*]
  set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
  set_output_delay -clock scan_clk -min 0    [get_ports scan_out*]

  # scan_in and scan_out reach the flops only through the scan path, which
  # carries data with scan_en high alone. In this mode they are cut, and
  # shift mode times them.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
