.. ===========================================================================
.. r03_first_route.rst : clock tree, routing and ECO of the 4-checker netlist
.. ===========================================================================

==============================
r03 First clock tree and route
==============================

A netlist with four candidate checkers, from the working tree before
c2035a5, was taken from placement through the clock tree, routing and the
ECO stage to GDS. The figures come from the flow's own reports with
extracted parasitics. Sign-off was not run on this layout.

The following table gives the clock figures at the slow corner.

==========  ======  ==============  ==============  =========
Clock       Flops   Mean arrival    Latest arrival  Skew (ps)
==========  ======  ==============  ==============  =========
core_clk    12,477  254.0           279.2           39.6
fab_clk     88      261.1           261.6           1.2
mac_rx_clk  1,660   175.4           193.5           25.3
==========  ======  ==============  ==============  =========

Setup met on every clock (core_clk +28.2 ps) and hold met at both corners
(core_clk +10.3 ps at the fast corner). Hold repair added 7,103 buffers of
584.6 um2, 4.23% of the standard-cell area. Global routing left 2 tracks of
overflow. The router's check found 6 markers, all M4 spacing between the
abutting FIFO SRAMs of a column, whose obstruction edges meet.

Cause and fix: the FIFO columns are stacked without a gap, so the M4
obstruction of one macro touches the next. The floorplan needs a gap of at
least one M4 spacing between stacked macros; this is open.
