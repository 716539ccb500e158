.. ===========================================================================
.. views_readback.rst : hand-off views of r09 read back as the top reads them
.. ===========================================================================

=========================================
Hand-off views of r09 and their read-back
=========================================

The views that the chip's top level needs to place pfe were built from the
final layout of run r09 (built at ed9734f) with ``make views``, and read
back with ``make views-readback``, as the top level reads them. The
database is the one that the last run of r09's ECO stages left, whose
stamps name the functional constraints of ed9734f, without the scan-join
bound of 35592c4. The GDS that r09 left had been merged from an earlier
final DEF, so the GDS stage ran again on this one (27 s). The read-back
will be redone on the final layout.

Views
=====

The following table gives the views in build/views and the time of each
rule, on 4 threads (the rules pin 8). The router's sessions are those of
the tools document (pfe tools, section 2). Each constraint file comes from
a session of plain OpenSTA, and each model from a session of the router
that reads that file, both of one mode at one corner.

==========  ============================  ===================  ======
View        Files                         Made by              Time
==========  ============================  ===================  ======
GDS         pfe.gds                       copy of 6_final.gds  3.5 s
Netlist     pfe.v                         copy of 6_final.v    2.0 s
Abstract    pfe.lef                       router               5.1 s
Parasitics  pfe_slow.spef, pfe_fast.spef  router               12.5 s
func, SS    pfe_func_slow.sdc and .lib    OpenSTA, router      130 s
func, FF    pfe_func_fast.sdc and .lib    OpenSTA, router      125 s
shift, SS   pfe_shift_slow.sdc and .lib   OpenSTA, router      107 s
shift, FF   pfe_shift_fast.sdc and .lib   OpenSTA, router      100 s
==========  ============================  ===================  ======

Of each mode and corner, the OpenSTA session took 90 to 116 s and the
model 10 to 15 s. The two SPEF files are identical, since the platform has
one set of extraction rules. A second ``make views`` ran nothing and took
14 s, most of it in the stamps' hashes. The SRAMs have typical Liberty
views only, used at both corners, and no layout: the GDS holds empty cells
in their place, and every figure of the models that rests on an SRAM is an
estimate.

Read-back sessions
==================

Each session was a fresh one of OpenSTA 3.1.0 (``sta``) or OpenROAD 26Q2
(``openroad``), and none read a file of the sign-off command's install. The
abstract was read with the kit's technology LEF. The block was timed from
pfe.v, the SPEF and the hand-off constraints of the same mode and corner.
The model was read with the abstract into a one-instance wrapper, a top
with the block's ports wired straight to the instance, which the read-back
script writes from the abstract's pins. The wrapper takes the clocks,
port drivers, loads and derates of the same hand-off constraints and none
of their port budgets, which name the block's own registers. Two runs of
the read-back took 5.2 and 6.2 minutes and gave the same table.

Abstract
========

The abstract is 233.982 by 157.410 um, the die of the specification, with
1,092 signal pins and the two supply pins on the M7 straps. Every signal
pin lies on the edge of its interface with the layer that section 7.1 of
the specification gives for that edge: 589 on the west edge (the MAC
stream and mac_rx_clk, on M4 or M6), 373 on the east edge below the
keep-out (the link, on M4 or M6) and 130 on the south edge (AHB, scan,
resets, core_clk and fab_clk, on M5 or M7). The clock pins are on the
edges of section 7.2. The specification names the edges of the clock pins
only, and those of the interfaces follow the floorplan.

The keep-out, 201.312 to 233.982 by 124.740 to 157.410 um, is obstructed
on M1 to M9 and on V1 to V8. It runs from the keep-out's corner in the core
to the die's edge, as the layout's own routing blockages do. M1 to M7, the
layers that the block uses, are obstructed over the whole die, and M8 and
M9 are open outside the keep-out. The read-back's check of the abstract
refused its bad input, an abstract 1 um narrower than the die, on its size
and on the 373 east pins.

Constraints
===========

Each of the four hand-off files read in a fresh OpenSTA session on the
final netlist with no error and no warning, with 4 clocks in func and
scan_clk alone in shift. None sources a file or names sign-off's budget
file, its procedures or an absolute path, which the views rule checks (the
check refused its bad input, constraints that source that file). Every port
budget carries its reference register, as the following table gives.

===========  ==========  ============================================
Mode         Clock       Reference register (SS / FF)
===========  ==========  ============================================
func         core_clk    u_resync.partial[92] / u_resync.partial[178]
func         fab_clk     u_ahb.read_data_q[6] / u_ahb.write_data_q[19]
func         mac_rx_clk  u_ingress_write.held_data[476] at both
shift        scan_clk    u_framer.u_context.next_hold[188] /
                         u_framer.u_context.entry_context[244]
===========  ==========  ============================================

The first build resolved the constraints in the router's timer. In shift
at SS it chose u_resync.result_data[65], behind the clock gate
u_resync.u_result_clock_gate.u_icg, whose test enable is held at 1 in
shift. Plain OpenSTA passes no clock through such a gate, so a plain
session dropped every shift budget: scan_out[0] was unconstrained,
scan_in[0] had no timed path, and a search from scan_in[0] alone ran for
24 minutes without an end before it was stopped. The constraints are now
resolved in OpenSTA. In the router's timer, which clocks both, the mean
arrival of u_framer.u_context.next_hold[188] lies 0.1 ps from that of the
router's choice (438.9 against 439.0 ps). In shift, plain OpenSTA leaves
every register behind such a gate unclocked, in the block as at the top.

Port timing
===========

The following table compares the model with the block at a few ports of
each interface, in ps. Setup and hold are the requirements of an input
against its clock pin, and clock to output runs from the clock pin's
rising edge to the output, the longest and the shortest. Both sessions
time data and clock alike from the two ports, with the drivers and loads
of the hand-off constraints on them.

================  =====  ===================  ========  ========  ======  ========  ========  ======
Port              Mode   Check                SS model  SS block    Diff  FF model  FF block    Diff
================  =====  ===================  ========  ========  ======  ========  ========  ======
mac_rx_tdata[0]   func   setup                    43.2      43.4    -0.2      -9.6      -9.6    -0.0
mac_rx_tdata[0]   func   hold                     67.4      64.4    +3.0      61.0      58.9    +2.1
mac_rx_tvalid     func   setup                   138.5     138.7    -0.2      41.9      41.9    -0.0
mac_rx_tvalid     func   hold                     61.0      57.9    +3.0      55.3      53.2    +2.1
mac_rx_tready     func   clock to output max     393.5     390.2    +3.3     212.4     210.2    +2.2
mac_rx_tready     func   clock to output min     322.6     322.1    +0.4     179.5     179.5    +0.0
dma_credit        func   setup                   -40.6     -40.2    -0.4     -53.7     -53.5    -0.2
dma_credit        func   hold                    132.8     129.8    +3.0     107.1     105.0    +2.1
dma_data[0]       func   clock to output max     468.8     465.6    +3.1     258.0     255.9    +2.1
dma_data[0]       func   clock to output min     391.2     390.8    +0.4     220.1     220.1    +0.1
dma_valid         func   clock to output max     505.7     502.2    +3.5     278.7     276.4    +2.3
dma_valid         func   clock to output min     414.5     414.4    +0.1     232.5     232.6    -0.1
ahb_haddr[0]      func   setup                   490.1     489.6    +0.5     202.0     201.9    +0.1
ahb_haddr[0]      func   hold                    103.6     100.8    +2.8      88.6      86.4    +2.2
ahb_hwdata[0]     func   setup                    17.4      17.8    -0.4     -25.0     -24.6    -0.3
ahb_hwdata[0]     func   hold                    100.1      97.2    +2.9      86.9      84.6    +2.3
ahb_hrdata[0]     func   clock to output max     518.5     515.3    +3.2     284.7     282.5    +2.2
ahb_hrdata[0]     func   clock to output min     446.7     446.3    +0.4     245.5     245.3    +0.2
ahb_hreadyout     func   clock to output max     487.1     484.2    +2.9     266.2     263.9    +2.3
ahb_hreadyout     func   clock to output min     407.3     406.8    +0.5     228.1     228.0    +0.1
scan_in[0]        shift  setup                  -158.4    -158.0    -0.5    -124.4    -124.0    -0.4
scan_in[0]        shift  hold                    287.4     284.1    +3.4     194.5     192.1    +2.3
scan_out[0]       shift  clock to output max     967.3     963.7    +3.6     510.0     507.5    +2.4
scan_out[0]       shift  clock to output min     820.3     820.1    +0.2     439.4     439.2    +0.2
================  =====  ===================  ========  ========  ======  ========  ========  ======

Setup and the shortest clock to output agree within 0.5 ps. The hold
requirement and the longest clock to output are 2.8 to 3.6 ps higher in
the model at SS and 2.1 to 2.4 ps at FF, at every port alike. Both rest on
the late clock arrival at the block's registers, which the model gives
that much later than the block's own timing, while the early arrival
agrees, so the model errs on the safe side. No cause beyond that was
isolated.

The models' delay arcs carry no derates. Read without the top level's
derates in a first read-back of func at SS, the model's longest clock to
output was 15 to 22 ps shorter than the block's and its shortest 17 to
24 ps longer, 5% of each. With the derates of the hand-off constraints
applied in the wrapper, as the top level applies its own to every cell,
they agree as the table shows. The setup and hold arcs already carry the
block's derates, and no derate of the top level reaches them. A top level
whose derates are not 5% moves the models' clock to output with them.

Not run
=======

The views were not read into a real top level, so no router has reached
the abstract's pins, which lie within the obstructions of their own
layers, as the abstract writer gives them. The GDS was not checked here.
It is the file that sign-off's drc and lvs checks read. The rules did not
run from a clean build after ``make final``, since the layout was copied in
and its files were marked up to date with ``make -o``.
