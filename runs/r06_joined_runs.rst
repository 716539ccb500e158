.. ===========================================================================
.. r06_joined_runs.rst : placement after the latency and resync fixes
.. ===========================================================================

=======================================
r06 Placement after the latency fix
=======================================

Commit c330552 holds the joined run of the framer (a short PDU's end and
the next header start in one cycle), the scanner's guard against a second
take of a confirmed connection, and the bench's clock process. ``bash
.ci/run`` took it from a clean clone with an empty HOME through synthesis,
placement, the equivalence proof and sign-off's checks in 13.8 minutes.

Synthesis gave 90,763 cells and 14,439 registers, 5,700 cells more than
r04, most of them the second CRC matrix and the joined-run logic of the
framer. The shares are 29.9% LVT, 58.9% RVT and 11.2% SLVT. Synthesis's
layout estimate missed 1,000 ps by 134 ps. The floorplan derived a core of
230.04 by 153.36 um with a keep-out of 30.78 um, at 54.07%. The 16 chains
hold 902 to 903 flops.

==========  ================  ===============
Clock       r04 slack (ps)    r06 slack (ps)
==========  ================  ===============
core_clk    -9.1              +15.2
fab_clk     +271.4            +275.8
mac_rx_clk  +658.7            +595.2
scan_clk    +4,426.8          +4,520.5
==========  ================  ===============

After placement and repair there are 105,012 cells at 60.08% of the core
less the keep-out, and every clock meets its period with estimated wires.
The placed netlist was proved equal to the RTL, the layout check passed,
and sign-off's early run on the placed design passed. In sign-off's bench
check all eleven runs passed, with 0.7812 beats a cycle and a worst latency
of 20 cycles in the workload and 24 in the R7 run.
