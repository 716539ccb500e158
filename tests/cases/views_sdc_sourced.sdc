# ============================================================================
# views_sdc_sourced.sdc : hand-off constraints that source the budget file
# ============================================================================

create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 500.0000 -max {*}[at_mean_arrival core_clk] [get_ports {dma_credit}]
