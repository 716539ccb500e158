# ============================================================================
# check_netlist.tcl : netlist of a database for the simulation checks
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set check_db [required_file [required_env CHECK_DB]]
set netlist  [required_env CHECK_NETLIST]

read_db $check_db
source_case
write_netlist $netlist

line "netlist: [file tail $check_db] written to $netlist"
finish "check netlist"
