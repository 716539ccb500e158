# ============================================================================
# pfe_flow.sdc : synthesis and layout constraints of pfe, all modes
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/pfe_clocks.tcl

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# scan_mode and scan_en are left free, so that the layout repairs shift and
# functional paths together. scan_clk then reaches every register beside
# its functional clock, but each clock mux passes only one of the two.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk fab_clk mac_rx_clk}

# mac_rx_clk and fab_clk share no functional path. With scan_en free, the
# chains join them at lock-up latches, and those joins are timed as shift
# paths on scan_clk. Between the functional clocks they are bounded like the
# mac_rx_clk and core_clk crossings, and their hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_rx_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks mac_rx_clk]
set_false_path -hold -from [get_clocks mac_rx_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks mac_rx_clk]

source $constraints/pfe_environment.tcl
source $constraints/pfe_ports.tcl

# ----------------------------------------------------------------------------
# Scan ports, scan_clk
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set outside      [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# scan_mode selects the clock at every clock mux and scan_en opens every
# clock gate, so neither takes a reference pin: a path search from an input
# that gates its own reference clock does not end.
set scan_controls [get_ports {scan_mode scan_en}]
set_input_delay -clock scan_clk -max 4000 $scan_controls
set_input_delay -clock scan_clk -min 0    $scan_controls
