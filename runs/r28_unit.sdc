# ============================================================================
# r28_unit.sdc : clock of one core_clk unit synthesized alone
# ============================================================================

# Units of the kit's Liberty: ps
create_clock -name core_clk -period 1000 [get_ports clock]

# Ports
set_input_delay  200 -clock core_clk [delete_from_list [all_inputs] [get_ports clock]]
set_output_delay 200 -clock core_clk [all_outputs]
