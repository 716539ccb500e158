.. ===========================================================================
.. views_readback.rst : hand-off views read back as the top reads them
.. ===========================================================================

==================================
Hand-off views and their read-back
==================================

The views that the chip's top level needs to place pfe were built with
``make views`` from the final layout of run r10, the layout of the whole
sign-off run, in its clean checkout (b8be44b, whose flow equals that of
f7a878e), and read back with ``make views-readback``, as the top level
reads them. The release run r11 built them again from its own layout, and
its read-back gave the same table line for line. The rules were first written and tried on the layout of r09
(ed9734f); what that first build found is kept in the section on the
constraints.

Views
=====

The following table gives the views in build/views. ``make views`` took
5.5 minutes on 8 threads. The router's sessions are those of the tools
document (pfe tools, section 2). Each constraint file comes from a session
of plain OpenSTA, and each model from a session of the router that reads
that file, both of one mode at one corner.

==========  ============================  ===================
View        Files                         Made by
==========  ============================  ===================
GDS         pfe.gds                       copy of 6_final.gds
Netlist     pfe.v                         copy of 6_final.v
Abstract    pfe.lef                       router
Parasitics  pfe_slow.spef, pfe_fast.spef  router
func, SS    pfe_func_slow.sdc and .lib    OpenSTA, router
func, FF    pfe_func_fast.sdc and .lib    OpenSTA, router
shift, SS   pfe_shift_slow.sdc and .lib   OpenSTA, router
shift, FF   pfe_shift_fast.sdc and .lib   OpenSTA, router
==========  ============================  ===================

On r09, of each mode and corner, the OpenSTA session took 90 to 116 s and
the model 10 to 15 s, and a second ``make views`` ran nothing in 14 s. The
two SPEF files are identical, since the platform has one set of extraction
rules. The SRAMs have typical Liberty views only, used at both corners, and
no layout: the GDS holds empty cells in their place, and every figure of
the models that rests on an SRAM is an estimate.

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
the read-back of r09 took 5.2 and 6.2 minutes and gave the same table; that
of r10 took 6 minutes.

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

===========  ==========  ================================================
Mode         Clock       Reference register, r10 (SS / FF)
===========  ==========  ================================================
func         core_clk    u_resync.entry_beat[62] / u_resync.delay_beat[111]
func         fab_clk     u_ahb.write_data_q[6] / u_ahb.write_q
func         mac_rx_clk  u_ingress_write.held_sideband[5] /
                         u_ingress_write.held_data[208]
shift        scan_clk    u_framer.u_aligner.stage1[289] /
                         u_resync.output_beat[142]
===========  ==========  ================================================

The first build, on r09, resolved the constraints in the router's timer. In shift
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
each interface on r10, in ps. Setup and hold are the requirements of an
input against its clock pin, and clock to output runs from the clock pin's
rising edge to the output, the longest and the shortest. Both sessions
time data and clock alike from the two ports, with the drivers and loads
of the hand-off constraints on them. Chains 0 and 5 of r10 end on flops
behind a clock gate, which plain OpenSTA leaves unclocked in shift, so
scan_out[0] and scan_out[5] have no timed path in the block's session, and
scan_out[1] stands for the scan outputs (on r09 the table gave
scan_out[0]).

================  =====  ===================  ========  ========  ======  ========  ========  ======
Port              Mode   Check                SS model  SS block    Diff  FF model  FF block    Diff
================  =====  ===================  ========  ========  ======  ========  ========  ======
mac_rx_tdata[0]   func   setup                    77.3      77.5    -0.2       5.1       5.1    -0.0
mac_rx_tdata[0]   func   hold                     33.1      29.7    +3.4      45.7      43.6    +2.1
mac_rx_tvalid     func   setup                   152.9     153.0    -0.1      49.2      49.2    +0.0
mac_rx_tvalid     func   hold                     55.6      52.1    +3.5      57.6      55.6    +2.0
mac_rx_tready     func   clock to output max     388.7     385.0    +3.7     211.6     209.4    +2.2
mac_rx_tready     func   clock to output min     318.6     318.2    +0.4     178.3     178.3    +0.0
dma_credit        func   setup                   -46.2     -45.9    -0.3     -56.5     -56.4    -0.1
dma_credit        func   hold                    138.6     135.8    +2.8     109.3     107.3    +2.0
dma_data[0]       func   clock to output max     465.9     462.9    +3.0     257.9     255.8    +2.1
dma_data[0]       func   clock to output min     389.7     389.4    +0.3     220.2     220.2    +0.0
dma_valid         func   clock to output max     506.2     502.9    +3.3     279.1     276.9    +2.3
dma_valid         func   clock to output min     416.1     416.0    +0.1     233.2     233.4    -0.2
ahb_haddr[0]      func   setup                   425.9     425.8    +0.1     166.6     166.7    -0.1
ahb_haddr[0]      func   hold                    118.0     115.3    +2.7      90.5      88.5    +2.0
ahb_hwdata[0]     func   setup                    14.6      14.9    -0.4     -26.5     -26.2    -0.3
ahb_hwdata[0]     func   hold                    103.5     100.7    +2.8      89.4      87.1    +2.3
ahb_hrdata[0]     func   clock to output max     501.6     498.6    +3.1     276.2     274.0    +2.2
ahb_hrdata[0]     func   clock to output min     428.9     428.5    +0.4     238.3     238.1    +0.2
ahb_hreadyout     func   clock to output max     487.5     484.7    +2.8     267.7     265.5    +2.3
ahb_hreadyout     func   clock to output min     407.5     407.1    +0.5     229.0     228.8    +0.1
scan_in[0]        shift  setup                  -120.6    -120.3    -0.3    -107.6    -107.3    -0.2
scan_in[0]        shift  hold                    250.2     246.7    +3.5     175.5     173.2    +2.3
scan_out[1]       shift  clock to output max     822.7     819.5    +3.2     440.1     437.5    +2.6
scan_out[1]       shift  clock to output min     699.0     699.0    +0.0     382.0     381.8    +0.2
================  =====  ===================  ========  ========  ======  ========  ========  ======

Setup and the shortest clock to output agree within 0.5 ps. The hold
requirement and the longest clock to output are 2.7 to 3.7 ps higher in
the model at SS and 2.0 to 2.6 ps at FF, at every port alike (on r09, 2.8
to 3.6 and 2.1 to 2.4 ps). Both rest on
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

Every scan port
===============

The read-back was run again on the views of the release run r11, with
the script that times every scan port in shift and reads the clock gates'
Liberty copy, in which no arc from CLK to GCLK carries a condition. The
block's sessions then clocked 14,464 of 14,464 registers in each mode and
corner, against 11,900 in shift with the kit's own Liberty, and chains 0
and 5 had timed paths to scan_out[0] and scan_out[5]. The func rows
came out as in the table above, line for line. The shift rows are the
following, in ps. The largest difference of the whole table was 3.7 ps,
and the run took 9 minutes on 4 threads.

================  =====  ===================  ========  ========  ======  ========  ========  ======
Port              Mode   Check                SS model  SS block    Diff  FF model  FF block    Diff
================  =====  ===================  ========  ========  ======  ========  ========  ======
scan_in[0]        shift  setup                  -120.6    -120.3    -0.3    -107.6    -107.3    -0.2
scan_in[0]        shift  hold                    250.2     246.7    +3.5     175.5     173.2    +2.3
scan_in[1]        shift  setup                  -166.1    -167.7    +1.7    -120.0    -121.4    +1.4
scan_in[1]        shift  hold                    284.7     282.8    +1.9     186.4     185.8    +0.6
scan_in[2]        shift  setup                  -182.1    -181.8    -0.3    -128.2    -127.8    -0.3
scan_in[2]        shift  hold                    291.9     289.0    +2.9     190.9     188.6    +2.3
scan_in[3]        shift  setup                  -171.2    -171.0    -0.2    -121.2    -121.0    -0.3
scan_in[3]        shift  hold                    281.7     278.8    +2.9     185.2     182.9    +2.2
scan_in[4]        shift  setup                  -141.4    -142.5    +1.0    -113.4    -114.2    +0.8
scan_in[4]        shift  hold                    260.5     258.6    +1.8     182.8     181.5    +1.3
scan_in[5]        shift  setup                  -143.5    -144.5    +1.0    -118.6    -119.4    +0.8
scan_in[5]        shift  hold                    264.9     263.0    +1.8     188.9     187.5    +1.4
scan_in[6]        shift  setup                  -116.4    -116.2    -0.2     -99.6     -99.3    -0.3
scan_in[6]        shift  hold                    251.6     248.8    +2.8     169.1     166.8    +2.3
scan_in[7]        shift  setup                  -122.7    -122.5    -0.2    -102.5    -102.2    -0.3
scan_in[7]        shift  hold                    252.4     249.5    +2.9     175.2     172.9    +2.3
scan_in[8]        shift  setup                   -88.8     -92.4    +3.6     -90.5     -93.5    +3.0
scan_in[8]        shift  hold                    221.4     221.7    -0.2     161.5     162.1    -0.6
scan_in[9]        shift  setup                    52.0      52.4    -0.4     -20.3     -19.9    -0.4
scan_in[9]        shift  hold                    102.0      98.9    +3.1     101.2      98.8    +2.3
scan_in[10]       shift  setup                   -51.9     -51.5    -0.3     -63.5     -63.2    -0.2
scan_in[10]       shift  hold                    192.8     189.8    +2.9     137.8     135.5    +2.2
scan_in[11]       shift  setup                     2.1       2.5    -0.4     -48.9     -48.6    -0.3
scan_in[11]       shift  hold                    159.3     156.3    +3.0     126.2     124.0    +2.2
scan_in[12]       shift  setup                   -81.7     -81.3    -0.4     -80.8     -80.5    -0.3
scan_in[12]       shift  hold                    214.4     211.4    +3.0     153.6     151.3    +2.3
scan_in[13]       shift  setup                  -166.6    -166.4    -0.2    -111.1    -110.8    -0.3
scan_in[13]       shift  hold                    299.7     296.7    +3.0     182.6     180.3    +2.3
scan_in[14]       shift  setup                  -151.7    -151.4    -0.3    -110.1    -109.8    -0.2
scan_in[14]       shift  hold                    275.3     272.3    +3.0     179.2     177.1    +2.2
scan_in[15]       shift  setup                  -164.8    -164.5    -0.2    -115.1    -114.9    -0.2
scan_in[15]       shift  hold                    287.8     284.8    +3.0     182.6     180.4    +2.2
scan_out[0]       shift  clock to output max     881.9     878.2    +3.6     467.6     464.9    +2.6
scan_out[0]       shift  clock to output min     759.9     760.3    -0.4     404.0     403.8    +0.2
scan_out[1]       shift  clock to output max     822.7     819.5    +3.2     440.1     437.5    +2.6
scan_out[1]       shift  clock to output min     699.0     699.0    +0.0     382.0     381.8    +0.2
scan_out[2]       shift  clock to output max     687.0     684.0    +3.0     377.8     375.2    +2.5
scan_out[2]       shift  clock to output min     581.0     580.9    +0.0     324.5     324.3    +0.2
scan_out[3]       shift  clock to output max     907.6     904.0    +3.6     480.0     477.5    +2.5
scan_out[3]       shift  clock to output min     767.7     767.6    +0.2     413.2     413.1    +0.1
scan_out[4]       shift  clock to output max     824.4     820.9    +3.4     444.1     441.5    +2.5
scan_out[4]       shift  clock to output min     710.0     710.1    -0.1     383.8     383.7    +0.1
scan_out[5]       shift  clock to output max     824.5     821.4    +3.0     437.1     434.4    +2.6
scan_out[5]       shift  clock to output min     688.7     688.7    +0.1     376.3     376.0    +0.2
scan_out[6]       shift  clock to output max     844.1     840.9    +3.1     472.4     469.6    +2.7
scan_out[6]       shift  clock to output min     712.5     712.4    +0.1     403.9     403.6    +0.3
scan_out[7]       shift  clock to output max     718.4     714.9    +3.4     407.4     404.6    +2.7
scan_out[7]       shift  clock to output min     612.7     612.5    +0.2     350.0     349.7    +0.3
scan_out[8]       shift  clock to output max     735.3     731.9    +3.4     409.0     406.2    +2.8
scan_out[8]       shift  clock to output min     629.0     628.9    +0.1     352.0     351.8    +0.2
scan_out[9]       shift  clock to output max     797.5     794.0    +3.5     428.2     425.6    +2.6
scan_out[9]       shift  clock to output min     688.1     687.9    +0.3     370.8     370.7    +0.2
scan_out[10]      shift  clock to output max     843.3     840.1    +3.2     448.8     446.4    +2.4
scan_out[10]      shift  clock to output min     707.8     707.6    +0.1     381.5     381.5    +0.1
scan_out[11]      shift  clock to output max     661.5     658.1    +3.4     375.5     372.9    +2.6
scan_out[11]      shift  clock to output min     563.1     562.9    +0.2     322.1     321.9    +0.2
scan_out[12]      shift  clock to output max     827.0     823.5    +3.6     441.4     438.7    +2.7
scan_out[12]      shift  clock to output min     715.5     715.3    +0.2     382.4     382.2    +0.2
scan_out[13]      shift  clock to output max     698.8     695.5    +3.3     383.8     381.3    +2.5
scan_out[13]      shift  clock to output min     589.2     589.0    +0.2     330.0     329.8    +0.2
scan_out[14]      shift  clock to output max     675.8     672.6    +3.1     374.7     372.2    +2.5
scan_out[14]      shift  clock to output min     571.6     571.4    +0.2     322.4     322.3    +0.1
scan_out[15]      shift  clock to output max     661.5     658.3    +3.2     368.2     365.8    +2.4
scan_out[15]      shift  clock to output min     560.4     560.3    +0.0     316.1     315.9    +0.1
================  =====  ===================  ========  ========  ======  ========  ========  ======

The read-back's bad input, a block session in shift at SS with every
gate's arc from CLK to GCLK cut, failed on its register count, with
11,900 of 14,464 registers clocked.

Release 1.1
===========

The release run r15 of release 1.1 (a clean checkout of a54a040) built
the views with ``make views`` in 10 minutes on 4 threads, beside its
sign-off run, and read them back with ``make views-readback`` in 8
minutes. The abstract and the constraints read as for release 1.0: the
same outline and 1,092 pins, each hand-off file read with no warning, and
14,464 of 14,464 registers clocked in each mode and corner. Every scan
port has a timed path, since every chain now begins and ends on an
ungated flop. The following table gives every port of the read-back, in
ps (model against block, as above). The largest difference was 5.0 ps,
the setup of scan_in[8], where the model asks more than the block. The
model's hold at nine scan inputs came out up to 2.3 ps below the block's
(scan_in[8] at FF), so a top level that reads the shift models should
keep that much hold margin at the scan inputs.

================  =====  ===================  ========  ========  ======  ========  ========  ======
Port              Mode   Check                SS model  SS block    Diff  FF model  FF block    Diff
================  =====  ===================  ========  ========  ======  ========  ========  ======
mac_rx_tdata[0]   func   setup                    87.4      87.6    -0.2       9.5       9.5    -0.0
mac_rx_tdata[0]   func   hold                     21.2      18.9    +2.4      41.6      39.7    +1.9
mac_rx_tvalid     func   setup                   185.7     186.0    -0.3      60.0      60.0    -0.1
mac_rx_tvalid     func   hold                     46.2      43.7    +2.5      54.0      52.0    +2.0
mac_rx_tready     func   clock to output max     379.1     376.4    +2.8     209.3     207.2    +2.1
mac_rx_tready     func   clock to output min     312.6     312.1    +0.4     176.8     176.7    +0.1
dma_credit        func   setup                   -20.1     -19.9    -0.2     -36.7     -36.6    -0.1
dma_credit        func   hold                    122.6     119.5    +3.1      98.7      96.6    +2.1
dma_data[0]       func   clock to output max     422.8     419.4    +3.4     237.8     235.4    +2.4
dma_data[0]       func   clock to output min     354.6     354.2    +0.3     200.7     200.8    -0.1
dma_valid         func   clock to output max     479.9     476.3    +3.6     269.5     267.1    +2.4
dma_valid         func   clock to output min     391.6     391.3    +0.3     221.5     221.5    +0.0
ahb_haddr[0]      func   setup                   454.1     454.5    -0.4     182.2     182.4    -0.2
ahb_haddr[0]      func   hold                    131.1     128.3    +2.8     100.3      98.3    +2.0
ahb_hwdata[0]     func   setup                   -42.2     -42.3    +0.0     -46.5     -46.4    -0.1
ahb_hwdata[0]     func   hold                    128.0     125.3    +2.6      95.8      93.9    +1.9
ahb_hrdata[0]     func   clock to output max     486.5     483.3    +3.2     268.1     265.7    +2.3
ahb_hrdata[0]     func   clock to output min     414.6     414.3    +0.3     230.9     230.8    +0.1
ahb_hreadyout     func   clock to output max     443.6     440.3    +3.2     248.4     246.1    +2.3
ahb_hreadyout     func   clock to output min     378.6     378.3    +0.3     213.5     213.3    +0.2
scan_in[0]        shift  setup                   -51.5     -51.1    -0.4     -69.7     -69.4    -0.3
scan_in[0]        shift  hold                    178.5     175.9    +2.6     133.2     131.0    +2.2
scan_in[1]        shift  setup                  -112.6    -115.7    +3.0     -91.2     -94.3    +3.0
scan_in[1]        shift  hold                    235.7     236.5    -0.8     153.2     154.1    -0.9
scan_in[2]        shift  setup                  -103.4    -103.0    -0.4     -88.3     -88.0    -0.3
scan_in[2]        shift  hold                    215.9     212.6    +3.3     150.5     148.2    +2.4
scan_in[3]        shift  setup                  -107.4    -107.1    -0.3     -88.0     -87.7    -0.2
scan_in[3]        shift  hold                    215.7     212.4    +3.2     149.6     147.3    +2.3
scan_in[4]        shift  setup                   -85.5     -85.0    -0.4     -83.1     -82.8    -0.3
scan_in[4]        shift  hold                    200.4     197.1    +3.3     147.2     144.9    +2.4
scan_in[5]        shift  setup                   -58.3     -60.4    +2.1     -67.6     -70.3    +2.7
scan_in[5]        shift  hold                    191.9     191.1    +0.8     132.2     132.5    -0.3
scan_in[6]        shift  setup                  -105.0    -104.8    -0.2     -87.2     -86.9    -0.3
scan_in[6]        shift  hold                    227.4     224.3    +3.1     152.6     150.3    +2.3
scan_in[7]        shift  setup                   -61.0     -61.1    +0.0     -73.1     -73.0    -0.2
scan_in[7]        shift  hold                    174.8     171.8    +3.1     136.4     134.2    +2.2
scan_in[8]        shift  setup                  -110.8    -115.8    +5.0     -83.5     -88.4    +4.9
scan_in[8]        shift  hold                    231.3     233.0    -1.8     146.0     148.3    -2.3
scan_in[9]        shift  setup                  -150.0    -152.1    +2.0     -88.5     -91.2    +2.8
scan_in[9]        shift  hold                    259.4     258.5    +0.9     152.0     152.3    -0.3
scan_in[10]       shift  setup                  -101.4    -103.7    +2.4     -79.5     -82.6    +3.1
scan_in[10]       shift  hold                    226.3     226.0    +0.3     143.7     144.4    -0.7
scan_in[11]       shift  setup                   -63.5     -67.2    +3.6     -54.4     -58.7    +4.3
scan_in[11]       shift  hold                    193.5     193.8    -0.3     119.0     120.7    -1.7
scan_in[12]       shift  setup                  -124.8    -128.7    +3.9     -88.6     -91.9    +3.2
scan_in[12]       shift  hold                    238.9     239.3    -0.4     150.0     150.8    -0.8
scan_in[13]       shift  setup                  -115.7    -119.1    +3.3     -82.7     -86.8    +4.2
scan_in[13]       shift  hold                    236.4     236.5    -0.1     142.3     143.8    -1.6
scan_in[14]       shift  setup                     6.6       3.7    +2.9     -36.1     -39.4    +3.3
scan_in[14]       shift  hold                    125.8     125.2    +0.6     103.8     104.7    -0.8
scan_in[15]       shift  setup                   -79.5     -79.8    +0.3     -75.4     -75.7    +0.2
scan_in[15]       shift  hold                    199.2     196.6    +2.6     139.7     137.8    +1.9
scan_out[0]       shift  clock to output max     757.8     754.4    +3.5     410.6     407.9    +2.6
scan_out[0]       shift  clock to output min     649.6     649.3    +0.4     354.2     354.3    -0.1
scan_out[1]       shift  clock to output max     767.4     763.4    +4.0     414.1     411.3    +2.8
scan_out[1]       shift  clock to output min     645.8     646.0    -0.2     354.9     355.0    -0.1
scan_out[2]       shift  clock to output max     588.9     585.4    +3.5     332.6     330.0    +2.7
scan_out[2]       shift  clock to output min     498.7     498.3    +0.4     283.7     283.5    +0.2
scan_out[3]       shift  clock to output max     724.6     720.8    +3.8     391.9     389.2    +2.7
scan_out[3]       shift  clock to output min     607.5     607.5    -0.1     332.1     332.2    -0.1
scan_out[4]       shift  clock to output max     850.3     846.3    +4.0     449.1     446.6    +2.5
scan_out[4]       shift  clock to output min     717.5     717.5    -0.0     384.8     384.9    -0.1
scan_out[5]       shift  clock to output max     877.9     874.4    +3.4     463.1     460.6    +2.5
scan_out[5]       shift  clock to output min     754.1     753.6    +0.4     398.5     398.5    +0.0
scan_out[6]       shift  clock to output max     887.9     883.9    +4.0     463.5     461.2    +2.4
scan_out[6]       shift  clock to output min     760.8     760.5    +0.2     399.5     399.7    -0.2
scan_out[7]       shift  clock to output max     827.0     823.1    +3.9     438.8     436.1    +2.7
scan_out[7]       shift  clock to output min     696.1     696.2    -0.1     374.4     374.4    -0.1
scan_out[8]       shift  clock to output max     603.4     600.0    +3.4     339.6     336.9    +2.7
scan_out[8]       shift  clock to output min     510.6     510.2    +0.4     288.9     288.7    +0.2
scan_out[9]       shift  clock to output max     674.1     670.1    +4.0     367.2     364.6    +2.6
scan_out[9]       shift  clock to output min     564.4     564.5    -0.1     312.5     312.6    -0.1
scan_out[10]      shift  clock to output max     636.2     632.5    +3.8     345.4     342.8    +2.6
scan_out[10]      shift  clock to output min     538.5     538.6    -0.0     295.2     295.3    -0.1
scan_out[11]      shift  clock to output max     564.7     561.3    +3.4     322.0     319.3    +2.7
scan_out[11]      shift  clock to output min     478.5     478.2    +0.3     274.4     274.2    +0.2
scan_out[12]      shift  clock to output max     615.0     611.6    +3.4     339.6     336.9    +2.7
scan_out[12]      shift  clock to output min     520.4     520.1    +0.3     290.1     290.2    -0.1
scan_out[13]      shift  clock to output max     620.4     616.6    +3.8     338.8     336.1    +2.7
scan_out[13]      shift  clock to output min     523.1     523.1    -0.0     289.2     289.0    +0.2
scan_out[14]      shift  clock to output max     570.6     566.6    +3.9     315.3     312.9    +2.4
scan_out[14]      shift  clock to output min     476.2     476.2    +0.0     267.6     267.4    +0.2
scan_out[15]      shift  clock to output max     736.5     732.5    +4.0     394.9     392.3    +2.6
scan_out[15]      shift  clock to output min     603.5     603.6    -0.0     331.5     331.6    -0.1
================  =====  ===================  ========  ========  ======  ========  ========  ======

The bad inputs failed as they must: the narrowed abstract on its size and
its east pins, and the block session with every gate's arc from CLK to
GCLK cut on its register count, 11,503 of 14,464 registers clocked.

Not run
=======

The views were not read into a real top level, so no router has reached
the abstract's pins, which lie within the obstructions of their own
layers, as the abstract writer gives them. The GDS was not checked here.
It is the file that sign-off's drc and lvs checks read, and the whole run
of r10 passed both on it.

Release 1.1, layout of r17
==========================

The release run r18 (a clean checkout of e3632f0, the commit of r17's
record) built the views of r17's layout with ``make views`` in 6 minutes
on 8 threads, beside its sign-off run, and read them back with ``make
views-readback`` in 6 minutes; both exited 0. The abstract step reported
an outline of 233.982 x 157.410 um with 1,094 pins (the 1,092 signal
pins and the two supply pins), each hand-off file
read with no warning, and 14,464 of 14,464 registers were clocked in each
mode and corner. The following table gives every port of the read-back,
in ps (model against block, as above), as the read-back printed it. The
largest difference was 4.9 ps, the clock to output of scan_out[1] at SS,
where the model is later than the block. The model's hold came out below
the block's at three scan inputs, by up to 1.1 ps (scan_in[10] at FF), so
a top level that reads the shift models should keep that much hold margin
at the scan inputs; the block's own hold at them is over 190 ps.

The release runs r19 and r20 (clean checkouts of e3632f0 on a new
machine, runs/r17_release) built and read back the same views again:
``make views`` took 4 and 5 minutes and ``make views-readback`` 4 and 5
minutes, all four exited 0, and each read-back printed the same passes
(1,092 signal pins and 2 supply pins, every hand-off file read with no
warning, 14,464 of 14,464 registers clocked in each mode and corner) and
the same largest difference of 4.9 ps.

================  =====  ===================  ========  ========  ======  ========  ========  ======
Port              Mode   Check                SS model  SS block    Diff  FF model  FF block    Diff
================  =====  ===================  ========  ========  ======  ========  ========  ======
mac_rx_tdata[0]   func   setup                   -10.7     -10.5    -0.1     -25.0     -25.0    +0.0
mac_rx_tdata[0]   func   hold                     90.9      87.7    +3.2      67.5      65.4    +2.1
mac_rx_tvalid     func   setup                    87.4      87.5    -0.1      22.1      22.0    +0.1
mac_rx_tvalid     func   hold                     86.6      83.4    +3.2      66.0      64.0    +2.0
mac_rx_tready     func   clock to output max     383.3     379.7    +3.6     202.9     200.7    +2.2
mac_rx_tready     func   clock to output min     316.1     315.9    +0.2     171.5     171.5    +0.1
dma_credit        func   setup                   -60.7     -60.5    -0.2     -61.3     -61.2    -0.1
dma_credit        func   hold                    152.8     149.9    +2.9     114.6     112.6    +2.1
dma_data[0]       func   clock to output max     430.8     427.6    +3.2     243.6     241.4    +2.2
dma_data[0]       func   clock to output min     358.8     358.5    +0.3     205.9     206.1    -0.1
dma_valid         func   clock to output max     495.3     491.8    +3.5     275.5     273.3    +2.2
dma_valid         func   clock to output min     404.8     404.6    +0.3     227.4     227.5    -0.2
ahb_haddr[0]      func   setup                   204.0     204.4    -0.3      62.0      62.3    -0.3
ahb_haddr[0]      func   hold                    184.9     182.1    +2.8     125.2     123.2    +2.0
ahb_hwdata[0]     func   setup                   -95.6     -95.3    -0.3     -78.3     -78.1    -0.2
ahb_hwdata[0]     func   hold                    189.6     186.9    +2.8     126.6     124.6    +2.0
ahb_hrdata[0]     func   clock to output max     484.7     481.7    +3.0     264.4     262.2    +2.1
ahb_hrdata[0]     func   clock to output min     408.1     407.8    +0.3     226.8     226.8    +0.0
ahb_hreadyout     func   clock to output max     480.7     477.7    +3.0     263.4     261.3    +2.1
ahb_hreadyout     func   clock to output min     406.1     405.7    +0.3     226.8     226.8    -0.0
scan_in[0]        shift  setup                  -196.2    -195.7    -0.5    -137.3    -136.9    -0.4
scan_in[0]        shift  hold                    319.6     315.9    +3.7     202.2     199.6    +2.6
scan_in[1]        shift  setup                  -177.8    -177.3    -0.5    -127.4    -126.9    -0.5
scan_in[1]        shift  hold                    300.1     296.4    +3.7     192.1     189.5    +2.6
scan_in[2]        shift  setup                  -213.2    -212.7    -0.6    -146.6    -146.1    -0.5
scan_in[2]        shift  hold                    327.8     324.3    +3.4     211.5     208.9    +2.6
scan_in[3]        shift  setup                  -207.5    -206.9    -0.5    -140.7    -140.3    -0.5
scan_in[3]        shift  hold                    319.3     315.8    +3.5     204.9     202.4    +2.5
scan_in[4]        shift  setup                  -223.2    -222.6    -0.6    -152.0    -151.5    -0.5
scan_in[4]        shift  hold                    352.5     349.1    +3.4     221.1     218.5    +2.6
scan_in[5]        shift  setup                  -206.2    -205.5    -0.7    -145.8    -145.4    -0.5
scan_in[5]        shift  hold                    336.4     332.9    +3.5     216.7     214.2    +2.5
scan_in[6]        shift  setup                  -202.7    -203.7    +1.0    -131.4    -132.7    +1.2
scan_in[6]        shift  hold                    323.7     321.6    +2.1     200.8     199.7    +1.1
scan_in[7]        shift  setup                  -242.4    -241.9    -0.5    -154.6    -154.2    -0.4
scan_in[7]        shift  hold                    353.9     350.5    +3.4     219.2     216.8    +2.4
scan_in[8]        shift  setup                  -223.4    -222.9    -0.5    -148.2    -147.7    -0.5
scan_in[8]        shift  hold                    335.6     332.2    +3.4     212.8     210.3    +2.5
scan_in[9]        shift  setup                  -225.1    -228.1    +3.0    -144.4    -147.7    +3.3
scan_in[9]        shift  hold                    346.6     346.6    -0.0     212.1     212.8    -0.8
scan_in[10]       shift  setup                  -187.8    -191.0    +3.2    -122.0    -125.6    +3.6
scan_in[10]       shift  hold                    311.9     312.2    -0.3     191.4     192.5    -1.1
scan_in[11]       shift  setup                  -232.5    -234.8    +2.3    -143.1    -146.1    +2.9
scan_in[11]       shift  hold                    353.8     353.0    +0.8     211.2     211.6    -0.4
scan_in[12]       shift  setup                  -150.4    -149.9    -0.6    -120.4    -120.0    -0.4
scan_in[12]       shift  hold                    303.5     300.1    +3.4     195.7     193.1    +2.5
scan_in[13]       shift  setup                  -186.9    -186.3    -0.5    -134.5    -134.0    -0.5
scan_in[13]       shift  hold                    326.2     322.6    +3.6     206.5     204.1    +2.4
scan_in[14]       shift  setup                  -213.9    -213.4    -0.5    -145.2    -144.7    -0.5
scan_in[14]       shift  hold                    348.1     344.6    +3.5     217.7     215.2    +2.5
scan_in[15]       shift  setup                  -203.7    -203.1    -0.7    -138.3    -137.9    -0.4
scan_in[15]       shift  hold                    330.0     326.4    +3.5     210.2     207.7    +2.5
scan_out[0]       shift  clock to output max     818.9     814.8    +4.1     447.5     444.2    +3.2
scan_out[0]       shift  clock to output min     702.9     702.3    +0.6     386.6     386.4    +0.3
scan_out[1]       shift  clock to output max     876.0     871.2    +4.9     463.2     460.0    +3.2
scan_out[1]       shift  clock to output min     749.7     749.5    +0.1     401.9     401.7    +0.2
scan_out[2]       shift  clock to output max     715.7     711.5    +4.2     390.5     387.6    +2.9
scan_out[2]       shift  clock to output min     614.5     614.2    +0.2     336.4     336.3    +0.1
scan_out[3]       shift  clock to output max     740.3     736.4    +3.9     402.3     399.1    +3.1
scan_out[3]       shift  clock to output min     624.4     624.1    +0.3     341.0     340.8    +0.2
scan_out[4]       shift  clock to output max     769.0     764.7    +4.3     422.0     418.8    +3.2
scan_out[4]       shift  clock to output min     655.8     655.6    +0.2     361.6     361.4    +0.2
scan_out[5]       shift  clock to output max     770.4     766.0    +4.4     413.0     409.8    +3.2
scan_out[5]       shift  clock to output min     654.4     654.2    +0.1     354.1     353.9    +0.1
scan_out[6]       shift  clock to output max     720.0     716.2    +3.8     398.0     395.1    +2.9
scan_out[6]       shift  clock to output min     612.5     612.0    +0.5     340.0     339.9    +0.1
scan_out[7]       shift  clock to output max     788.0     783.9    +4.1     431.7     428.5    +3.2
scan_out[7]       shift  clock to output min     670.3     670.2    +0.1     373.9     373.6    +0.3
scan_out[8]       shift  clock to output max     775.4     771.3    +4.1     422.9     419.7    +3.2
scan_out[8]       shift  clock to output min     661.3     661.1    +0.2     361.8     361.5    +0.3
scan_out[9]       shift  clock to output max     912.9     908.5    +4.4     486.8     483.6    +3.2
scan_out[9]       shift  clock to output min     777.0     776.4    +0.5     418.0     417.6    +0.4
scan_out[10]      shift  clock to output max     859.4     854.6    +4.8     463.6     460.6    +3.1
scan_out[10]      shift  clock to output min     731.4     731.2    +0.2     400.4     400.0    +0.4
scan_out[11]      shift  clock to output max     818.0     814.0    +4.1     437.5     434.5    +3.0
scan_out[11]      shift  clock to output min     693.8     693.3    +0.5     377.0     376.6    +0.3
scan_out[12]      shift  clock to output max     758.1     754.0    +4.1     419.4     416.1    +3.2
scan_out[12]      shift  clock to output min     650.3     650.1    +0.2     362.8     362.5    +0.3
scan_out[13]      shift  clock to output max     798.4     794.1    +4.3     435.4     432.2    +3.2
scan_out[13]      shift  clock to output min     670.6     670.5    +0.1     374.9     374.8    +0.1
scan_out[14]      shift  clock to output max     814.7     810.9    +3.8     451.9     448.8    +3.2
scan_out[14]      shift  clock to output min     701.4     701.0    +0.4     389.8     389.6    +0.2
scan_out[15]      shift  clock to output max     802.0     797.9    +4.1     437.5     434.3    +3.3
scan_out[15]      shift  clock to output min     688.2     687.6    +0.5     375.4     375.1    +0.3
================  =====  ===================  ========  ========  ======  ========  ========  ======

Release 1.2, layout of r22
==========================

The release run r23 (a clean checkout of 8c08683, the commit of r22's
record, runs/r22_release) built the views of r22's layout with ``make
views`` in 4 minutes on 8 threads, after its sign-off run, and read them
back with ``make views-readback`` in 3 minutes; both exited 0. The
abstract kept the outline of 233.982 x 157.410 um with 1,092 signal pins
and 2 supply pins, each hand-off file read with no warning, and 14,464 of
14,464 registers were clocked in each mode and corner through the 110
gates. The following table gives every port of the read-back, in ps
(model against block, as above), as the read-back printed it. The largest
difference was 5.6 ps, the setup of scan_in[13] at FF, where the model
asks more than the block. The model's hold came out below the block's at
five scan inputs (scan_in[10] to scan_in[14]), by up to 2.8 ps
(scan_in[13]), against 1.1 ps in release 1.1, so a top level that reads
the shift models should keep that much hold margin at the scan inputs;
the block's own hold at them is over 105 ps. The bad inputs failed as
they must: the narrowed abstract on its size and its east pins, the
sourced constraints on their source line, and the block session with
every gate's arc from CLK to GCLK cut on its register count, 3,933 of
14,464 registers clocked.

================  =====  ===================  ========  ========  ======  ========  ========  ======
Port              Mode   Check                SS model  SS block    Diff  FF model  FF block    Diff
================  =====  ===================  ========  ========  ======  ========  ========  ======
mac_rx_tdata[0]   func   setup                   -18.2     -17.9    -0.2     -35.1     -35.2    +0.0
mac_rx_tdata[0]   func   hold                    110.5     107.4    +3.1      81.1      79.0    +2.1
mac_rx_tvalid     func   setup                   433.3     433.3    -0.0     171.1     171.0    +0.1
mac_rx_tvalid     func   hold                     97.4      94.4    +2.9      78.4      76.4    +2.0
mac_rx_tready     func   clock to output max     379.0     375.6    +3.4     209.6     207.3    +2.3
mac_rx_tready     func   clock to output min     310.8     310.6    +0.2     175.7     175.8    -0.1
dma_credit        func   setup                   -47.0     -46.8    -0.2     -60.2     -60.2    -0.1
dma_credit        func   hold                    157.4     154.8    +2.6     116.1     114.2    +2.0
dma_data[0]       func   clock to output max     455.3     452.3    +3.0     259.1     257.0    +2.1
dma_data[0]       func   clock to output min     375.5     375.3    +0.2     215.9     216.0    -0.1
dma_valid         func   clock to output max     448.1     445.2    +2.9     250.6     248.4    +2.2
dma_valid         func   clock to output min     364.2     364.0    +0.2     209.8     209.9    -0.1
ahb_haddr[0]      func   setup                   380.0     379.9    +0.1     162.6     162.6    +0.0
ahb_haddr[0]      func   hold                    159.4     155.6    +3.7     117.7     115.5    +2.2
ahb_hwdata[0]     func   setup                   -52.6     -52.4    -0.1     -62.5     -62.4    -0.1
ahb_hwdata[0]     func   hold                    163.7     161.3    +2.4     115.1     113.1    +2.0
ahb_hrdata[0]     func   clock to output max     480.5     477.5    +3.0     267.9     265.7    +2.2
ahb_hrdata[0]     func   clock to output min     407.2     407.1    +0.1     230.9     230.8    +0.1
ahb_hreadyout     func   clock to output max     444.7     442.0    +2.7     249.6     247.5    +2.1
ahb_hreadyout     func   clock to output min     379.9     379.7    +0.2     215.0     214.9    +0.0
scan_in[0]        shift  setup                  -109.3    -108.6    -0.7     -92.6     -92.0    -0.6
scan_in[0]        shift  hold                    229.2     225.4    +3.7     155.1     152.3    +2.8
scan_in[1]        shift  setup                  -131.1    -130.4    -0.7    -100.9    -100.3    -0.6
scan_in[1]        shift  hold                    240.9     237.1    +3.8     161.4     158.6    +2.8
scan_in[2]        shift  setup                   -62.9     -62.1    -0.8     -70.5     -69.9    -0.7
scan_in[2]        shift  hold                    203.1     199.6    +3.4     142.2     139.4    +2.8
scan_in[3]        shift  setup                   -77.6     -76.8    -0.8     -75.9     -75.2    -0.7
scan_in[3]        shift  hold                    202.1     198.7    +3.4     141.7     138.8    +2.8
scan_in[4]        shift  setup                  -147.4    -146.8    -0.5    -109.5    -108.8    -0.7
scan_in[4]        shift  hold                    259.9     256.7    +3.2     172.1     169.3    +2.8
scan_in[5]        shift  setup                  -123.8    -123.0    -0.8     -96.7     -96.0    -0.7
scan_in[5]        shift  hold                    240.8     237.3    +3.5     160.8     157.9    +2.8
scan_in[6]        shift  setup                  -158.8    -159.7    +0.9    -107.6    -108.1    +0.5
scan_in[6]        shift  hold                    272.5     270.5    +2.0     169.9     168.4    +1.5
scan_in[7]        shift  setup                  -173.9    -173.2    -0.7    -112.6    -112.1    -0.6
scan_in[7]        shift  hold                    276.3     272.9    +3.4     173.1     170.4    +2.7
scan_in[8]        shift  setup                  -145.2    -146.5    +1.3     -99.2    -100.7    +1.5
scan_in[8]        shift  hold                    277.6     276.2    +1.4     162.5     161.6    +0.9
scan_in[9]        shift  setup                    59.2      59.4    -0.2      -4.4      -4.3    -0.1
scan_in[9]        shift  hold                     63.1      60.3    +2.9      73.1      70.8    +2.3
scan_in[10]       shift  setup                   -88.6     -92.8    +4.2     -71.3     -75.5    +4.2
scan_in[10]       shift  hold                    213.9     215.0    -1.1     137.7     139.2    -1.6
scan_in[11]       shift  setup                   -20.7     -24.9    +4.2     -44.6     -50.0    +5.4
scan_in[11]       shift  hold                    159.1     161.1    -2.0     109.0     111.8    -2.7
scan_in[12]       shift  setup                   -44.5     -48.1    +3.6     -42.5     -46.4    +3.8
scan_in[12]       shift  hold                    168.6     169.1    -0.4     105.7     106.9    -1.2
scan_in[13]       shift  setup                     1.8      -3.1    +4.9     -39.8     -45.3    +5.6
scan_in[13]       shift  hold                    147.4     150.2    -2.8     115.5     118.3    -2.8
scan_in[14]       shift  setup                  -154.3    -158.7    +4.4    -106.1    -110.3    +4.2
scan_in[14]       shift  hold                    283.1     284.3    -1.1     171.7     173.3    -1.6
scan_in[15]       shift  setup                   -85.4     -84.5    -0.9     -75.7     -75.1    -0.6
scan_in[15]       shift  hold                    207.6     204.1    +3.5     139.8     137.2    +2.6
scan_out[0]       shift  clock to output max     718.9     714.6    +4.3     386.6     383.3    +3.3
scan_out[0]       shift  clock to output min     605.9     605.7    +0.2     333.5     333.0    +0.6
scan_out[1]       shift  clock to output max     800.2     795.9    +4.3     428.7     425.2    +3.5
scan_out[1]       shift  clock to output min     668.7     668.1    +0.6     368.4     367.8    +0.6
scan_out[2]       shift  clock to output max     741.0     737.0    +4.0     399.7     396.3    +3.4
scan_out[2]       shift  clock to output min     634.2     633.3    +0.9     342.0     341.6    +0.4
scan_out[3]       shift  clock to output max     618.2     614.3    +3.9     336.9     333.7    +3.2
scan_out[3]       shift  clock to output min     518.5     517.7    +0.7     286.1     285.7    +0.4
scan_out[4]       shift  clock to output max     749.8     745.7    +4.1     398.8     395.4    +3.4
scan_out[4]       shift  clock to output min     635.6     634.9    +0.8     339.7     339.2    +0.4
scan_out[5]       shift  clock to output max     767.2     762.7    +4.5     417.4     414.2    +3.2
scan_out[5]       shift  clock to output min     648.9     648.6    +0.3     354.8     354.3    +0.5
scan_out[6]       shift  clock to output max     782.5     778.1    +4.4     445.8     442.4    +3.4
scan_out[6]       shift  clock to output min     661.3     661.0    +0.3     375.5     374.9    +0.6
scan_out[7]       shift  clock to output max     717.8     713.4    +4.3     410.7     407.4    +3.2
scan_out[7]       shift  clock to output min     610.0     609.3    +0.7     348.0     347.5    +0.5
scan_out[8]       shift  clock to output max     600.5     596.6    +3.9     340.3     337.4    +2.9
scan_out[8]       shift  clock to output min     508.7     508.3    +0.4     289.6     289.1    +0.5
scan_out[9]       shift  clock to output max     686.2     681.6    +4.6     369.4     366.1    +3.3
scan_out[9]       shift  clock to output min     581.7     581.1    +0.6     312.5     312.2    +0.3
scan_out[10]      shift  clock to output max     591.8     587.8    +4.0     328.5     325.4    +3.1
scan_out[10]      shift  clock to output min     494.5     493.7    +0.8     278.4     278.0    +0.3
scan_out[11]      shift  clock to output max     596.2     592.2    +4.0     333.3     330.4    +2.9
scan_out[11]      shift  clock to output min     503.3     502.5    +0.8     282.3     282.0    +0.3
scan_out[12]      shift  clock to output max     738.7     734.0    +4.8     390.9     387.6    +3.3
scan_out[12]      shift  clock to output min     624.6     623.9    +0.7     333.4     333.0    +0.4
scan_out[13]      shift  clock to output max     662.7     658.3    +4.4     365.0     361.6    +3.4
scan_out[13]      shift  clock to output min     550.4     549.8    +0.6     306.8     306.4    +0.4
scan_out[14]      shift  clock to output max     593.9     590.2    +3.7     326.9     323.9    +3.0
scan_out[14]      shift  clock to output min     501.3     500.5    +0.8     275.9     275.6    +0.3
scan_out[15]      shift  clock to output max     594.3     590.2    +4.1     329.6     326.6    +3.0
scan_out[15]      shift  clock to output min     492.2     491.5    +0.8     276.8     276.3    +0.4
================  =====  ===================  ========  ========  ======  ========  ========  ======
