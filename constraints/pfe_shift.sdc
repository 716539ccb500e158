# ============================================================================
# pfe_shift.sdc : sign-off constraints of pfe in scan shift mode
# ============================================================================

set constraints [file dirname [info script]]

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode high passes scan_clk at every clock mux and holds the
# synchronized resets inactive, and scan_en high shifts the chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clock inputs low while it shifts, as the
# scan shift check's bench does. Left as data inputs, each would take a
# clock-gating check against scan_clk at its clock mux, which no shift
# cycle exercises.
set_case_analysis 0 [get_ports {core_clk fab_clk mac_rx_clk}]

source $constraints/pfe_environment.tcl

# ----------------------------------------------------------------------------
# Ports, scan_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_inputs  [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set outside       [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs
