# ============================================================================
# icg_held_enable.sdc : scan_en held high, as in shift mode
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 100 -clock clk [get_ports {enable d}]
set_output_delay 100 -clock clk [get_ports q]
