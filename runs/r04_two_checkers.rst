.. ===========================================================================
.. r04_two_checkers.rst : placement of the 2-checker netlist
.. ===========================================================================

===============================
r04 Placement with two checkers
===============================

With RESYNC_CHECKERS at 2 and the clock mux written as a plain select, the
working tree of 5f57453 was taken through synthesis and placement by
``make ci`` in a clean build folder. It held RESYNC_CHECKERS 2, committed
next in 6846387, and scanner edits that were still in progress, so the
figures are near those of 6846387 but not exactly its own.

Synthesis gave 85,056 cells and 14,348 registers, with 30.6% LVT, 59.7% RVT
and 9.7% SLVT. Its layout estimate missed 1,000 ps by 155 ps on the path
from the aligner's run start to the context write-back entries. The
floorplan derived a core of 226.42 by 150.93 um at 53.94%. After placement
and repair there are 97,929 cells at 59.83%.

==========  =================  ==========  ===============
Clock       Worst slack (ps)   TNS (ps)    Failing paths
==========  =================  ==========  ===============
core_clk    -9.1               -61.6       12
fab_clk     +271.4             0           0
mac_rx_clk  +658.7             0           0
scan_clk    +4,426.8           0           0
==========  =================  ==========  ===============

core_clk is within the 5% of its period that the trial asks for. The placed
netlist, with its stitched chains, was proved equal to the RTL, and the
early sign-off run on the placed design passed once scan_clk was parked in
functional mode.
