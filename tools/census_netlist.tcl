# ============================================================================
# census_netlist.tcl : generic gates of pfe for the bank census
# ============================================================================

set_thread_count $::env(THREADS)
read_liberty {*}$::env(LIBERTY_FILES)
read_rtl -top pfe {*}$::env(RTL_FILES)

# Registers keep their RTL names, and the dump stops before mapping, so
# each flop shows as a generic cell with its clock and enable nets.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stop_after opt -dump opt=$::env(CENSUS_NETLIST)
