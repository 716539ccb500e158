# ============================================================================
# pfe_clocks.tcl : functional clocks of pfe and their crossings
# ============================================================================

# Times in ps, as the ASAP7 libraries give them
set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fab_clk
# ----------------------------------------------------------------------------

# Rising edges are aligned with core_clk, and paths between the two clocks
# are timed in both directions.
create_clock -name fab_clk -period 2000 -waveform {0 1000} [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# mac_rx_clk
# ----------------------------------------------------------------------------

create_clock -name mac_rx_clk -period 2560 -waveform {0 1280} [get_ports mac_rx_clk]
set_clock_uncertainty -setup 76.8 [get_clocks mac_rx_clk]
set_clock_uncertainty -hold  8    [get_clocks mac_rx_clk]

# ----------------------------------------------------------------------------
# mac_rx_clk and core_clk crossings
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. The Gray pointers, the FIFO reset
# handshake and the sideband words cross through synchronizers or are held
# stable by them, so each path is bounded to one core period from launch to
# capture, and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_rx_clk]
set_false_path -hold -from [get_clocks mac_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_rx_clk]
