.. ===========================================================================
.. r21_gating_trials.rst : trial trees and layouts of release 1.2's gating
.. ===========================================================================

===================================================
r21 Trial trees and layouts of release 1.2's gating
===================================================

r21 holds the trials that decided release 1.2: a trial tree of release
1.1's netlist with the planned gate copies, the costing of specification
7.4, and four trial layouts of the new RTL. Each ran with 8 threads on one
machine. Insertion and skew are from ``make check-clocks`` (slow corner,
no derates) unless a line says otherwise; tree-stage figures use wires
estimated from the placement and final figures the extracted ones.
Nothing here is a whole sign-off run.

Trial tree of release 1.1 (t0)
===============================

A clean checkout of e3632f0 was placed with ``make place``, and the
script of ``make trial-tree`` (flow/pfe_trial_gates.tcl, copied in) put a
gate with its enable tied high in front of each planned bank: 95 gates
over 7,426 flops, the banks of the costing table. The tree stage then
ran on that netlist as it runs in the flow, and on the unchanged netlist
beside it.

=============================  ======  ==========  ==========  ==========  ===========
Tree stage, release 1.1        Copies  core_clk    core_clk    Hold cells  mac_rx_clk
                                       insertion   skew                    skew
=============================  ======  ==========  ==========  ==========  ===========
netlist as signed off          109     336.6       59.9        284         24.2
with the 95 planned gates      383     337.4       61.0        4,869       25.7
=============================  ======  ==========  ==========  ==========  ===========

The planned copies moved the latest core_clk flop by 0.8 ps. The same
tree stage gave 323.6 ps on r17's final layout, so the stage reads about
13 ps above the extracted figure. The many hold cells came from the gated
mac_rx_clk flops, which moved the domain's mean 14 ps later than the
ungated held beat registers that the MAC inputs reach. The top of the
tree (port buffer, clock mux and root buffer) took 64 ps on this netlist.
A BUFx2 in place of the BUFx4 port buffer, tried on trial t2 below, left
the latest flop where it was, so the top was left as it stood here.

Costing
=======

The costing table of specification 7.4 was written before the RTL
changed (166c4d7). It costs 21 banks of 7,459 flops with 276 copies at a
net 3.17 mW against the 3.56 mW that the goal asks of r17, and says that
this does not clear the goal with margin.

Trial layouts
=============

t1 and t2 ran from the working tree at ce0150f with the units' new RTL
before the sideband and the smaller banks were added. t3 and t4 ran the
whole RTL of release 1.2.

=====  ================================================  ============  =========  ======  ==============
Trial  RTL and flow                                      Insertion     Skew       Worst   Gating setup,
                                                         core_clk      core_clk   setup   worst copy
=====  ================================================  ============  =========  ======  ==============
t1     coarse terms on split banks (30 assertions)       338.2 (tree)  66.2       +13.5   86.5 (tree)
t2     t1 with every gate on its exact select            349.6 (tree)  57.0       +0.7    31.8 (tree)
t3     release 1.2, 112 gates, trees stop at the gates   321.2         47.8       +22.7   40.6
t4     t3 with the AHB gates taken out, 110 gates        326.5         71.3       +32.0   47.2
=====  ================================================  ============  =========  ======  ==============

In t1 the placement, context and aligner banks were split, with coarse
terms built from registers and 30 assertions that ``make coarse-proof``
proved. t2 put every gate on its bank's exact select instead, and the
clock-gating setup check kept at least 31.8 ps at every copy of the new
gates (the aligner's skid; the queue entries kept 218 ps and more). By the
rule of specification 7.3 no bank is split. One gate of release 1.1, the
scanner's window gate, read 13.8 ps in t2 against 147 ps in t1 and 40.6
ps or more in t3 and t4.

The following table gives the worst clock-gating setup slack of each new
gate over its copies, with its exact select, at t2's tree stage (func, SS,
OCV and uncertainty). The sideband, control and FIFO read gates came after
t2, and their figures are t4's final ones.

======================================================  ======  ==========
Gate                                                    Copies  Slack (ps)
======================================================  ======  ==========
u_place.g_queue_entry[0..3].u_queue_clock_gate          12      218.0
u_place.u_link_clock_gate                               12      291.6
u_place.u_partial_clock_gate                            12      443.2
u_framer.u_context.g_entry[0..3].u_entry_clock_gate     7       40.4
u_framer.u_context.g_entry[0..3]                        2       36.8
.u_entry_late_clock_gate
u_framer.u_context.u_next_clock_gate                    9       113.2
u_framer.u_context.u_reply_clock_gate                   2       163.7
u_framer.u_aligner.u_skid_clock_gate                    9       31.8
u_framer.u_aligner.u_context_clock_gate                 5       58.4
u_framer.u_aligner.u_entry_clock_gate                   1       102.0
u_framer.u_aligner.u_beat_clock_gate                    9       40.1
u_framer.u_aligner.u_stage1_clock_gate                  25      103.2
u_framer.u_aligner.u_stage2_clock_gate                  11      61.1
u_framer.u_aligner.u_stage3_clock_gate                  12      391.0
u_framer.u_aligner.u_ring_clock_gate                    3       146.7
u_framer.u_aligner.u_room_clock_gate                    3       80.7
u_framer.u_header.u_held_clock_gate                     4       107.9
u_framer.u_header.u_lookup_clock_gate                   2       253.8
u_ingress_write.g_sideband[0..63]                       1       184.2 (t4)
.u_sideband_clock_gate
u_control read data and bound gates                     1       179.7 (t4)
u_ingress_read.u_entry_clock_gate                       1       354.8 (t4)
======================================================  ======  ==========

t3's first tree stage stopped at 350.6 ps of core_clk insertion by the
flow's own measure, with 90.6 ps of skew in its clock report. The tree builder built subtrees below the 112 gates and
balanced the rest of the tree against them, and the flow then took those
buffers out, so the gated flops came early and were padded back. In t2
162 of 312 copies hung alone on a leaf buffer of their own. Taking those
buffers out (tried on t2) gave 357.6 ps and 75.7 ps, and was dropped.
The trees now start at the clock muxes and the scan clock port and stop
at the gates (0b4c8b9), so each tree is balanced against the gates' own
delay. With that alone t3's tree stage read 360.5 ps: the clock mux had
become an RVT OA222 of 46 ps in placement repair. With the port buffer
and the clock mux as SLVT cells and a BUFx16f root buffer, the tree stage
read 336.7 ps and 52.2 ps, and the final layout 321.2 ps.

t3's sign-off subset (``signoff run --only power,slack,clocks``; the
clocks check was stopped) passed power and slack. Its workload drew
129.66 mW:

================  ==========  ==========  ==========
Class             1.0 (mW)    1.1 (mW)    t3 (mW)
================  ==========  ==========  ==========
Registers         15.77       15.06       8.97
Clock tree        5.92        6.25        4.69
Clock gates       0.00        0.09        0.96
Other logic       7.69        7.20        7.06
SRAMs             107.98      107.98      107.98
All               137.37      136.57      129.66
================  ==========  ==========  ==========

The standard cells and the clock network drew 21.7 mW against 28.6 mW in
release 1.1, 6.9 mW less where the costing gave 3.17 mW. The costing's
scaling by release 1.1's trial (two thirds) and its open shares were
pessimistic, and the leaf buffers that the gate copies replace were not
counted.

``make check-gating`` on t3 failed clock-gating hold at the two AHB gates,
whose exact selects come from the AHB input ports through two cells:
-198.7 ps at the request registers and -58.6 ps at the read data at SS
(-129.9 and -57.4 ps at FF). The ports' minimum input delay is 0 while
the gates' clock arrives 280 ps into the fab_clk tree, and hold repair
pads D pins, not gate enables. The sign-off slack check passed on t3
regardless. Both banks, 49 flops on fab_clk worth 0.02 mW, keep their
hold muxes from be11ecb, and t4 met every gating check: setup 47.2 ps at
SS and hold 62.8 ps at FF at the worst copies.

t4 is the layout that the whole run r22 rebuilds. Its cell area came to
13,317.2 um2 (t3 13,079.2 um2), with 3,157 hold buffers (1.73% of the
area). Every other project check (hold buffers, threshold voltage,
utilization, Gray pointers, X propagation, scan, hold by class and the
gate Liberty) passed on it before the whole run, each after failing on
its bad input. Its power was not measured; t3 differs from it by the two
AHB gates and by a netlist that synthesis built with other inputs.
