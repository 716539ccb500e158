# ============================================================================
# pfe_ports.tcl : functional port budgets and reset inputs of pfe
# ============================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# MAC receive stream, mac_rx_clk
# ----------------------------------------------------------------------------

set mac_inputs  [get_ports {mac_rx_tvalid mac_rx_tdata* mac_rx_tkeep* mac_rx_tlast mac_rx_tid* mac_rx_tuser}]
set mac_outputs [get_ports mac_rx_tready]
set outside     [at_mean_arrival mac_rx_clk]

set_input_delay  {*}$outside -max 1150 $mac_inputs
set_input_delay  {*}$outside -min 0    $mac_inputs
set_output_delay {*}$outside -max 1150 $mac_outputs
set_output_delay {*}$outside -min 0    $mac_outputs

# ----------------------------------------------------------------------------
# Placement link, core_clk
# ----------------------------------------------------------------------------

set dma_inputs  [get_ports dma_credit]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set outside     [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 500 $dma_inputs
set_input_delay  {*}$outside -min 0   $dma_inputs
set_output_delay {*}$outside -max 550 $dma_outputs
set_output_delay {*}$outside -min 0   $dma_outputs

# ----------------------------------------------------------------------------
# AHB-Lite control, fab_clk
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set outside     [at_mean_arrival fab_clk]

set_input_delay  {*}$outside -max 800 $ahb_inputs
set_input_delay  {*}$outside -min 0   $ahb_inputs
set_output_delay {*}$outside -max 800 $ahb_outputs
set_output_delay {*}$outside -min 0   $ahb_outputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

set_input_delay 0 {*}[at_mean_arrival core_clk]   [get_ports core_rst_n]
set_input_delay 0 {*}[at_mean_arrival fab_clk]    [get_ports fab_rst_n]
set_input_delay 0 {*}[at_mean_arrival mac_rx_clk] [get_ports mac_rx_rst_n]

# The reset inputs are asynchronous, and each enters its domain through a
# two-flop synchronizer. They are bounded to one core period from the pin,
# like the clock crossings, and their hold check is dropped.
set reset_inputs [get_ports {core_rst_n fab_rst_n mac_rx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
