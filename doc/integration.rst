.. ===========================================================================
.. integration.rst : integration notes of pfe for the chip
.. ===========================================================================

.. |run| replace:: r11
.. |commit| replace:: 54f9295
.. |run11| replace:: r17
.. |run12| replace:: r22
.. |run13| replace:: r25
.. |run14| replace:: r26
.. |run15| replace:: r29

==================================
putrajaya-pfe integration notes
==================================

``pfe`` is a hard block of the NIC's chip, which carries two instances of
it, one for each 200GbE port. Each instance takes its port's MAC receive
stream at its west edge, sends placement beats to the DMA engine at its east
edge and is set up over AHB-Lite at its south edge. It is laid out flat in
ASAP7 with 14 SRAM macros, and its signal wires lie on M1 to M7. Its
function, ports and registers are given in the specification and the
interface document.

The figures of this document come from the layout of run |run|, the
release run of version 1.0 from a clean checkout of commit |commit|, and
from the views that ``make views`` built from it. They equal those of
r10, the run that wrote the record. Release 1.1 adds clock gates and keeps
the outline, the pins, the modes and the port budgets; its figures that
differ (insertion delay and power) come from run |run11|, its whole run
from a clean checkout of 85407a6, and the views' read-back from the views
of the same layout that the release runs r18 to r20 built, which gave
the same tables; their tables name
those runs. Release 1.2 gates most register banks and keeps the outline,
pins, modes and port budgets again; its figures that differ (insertion
delay and skew, margins and power) come from run |run12|, its whole run
from a clean checkout of 167f1d3, and the views' read-back from the
release run r23 of the same layout. Releases 1.3 to 1.5 keep the
outline, pins, modes and port budgets. The clock figures come from run
|run15|, the whole run of release 1.5 from a clean checkout of b9516ef,
and its views' read-back from the views of the same layout; release 1.4's
came from |run14|, from 5efd990, and release 1.3's from |run13|, from
84cb92f. Each figure of a run stands once, and
its table or sentence names the run. The SRAMs have
timing and power models at the typical corner only, and the figures that
rest on them are marked as estimates.

1 Views
=======

1.1 Files
---------

``make views`` writes the views into build/views/ from the final layout of
one run. All views of a delivery come from the same run. The following
table lists them.

=====================  ======================  ============================================
View                   Files                   Content
=====================  ======================  ============================================
Layout                 pfe.gds                 merged layout of the final DEF, as the
                                               sign-off DRC and LVS read it, with the
                                               standard cells as instances of the kit's
                                               cell layouts and the SRAM cells empty,
                                               since the SRAMs have no layout of their own
Abstract               pfe.lef                 outline, pins with their edges and layers,
                                               the keep-out obstructed on every layer and
                                               the rest of the block on M1 to M7
Timing, func           pfe_func_slow.lib,      arcs of all ports in mode func
                       pfe_func_fast.lib
Timing, shift          pfe_shift_slow.lib,     arcs of every port against scan_clk in
                       pfe_shift_fast.lib      mode shift, the scan ports' among them
Netlist                pfe.v                   final netlist, flat, with the SRAM instances
                                               and the stitched scan chains
Parasitics             pfe_slow.spef,          extracted from the final layout
                       pfe_fast.spef
Constraints            pfe_func_slow.sdc,      constraints of each mode and corner as
                       pfe_func_fast.sdc,      signed off, written by the timing tool from
                       pfe_shift_slow.sdc,     the final layout with every port budget's
                       pfe_shift_fast.sdc      reference register resolved, so that they
                                               read no other file
=====================  ======================  ============================================

1.2 Corners
-----------

The following table gives the corners of the timing views and parasitics.

=======  ===================  ===================================================
Corner   Standard cells       SRAMs
=======  ===================  ===================================================
slow     SS, 0.63 V, 100 C    typical model (0.7 V, 25 C) with 10% derates
fast     FF, 0.77 V, 0 C      typical model (0.7 V, 25 C) with 10% derates
=======  ===================  ===================================================

Cell and net delays carry derates of 5%, early and late. An arc whose path
passes through an SRAM rests on its typical model and is an estimate.

1.3 Using the views
-------------------

Each corner's view is read in a timing session of its own. With both
corners loaded, a fast view takes slow latencies, which hides hold misses
at the chip. The models' setup and hold arcs carry the block's derates,
but their delay arcs do not: the chip applies its own 5% derates to the
model as to any cell. Without them the clock-to-output of the read-back
came out 15 to 24 ps short.

The func models keep arcs to scan_out, since the model writer leaves out
exceptions given with ``-to``. scan_out carries data in shift mode alone,
and the chip's func constraints cut it as the block's do.

In shift mode the block's clock gates have their test enable held at 1.
The ICG cells' Liberty gives CLK to GCLK one arc with both edges and two
falling arcs under ``when`` conditions. With the test enable held, one of
the conditions is true, and OpenSTA then turns off the unconditional arc as
its default, so no rising edge passes the gate and the registers behind it
are unclocked. The sign-off command and the place-and-route timer keep the
arc. A chip that times the block's netlist in OpenSTA should read the kit's
SEQ Liberty with the ``when`` and ``sdf_cond`` lines of the GCLK timing
groups removed, as the block's own sessions do (flow/pfe_gate_liberty.tcl).
The timing models are not affected. Every chain begins and ends on a
register behind no gate, so every scan port has a timed path in shift in
either case, and the block's read-back times all 32 of them
(runs/views_readback.rst). In the read-back of release 1.1's views of
|run11|'s layout (built in the release runs r18 to r20) the models came within
4.9 ps of the block. In the read-back of release 1.2's views of
|run12|'s layout (built in the release run r23) the models came within 5.6
ps of the block, and at five scan inputs the shift models' hold came out
up to 2.8 ps below the block's (1.1 ps in release 1.1). In the read-back
of release 1.3's views of |run13|'s layout the models came within 5.2 ps
of the block, and at seven scan inputs the shift models' hold at FF came
out up to 2.4 ps below the block's. In the read-back of release 1.4's views of
|run14|'s layout the models came within 5.3 ps of the block, and at two
scan inputs the shift models' hold at FF came out up to 0.8 ps below the
block's. In the read-back of release 1.5's views of |run15|'s layout the
models came within 5.0 ps of the block, and at two scan inputs the shift
models' hold at FF came out up to 0.5 ps below the block's. The chip keeps
2.8 ps of hold margin at scan_in in shift.

2 Outline and pins
==================

2.1 Outline
-----------

Coordinates in this document are in um, with the origin at the die's
lower-left corner in orientation R0. The following table gives the outline.

================================  ===============================================  =======
Figure                            Value                                            Run
================================  ===============================================  =======
Die                               233.982 by 157.410                               |run|
Core                              229.662 by 153.090, 2.160 inside each edge       |run|
Keep-out, core side               square of 30.51 at the north-east corner         |run|
Keep-out, obstructed region       x 201.312 to 233.982, y 124.740 to 157.410       |run|
Signal pins                       1,092, of which 589 west, 373 east, 130 south    |run|
================================  ===============================================  =======

The keep-out is obstructed on all routing and cut layers, M8, M9 and the
Pad layer included, from its corner to the die's north and east edges.

2.2 Pin map
-----------

The pins lie on the die's edge. West and
east pins are on the horizontal layers M4 and M6, south pins on the
vertical layers M5 and M7, and the north edge has none. No east pin lies
beside the keep-out. The pin placer sets the order of the bits within a
group. The following table gives the range of pin centres of each group
along its edge, from south to north on the west and east edges and from
west to east on the south edge.

=====  =====================================  ======  =====  ================  ========  ========  =======
Edge   Ports                                  Dir     Pins   Layers            From      To        Run
=====  =====================================  ======  =====  ================  ========  ========  =======
West   mac_rx_tdata[511:0]                    in      512    M4 305, M6 207    23.052    124.908   |run|
West   mac_rx_clk                             in      1      M6                78.736              |run|
West   mac_rx_tvalid, mac_rx_tlast,           in,     12     M4 9, M6 3        131.244   137.616   |run|
       mac_rx_tuser, mac_rx_tid[7:0],         out
       mac_rx_tready
West   mac_rx_tkeep[63:0]                     in      64     M4 37, M6 27      137.104   143.820   |run|
East   dma_link_up, dma_credit                out,    2      M6 2              47.376    48.656    |run|
                                              in
East   dma_ring                               out     1      M4                58.764              |run|
East   dma_valid, dma_end_valid[1:0]          out     3      M4 2, M6 1        77.328    78.828    |run|
East   dma_data[255:0]                        out     256    M4 150, M6 106    78.540    122.700   |run|
East   dma_strb[31:0]                         out     32     M4 20, M6 12      104.460   122.512   |run|
East   dma_end_lane0[4:0],                    out     26     M4 16, M6 10      107.340   122.220   |run|
       dma_end_lane1[4:0],
       dma_end_status0[7:0],
       dma_end_status1[7:0]
East   dma_tag[9:0]                           out     10     M4 5, M6 5        113.292   122.384   |run|
East   dma_addr[34:0]                         out     35     M4 21, M6 14      115.308   121.740   |run|
East   dma_conn[7:0]                          out     8      M4 5, M6 3        115.980   119.916   |run|
South  ahb_htrans[0]                          in      1      M5                2.028               |run|
South  scan_in[15:0]                          in      16     M5 9, M7 7        2.064     2.892     |run|
South  mac_rx_rst_n                           in      1      M5                42.636              |run|
South  scan_en                                in      1      M5                80.652              |run|
South  core_rst_n                             in      1      M5                112.044             |run|
South  scan_clk, scan_mode                    in      2      M7 2              112.656   112.784   |run|
South  core_clk                               in      1      M5                116.508             |run|
South  fab_rst_n                              in      1      M5                117.324             |run|
South  fab_clk                                in      1      M5                117.468             |run|
South  ahb_haddr[15:0]                        in      16     M5 9, M7 7        117.648   119.436   |run|
South  ahb_hsel, ahb_htrans[1],               in,     9      M5 6, M7 3        118.284   119.184   |run|
       ahb_hsize[2:0], ahb_hwrite,            out
       ahb_hready, ahb_hresp,
       ahb_hreadyout
South  ahb_hrdata[31:0]                       out     32     M5 19, M7 13      119.440   121.932   |run|
South  ahb_hwdata[31:0]                       in      32     M5 22, M7 10      121.488   144.012   |run|
South  scan_out[15:0]                         out     16     M5 12, M7 4       157.836   160.236   |run|
=====  =====================================  ======  =====  ================  ========  ========  =======

ahb_htrans[0] is not read by the block, which takes each transfer as a
single one on ahb_htrans[1]. The pins of run |run| are 0.024 by 0.084 on M4
and M5 and 0.032 by 0.069 on M6 and M7, and each pin centre lies on its
layer's routing track (M4 and M5 at a pitch of 0.048 from 0.012, M6 and M7
at 0.064 from 0.016).

2.3 Clock pins
--------------

The floorplan fixes core_clk and fab_clk side by side at the centre of the
south edge and mac_rx_clk at the centre of the west edge. Their positions
follow from the die's size. The following table gives the pin rectangles of
the clock inputs.

==========  =====  =====================  =====================  =======
Pin         Layer  x                      y                      Run
==========  =====  =====================  =====================  =======
core_clk    M5     116.496 to 116.520     0.000 to 0.084         |run|
fab_clk     M5     117.456 to 117.480     0.000 to 0.084         |run|
mac_rx_clk  M6     0.000 to 0.070         78.720 to 78.752       |run|
scan_clk    M7     112.640 to 112.672     0.000 to 0.069         |run|
==========  =====  =====================  =====================  =======

Each clock input drives a buffer at its pin and then the clock muxes, from
which the block's trees start. Each mux selects scan_clk in shift mode.

3 Clocks
========

3.1 Clocks and relations
------------------------

The following table gives the clocks as the specification sets them.

===========  =========  ========  ==================================  ========  ========
Clock        Period     Source    Relation                            Setup     Hold
                                                                      uncert.   uncert.
===========  =========  ========  ==================================  ========  ========
core_clk     1.000 ns   chip      main clock                          30 ps     8 ps
fab_clk      2.000 ns   chip      from core_clk's generator, 2:1,     60 ps     8 ps
                                  rising edges aligned, timed both
                                  ways
mac_rx_clk   2.560 ns   MAC       asynchronous to the others          76.8 ps   8 ps
scan_clk     10.000 ns  tester    shift mode only                     300 ps    8 ps
===========  =========  ========  ==================================  ========  ========

The only asynchronous crossings lie between mac_rx_clk and core_clk inside
the block, and each is bounded to one core period. In mode func scan_clk is
held low, and in mode shift the three functional clocks are held low.

3.2 Insertion delay
-------------------

The following table gives the clock's early and late arrivals at the
block's flops after its pin, at the slow and the fast corner, with extracted
parasitics and the constraints' 5% early and late derates. Insertion delay
(the latest late arrival) and skew (over every pair of flops of a domain,
with the common path credited) are measured as the specification's section
7.2 defines them, and its limits bind at the slow corner. The mean arrival,
midway between early and late at each flop, is the reference of the port
budgets (section 4). The scan_clk rows come from the flow's own report of
run r14 and are not measured this way.

===========  ======  ======  ========  ========  ========  ========  =======  ==========================
Clock        Corner  Flops   Earliest  Mean      Latest    Skew      Run      Source
                             (ps)      (ps)      (ps)      (ps)
===========  ======  ======  ========  ========  ========  ========  =======  ==========================
core_clk     slow    12,764  250.3     288.0     332.9     58.4      |run15|  the project's clock check
core_clk     fast    12,764  154.3     179.1     210.0     41.3      |run15|  the project's clock check
fab_clk      slow    88      270.1     297.3     322.4     19.0      |run15|  the project's clock check
fab_clk      fast    88      162.5     179.1     194.1     11.7      |run15|  the project's clock check
mac_rx_clk   slow    1,659   186.9     212.2     235.4     26.0      |run15|  the project's clock check
mac_rx_clk   fast    1,659   112.9     129.4     144.6     18.7      |run15|  the project's clock check
scan_clk     slow    14,447  339.2     365.5     385.3     46.1      r14      the flow's final report
scan_clk     fast    14,447  203.0     220.4     234.4     31.4      r14      the flow's final report
===========  ======  ======  ========  ========  ========  ========  =======  ==========================

3.3 Clock tree of the chip
--------------------------

The block builds core_clk and fab_clk to one insertion target and times
the paths between the two domains with their rising edges aligned at its
pins. The chip's tree must therefore deliver core_clk and fab_clk to the
two pins with aligned rising edges. An offset between the pins adds to the
uncertainty of each path between the domains, and the block's margins do
not allow for it.

The timing views are written with propagated clocks from the final layout,
so each arc counts from the clock pin and includes the insertion delay
inside the block. The chip's tree treats each clock pin of the block as a
sink whose insertion is already in the model, and reaches it earlier than
the chip registers on the same interface by the block's mean arrival. The
chip's timer then takes the insertion from the arcs and adds no further
latency at these pins. The slow and fast views hold the insertion of their
corner. The chip's tree follows the block's spread between corners only
roughly, and its flat timing shows by how much.

4 Port budgets
==============

4.1 Functional mode
-------------------

The budgets count from the mean arrival of their clock at the block's
registers (section 3.2), not from the clock pin. An input delay is the time
that the chip takes from that arrival to the data's arrival at the pin,
with its launching register's clock-to-output. An output delay is the time
that the chip takes from the pin to its capturing register, setup included,
so the block drives the pin by the period less that delay. The minimums are
0, so a new value may reach an input no earlier than the mean arrival of
the edge that launched it, and an output may change from the mean arrival
on. The following table gives the budgets of mode func, in ps.

=====================  ============================  ==========  ==========  ==========  ==========  ==========
Interface              Ports                         Clock       Input max   Input min   Output max  Output min
=====================  ============================  ==========  ==========  ==========  ==========  ==========
MAC stream, west       mac_rx_t* in,                 mac_rx_clk  1,150       0           1,150       0
                       mac_rx_tready out
Placement link, east   dma_credit in, dma_* out      core_clk    500         0           550         0
AHB-Lite, south        ahb_* in and out              fab_clk     800         0           800         0
=====================  ============================  ==========  ==========  ==========  ==========  ==========

At each interface the chip's side takes the budget of the table, and the
block the rest of the period. The two budgets of the placement link are the
cycle of wire in each direction that the credit loop of the specification
(section 6.3) counts.

The reset inputs are asynchronous. The path from each reset pin to its
synchronizer is bounded to 1,000 ps inside the block and has no hold check,
so the chip meets only the pulse rules of section 5. In mode func scan_mode
and scan_en are held at 0, and scan_in and scan_out are false paths.

The inputs are timed with a BUFx4_ASAP7_75t_R driving each, and the outputs
with a load of 5 fF. The timing views leave the driver out for the chip's
timer to supply.

4.2 Shift mode
--------------

The following table gives the budgets of mode shift, in ps, against the
mean arrival of scan_clk.

====================================  ==========  ==========  ==========  ==========
Ports                                 Input max   Input min   Output max  Output min
====================================  ==========  ==========  ==========  ==========
scan_in and the other data inputs     4,000       0
scan_out and the other outputs                                4,000       0
scan_mode, scan_en                    held at 1
core_clk, fab_clk, mac_rx_clk         held at 0
====================================  ==========  ==========  ==========  ==========

In shift mode all registers of the block shift, and the outputs follow the
chains. dma_valid, ahb_hreadyout and mac_rx_tready therefore toggle,
and the chip keeps the DMA engine, the AHB fabric and the MAC from acting
on them while scan_mode is 1.

4.3 Margins
-----------

The following table gives the block's worst slacks from the sign-off
command's timing, over both modes and all corners.

=============  ========  =====  ======  ===========================================  =======
Check          Slack     Mode   Corner  Worst path                                   Run
=============  ========  =====  ======  ===========================================  =======
Setup          +29.2 ps  func   SS      core_clk to core_clk, inside the aligner     |run|
Hold           +9.8 ps   shift  FF      mac_rx_tdata[280] to its register            |run|
Output hold    +48.5 ps  func   FF      dma_data[244] from its register              |run|
Setup          +36.8 ps  func   SS      core_clk to core_clk, aligner to header      |run11|
Hold           +3.6 ps   both   FF      ingress read register to the resync entry    |run11|
Output hold    +46.0 ps  func   FF      dma_data[161] from its register              |run11|
Setup          +37.9 ps  func   SS      core_clk to core_clk, inside the aligner     |run12|
Hold           +4.2 ps   both   FF      aligner stage 2 to stage 3                   |run12|
Output hold    +36.6 ps  func   FF      dma_end_lane0[4] from its register           |run12|
=============  ========  =====  ======  ===========================================  =======

The rows of |run|, release 1.0, |run11|, release 1.1, and |run12|, release
1.2, stand side by side. Releases 1.1 and 1.2 repair hold to a margin of 3
ps above the constraints' 8 ps hold uncertainty, so their least hold slack
inside the block, +3.6 and +4.2 ps, is narrower than release 1.0's. A chip whose flat timing is more
pessimistic at these ends than the block's own must repair them itself.

The least hold margin in shift mode of release 1.0 lies on paths from the MAC and AHB
inputs to their registers, against the input minimum of 0. With scan_en at 1 these
inputs reach only data pins that the scan flops do not select. The chip
holds them still while it shifts, as the project's scan check does.

5 Resets
========

5.1 Pulse and order
-------------------

Each domain has its own active-low reset input, synchronized inside the
block by two plain flops without an asynchronous clear
(rtl/pfe_reset_sync.sv). Both the assertion and the release therefore take
effect two or three cycles of the domain's clock after the pin changes, and
the clocks must run during a reset. The following table gives the minimum
low time of each input, which is four cycles of the slowest clock of its
domain pair.

=============  ==========  ==========================  ==========
Reset          Domain      Minimum low time            Time
=============  ==========  ==========================  ==========
core_rst_n     core_clk    4 cycles of mac_rx_clk      10.24 ns
fab_rst_n      fab_clk     4 cycles of fab_clk         8.00 ns
mac_rx_rst_n   mac_rx_clk  4 cycles of mac_rx_clk      10.24 ns
=============  ==========  ==========================  ==========

The specification sets no order between the three resets. Each may be
asserted and released alone, and at power-up the chip holds all three low
while its clocks start and releases them once all clocks run. In shift
mode the synchronized resets are forced inactive.

5.2 One domain alone
--------------------

The following table gives what a reset of one domain alone does at the
ports.

=============  ==============================================================
Reset          Effect at the ports
=============  ==============================================================
mac_rx_rst_n   mac_rx_tready is low from the reset until both sides of the
               ingress FIFO have ended their handshake. The FIFO is emptied,
               and each connection treats its next segment as one after a
               loss, and a PDU in progress ends on the link with truncated set.
               The link and the AHB port go on working.
core_rst_n     dma_valid is low, and dma_link_up is low during the reset and
               for 32 core cycles after it. AHB accesses to any register but
               VERSION end with ERROR. mac_rx_tready is low until the FIFO's
               handshake has ended. The context and tag SRAMs keep their
               contents.
fab_rst_n      The AHB slave returns to idle with ahb_hreadyout at 1 and
               ahb_hresp OKAY (rtl/pfe_ahb.sv). An access in progress is
               abandoned, and a request that the core has taken completes
               there with its reply discarded. The link and the MAC stream go
               on working.
=============  ==============================================================

5.3 Link start and credits
--------------------------

The block counts credits from zero after a core reset. Credits that arrive
while dma_link_up is low are not counted. When dma_link_up rises, the DMA
engine grants all free places of its buffer afresh, and after that one
credit for each beat that it removes. The buffer holds 16 to 63 beats,
since the block's count reaches 63. A reset of the DMA engine comes with
core_rst_n, because the link restarts only through a core reset of the
block.

6 Scan
======

6.1 Chains
----------

scan_in[k] and scan_out[k] carry chain k. The scan flops (SDFH cells) have
only an inverted output, so a chain inverts its pattern once for each of
its flops. Where a chain passes from one clock tree to another it has a
lock-up latch (DLLx1_ASAP7_75t_R, open while the clock is low). The
following table gives the chains.

==========  ===============  ==============  ================================  =======
Chain       Flops            Lock-up         Domains                           Run
                             latches
==========  ===============  ==============  ================================  =======
0           903              1               mac_rx_clk, core_clk              |run|
1           903              2               mac_rx_clk, fab_clk, core_clk     |run|
2 to 14     903 each         0               core_clk                          |run|
15          902              0               core_clk                          |run|
==========  ===============  ==============  ================================  =======

Every chain ends on a core_clk flop that is no synchronizer stage and
launches no crossing (the specification, section 7.2), so scan_out is a
core_clk output like the others. Chain 0, of mac_rx_clk flops, ends on a
core_clk flop behind its lock-up latch. The lengths, domains and ends of a
delivery are those of its final layout's scan report.

6.2 Entering and leaving shift
------------------------------

scan_mode and scan_en are constants in the constraints of both modes, so
neither is timed as a signal. Each changes only while scan_clk and the
functional clocks are held low. The chip enters shift mode in the following
order.

1. Hold core_clk, fab_clk, mac_rx_clk and scan_clk low.
2. Raise scan_mode. The clock muxes select scan_clk, and the three
   synchronized resets are released.
3. Raise scan_en. The scan flops take their scan inputs, and the clock
   gates open.
4. Run scan_clk.

It leaves shift mode in the reverse order. scan_clk stops low, scan_en
falls, and scan_mode falls with the three reset inputs held low. The
functional clocks then start, and the resets are released as in section 5.
The project's scan check holds scan_mode and scan_en at 1, the functional
clocks at 0 and the resets inactive from its start, and applies scan_in and
samples scan_out 1 ns after each falling edge of scan_clk.

After shift the registers hold shifted data, and each domain is reset
before use. The SRAMs are clocked from scan_clk in shift mode and no write
to them is blocked there (rtl/pfe_sram_2clk_64x64.sv, rtl/pfe_sram_256x64.sv
and rtl/pfe_sram_256x128.sv take no scan input), so software writes the
setup of each connection and each tag again afterwards.

6.3 Tester clock
----------------

The tester drives scan_clk at 100 MHz at most, and the budgets of section
4.2 hold at that rate. The chip's test clock path brings it to the scan_clk
pin, and its insertion inside the block is given in section 3.2.

7 Power
=======

7.1 Supply pins
---------------

The block has one supply, VDD and VSS at 0.7 V nominal. Its grid has M1 and
M2 rails and straps on M5, M6 and M7, and the M7 straps are the supply
pins. The following table gives them.

=====  =====  ======  =======  ================================  ===================  =======
Net    Layer  Straps  Width    Centres in x, pitch 10.8          Extent in y          Run
=====  =====  ======  =======  ================================  ===================  =======
VDD    M7     19      0.544    5.248 to 199.648                  2.151 to 155.259     |run|
VDD    M7     2       0.544    210.448 to 221.248                2.151 to 124.668     |run|
VSS    M7     19      0.544    4.160 to 198.560                  2.151 to 155.259     |run|
VSS    M7     3       0.544    209.360 to 230.960                2.151 to 124.668     |run|
=====  =====  ======  =======  ================================  ===================  =======

The shorter straps run under the keep-out and end below it. The chip's grid
meets the straps from M8, crossing all of them.

7.2 Static drop
---------------

The block's share of the static drop is the specification's 3% of the
supply on each rail. The sign-off analysis held the M7 supply pins at
the ideal supply along their whole length and drew the workload's power. The
following table gives the result.

=====  =============  ==========  ===========  ===========
Net    Worst drop     Share       Run          Status
=====  =============  ==========  ===========  ===========
VDD    2.01%          3%          |run|        estimate
VSS    1.61%          3%          |run|        estimate
=====  =============  ==========  ===========  ===========

The drops of the chip and the block add on each rail. If the chip's budget
from its bumps to the block's cells is B per rail, the chip's grid keeps
the drop anywhere on the block's M7 supply pins within B less 3% (2%
for a budget of 5%, for example). The chip budgets with the 3% share and
not with the measured figure, which moves with every layout.

7.3 Workload power
------------------

The following table gives the power of the workload run (the
specification, section 6.1) on the final netlist at the typical corner
and 1 GHz.

================================  ==========  ===========  ===========
Figure                            Value       Run          Status
================================  ==========  ===========  ===========
Total                             129.97 mW   |run12|      estimate
SRAMs                             108.0 mW    |run12|      estimate
Registers                         9.05 mW     |run12|
Clock tree and gates              5.60 mW     |run12|
Other logic                       7.34 mW     |run12|
================================  ==========  ===========  ===========

Both figures rest on the SRAMs' typical models. The SRAMs' share is
48.0 mW from their Liberty models and the 60 mW of the specification's
draw, with which the IR analysis charges each SRAM: 3 mW for each of
the eight 64x64 two-clock SRAMs, 5 mW for each of the four 256x64 SRAMs and
8 mW for each of the two 256x128 SRAMs, 60 mW in all.

8 Placement on the chip
=======================

8.1 Orientations
----------------

The MAC stream must face the MAC on the west and the link the DMA engine on
the east. Only the orientations that keep the west edge on the west may be
used. The following table gives the four.

===========  ==========  ==========  =================  ==================  =======
Orientation  West edge   East edge   South-edge pins    Keep-out corner     Use
===========  ==========  ==========  =================  ==================  =======
R0           MAC         link        south              north-east          yes
MX           MAC         link        north              south-east          yes
MY           link        MAC         south              north-west          no
R180         link        MAC         north              south-west          no
===========  ==========  ==========  =================  ==================  =======

MX mirrors the block about its horizontal axis. The AHB port, the clocks,
the resets and the scan ports then lie on the north edge, the bits of each
west and east bus run in the reverse order, and the keep-out with its
shortened straps lies at the south-east corner, where the chip places the
monitor of that instance.

With the platform's tracks and the die of section 2.1, an R0 instance
whose origin is a multiple of 0.192 in x and y puts all pins on tracks. A
mirrored instance puts its M4 pins on the tracks with its origin 0.006
above a multiple of 0.048 in y, and its M6 pins with the origin 0.002 below
a multiple of 0.064. No origin meets both, so one layer's west and east
pins lie at least 0.008 off track. R0 is therefore preferred for both
instances.

8.2 Keep-out
------------

The keep-out is reserved for the chip's process and thermal monitor. The
block holds no cell, row, supply or signal wire in it and no pin beside it,
and its abstract obstructs it on every layer up to the die's edge, which
keeps the chip's wires, M8 and M9 included, off the monitor. The
monitor's wires enter across the keep-out's north and east edges, which lie
on the die's edge in R0. The chip's grid cannot pass over the keep-out, so
it feeds the monitor from the space beside the block.

8.3 Spacing of two instances
----------------------------

The abstract obstructs M1 to M7 over the whole block, so the chip reaches
each pin from outside the outline on the pin's layer. Over the block
the chip routes and builds its grid on M8 and M9 only, away from the
keep-out. Each instance therefore needs a halo of 5.4 on each edge that
faces another instance, and two instances stand at least 10.8 apart. The
following table gives what a halo holds along its length.

===============================  ==========  ==================================================
Content                          Width       Basis
===============================  ==========  ==================================================
Wires of one pin edge            4.2         the 130 south-edge wires, all turning along the
                                             halo, need 65 tracks of M6 at 0.064, and M4
                                             carries the other 65 at 0.048 over the same width
Chip's grid                      0.7         one VDD and one VSS strap along the halo, 0.288
                                             wide and 0.096 apart as the block's M6 straps
Halo                             5.4         4.9 in all, rounded up to one pitch of the
                                             block's M5 and M6 straps
===============================  ==========  ==================================================

The monitor's supply and wires use the same tracks and straps where they
leave the keep-out across the die's edge.

With both instances in R0, stacked one above the other, the upper
instance's south edge faces the lower instance's north edge and keep-out,
so the gap holds the upper instance's AHB, clock, reset and scan wires and
the lower instance's monitor connections. The west and east edges face the
MAC and the DMA engine, whose buses set the width of those channels.

9 Not checked at block level
============================

The following table lists what has not been checked at block level, with
the reason.

=================================  ==========================================================
Item                               Reason
=================================  ==========================================================
Flat timing with the chip          the block is timed alone with the port budgets of
                                   section 4, so the chip's drivers, loads and clock
                                   arrivals and the offset between core_clk and fab_clk are
                                   seen only in the chip's flat timing, which the hold
                                   margin of section 4.3 makes important in shift mode
SRAM layout                        the SRAMs have no layout, and their cells in the GDS are
                                   empty, which leaves DRC without SRAM shapes
SRAM corner models                 the SRAMs have typical timing and power models only,
                                   derated by 10% at each corner
LVS of the SRAMs                   LVS compares the SRAMs as black boxes and does not check
                                   their insides
DRC of the whole layout            the sign-off deck checks sampled windows (77 of the die's
                                   384 in run |run|), not the whole die
Antenna across the boundary        the ASAP7 technology LEF has no antenna rules, so neither
                                   the block nor its abstract carries antenna data for the
                                   chip's wires into the pins
Chip-level IR with real bumps      the block's drop assumes the ideal supply along its M7
                                   pins (section 7.2)
Current density                    the ASAP7 technology LEF has no current limits, and no
                                   check judges current density
Crosstalk                          no check analyses coupling between wires
Scan capture and fault coverage    only shift is a signed-off mode, and capture timing and
                                   the coverage of test patterns are not analysed
Monitor in the keep-out            the monitor lies inside the block's outline and under the
                                   abstract's obstruction, which the chip's flow must allow
Pin access of the abstract         no router has reached the abstract's pins, which lie
                                   within the obstructions of their own layers, as the
                                   abstract writer gives them
Gated registers in plain OpenSTA   with the kit's own Liberty, OpenSTA leaves the registers
                                   behind the clock gates unclocked in shift; the fix is a
                                   Liberty copy (section 1.3), which the chip must apply
=================================  ==========================================================
