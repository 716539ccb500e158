.. ===========================================================================
.. r02_first_placement.rst : floorplan and placement of the r01 netlist
.. ===========================================================================

=================================
r02 First floorplan and placement
=================================

The r01 netlist was taken through the floorplan, scan swap, power grid,
global placement, chain stitching and detailed placement with 8 threads.

The outline derived from the netlist is a core of 230.04 by 153.36 um with a
keep-out of 30.78 um, at 53.99% utilization of the core less the keep-out.
After placement, with taps and repair buffers, it is 59.91%. The 16 chains
hold 889 to 890 flops, with lock-up latches on chain 1 (mac_rx_clk to
core_clk) and chain 15 (core_clk to fab_clk). The layout check passed.

==========  ======================
Clock       Worst setup slack (ps)
==========  ======================
core_clk    +6.6
fab_clk     +272.9
mac_rx_clk  +775.8
scan_clk    +4,516
==========  ======================

On an earlier netlist, timing-driven global placement gave -89 ps against
-269 ps without it, so it stays on. A trial global route of that layout
before the clock tree left 71 tracks of overflow, all with free tracks
nearby.
