.. ===========================================================================
.. r12_census.rst : register banks and power by class of release 1.0
.. ===========================================================================

====================================================
r12 Register banks and power by class of release 1.0
====================================================

r12 measures release 1.0 (RTL of bbc7f3e) before its register banks get
clock gates. ``make census`` reads the RTL as synthesis does, stops before
mapping, and finds every flop with its clock and enable nets. It traces each
clock to its port through the clock muxes and the clock gates, groups the
flops of a unit by clock and enable, and counts each enable on its own
clock in the workload run of the bench (``+test=workload +period_ns=1.0``)
on a copy of that generic netlist. The run passed the bench. The table is
committed as runs/census_1.0.txt, and ``make census`` took 70 s on 4
threads. ``make power-classes`` splits the sign-off power report of r11
(54f9295, the same layout as bbc7f3e) by cell class in 5 s.

Power by class
==============

The following table gives the power of r11 on the workload at the typical
corner, in mW. The SRAM row adds the sign-off figures of the 14 macros
(60 mW) to what the report gives for them. The clock tree holds the 519
tree buffers, the 44 SRAM clock taps, the three port buffers, the 19 scan
delay buffers and the three clock muxes (OA222 cells).

================  =======  ========  =========  =======  =======  =====
Class             Cells    Internal  Switching  Leakage  Total    Share
================  =======  ========  =========  =======  =======  =====
Registers         14,450   14.698    1.036      0.038    15.772   11.5%
Clock tree        588      1.849     4.066      0.002    5.916    4.3%
Clock gates       9        0.003     0.000      0.000    0.003    0.0%
Other logic       92,854   2.516     5.052      0.127    7.694    5.6%
SRAMs             14       46.130    0.048      61.805   107.983  78.6%
Physical cells    370,985  0         0          0        0        0.0%
All               478,900  65.196    10.201     61.972   137.369  100%
================  =======  ========  =========  =======  =======  =====

The standard cells and the clock network take 29.39 mW, of which the
registers take 54% and the clock tree 20%. A flop draws 1.02 uW of
internal power on average, almost all of it on its clock pin, and the leaf
buffers of the tree (466 cells, 4.83 mW) add 0.33 uW per flop.

Census
======

The workload ran 35,909 core_clk, 17,955 fab_clk and 14,027 mac_rx_clk
cycles. The following table gives the census totals.

=========================================  =====  ======
Class                                      Banks  Flops
=========================================  =====  ======
Ungated banks of 8 or more flops           182    10,119
Ungated banks of fewer than 8 flops        328    387
Flops with no hold condition                      1,377
Flops behind a clock gate (u_resync)       47     2,564
All flops                                         14,447
=========================================  =====  ======

The flops in banks of 8 or more load in 33.3% of their cycles on average.
Of them, 8,936 are on core_clk, 1,102 on mac_rx_clk and 81 on fab_clk.
The five largest held banks are the delay stage of u_resync (594 flops,
98.2%), stage1 of u_framer.u_aligner (448, 59.0%), the four queue entries
of u_place (370 each, 0.6%) and stage3 of the aligner (369, 59.0%). The
flops behind the gates of u_resync did not load in the workload, which
starts no resynchronization. The counters of u_counters (560 flops) and
the write side of u_ingress_write (533) load every cycle.

The depth column gives the gates of two or more inputs between a register
or port and the enable, before mapping. It is an upper bound of the logic
levels after mapping, and many large banks show 20 or more, so the rule
that leaves late enables ungated has to be judged on the mapped netlist.

Expected saving
===============

The following table gives the banks of 8 or more flops by load share, with
the power that gating them would save. A gated flop saves its internal
power and its share of the leaf buffers (1.35 uW in all) in each cycle in
which it holds.

===============  =====  ======  ===========
Load share       Banks  Flops   Saving (mW)
===============  =====  ======  ===========
under 10%        127    5,644   7.55
10 to 50%        3      51      0.05
50 to 90%        47     2,662   1.48
90% and more     5      1,762   0.04
All              182    10,119  9.12
===============  =====  ======  ===========

Less 182 gates at about one flop's clock power each, the saving is 8.9 mW,
30% of the 29.4 mW of standard cells and clock network, which puts
sign-off power near 128.4 mW. Removing the hold muxes (taken as one
OAI22xp5 of 0.087 um2 per flop) and adding 182 ICGx1 gates of 0.262 um2
takes the cell area down by about 840 um2, to about 13,080 um2.
