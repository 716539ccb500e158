.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis of the full design
.. ===========================================================================

=================================
r01 First synthesis of the design
=================================

The full RTL with four candidate checkers was synthesized at the slow
corner of the LVT, RVT and SLVT libraries, with registers kept, from the
working tree just before the framing core was first committed (d6a04f0).

The netlist has 89,429 cells, 14 of them macros, and 14,225 registers. The
standard-cell area is 11,090 um2, and the shares are 31.2% LVT, 63.9% RVT
and 4.9% SLVT. Synthesis's own layout estimate met 1,000 ps with nothing to
spare. With ideal clocks and before any buffering, the worst core_clk path
was -378 ps, from a high-fanout pointer of the aligner.

==========  =============================
Clock       Worst path, ideal clocks (ps)
==========  =============================
core_clk    -377.6
fab_clk     +165.5
mac_rx_clk  +408.3
scan_clk    +4,428.6
==========  =============================

Decision: the cell count is 1.8 times the plan's estimate, and most of the
excess is in the resync scanner (about 12,000 cells for two candidates at
unit level) and the framer (about 32,000). RESYNC_CHECKERS was set to 2 (r04).
The equivalence check proved the netlist equal to the RTL.
