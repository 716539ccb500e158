.. ===========================================================================
.. r10_closure.rst : fixed outline, chain-end rule, shift hold gap
.. ===========================================================================

=================================================
r10 Fixed outline, chain-end rule, shift hold gap
=================================================

r10 is the layout of the present RTL (0bafc1d) after three changes to the
flow, each judged on the layout of r09 first. It was built with ``make
final`` from a clean clone of 9114e8a (13 minutes) and checked with ``make
checks`` and six checks of the sign-off command, before the whole run.

Outline from the settings
=========================

From the RTL freeze the outline is the contract with the chip. The
floorplan no longer solves the core from each netlist's area but reads
229.662 by 153.090 um, a keep-out of 30.51 um and a margin of 2.16 um from
the settings, and prints the utilization: 54.06% on the present netlist,
the same outline as r08 and r09. The layout check holds the settings to
1.5:1, a keep-out of a fifth of the height and the die bound of the limits,
and refuses ``tests/cases/layout_outline_grown.tcl`` (three rules, exit 1).

Chain ends by rule
==================

The stitch chose the end of chain 0, whose flops are all on mac_rx_clk,
from the placement. In r09 it was the second stage of the read pointer's
synchronizer, ``u_ingress_write.u_read_gray_sync.settled[5]``, which failed
the crossings check until the configuration named it. Every chain now ends
on a core_clk flop that is no synchronizer stage and launches no crossing
(doc/spec.rst, section 7.2). Chain 0 takes the first such flop of chain 1
behind a lock-up latch, and gives chain 1 its old end, so lengths stay 902
to 903. The stitch found 21 first and 21 second synchronizer stages and
moved one end. The layout check now enforces the rule, and fails the placed
DEF of r09 on it:

.. code-block:: text

   FAIL  scan: chains stitched with lock-up latches at domain changes, each
         ending on a core_clk flop that is no synchronizer stage; 2 faults such
         as chain 0 ends on u_ingress_write.u_read_gray_sync.settled\[5\]$_DFF_P_,
         not a core_clk flop

On r10 chain 0 ends on ``u_resync.g_candidate[0].u_candidate.crc[31]``, and
the sign-off crossings check passed 7 of 7 items with no entry for
scan_out.

Hold in shift mode at FF
========================

Sign-off gave +1.5 ps of hold in shift at FF on r09 where the flow's final
report gave +5.3 ps. The worst path of sign-off, ``ahb_haddr[4]`` to
``u_ahb.address_q[4]``, was timed in sessions that differ in one thing at a
time, all on sign-off's own DEF of r09. The following table gives the
figures, in ps.

======================================  =========  =======  =======  =======
Session                                 Reference  Capture  Data     Slack
                                        register   clock    arrival
======================================  =========  =======  =======  =======
flow: both corners, SDC before wires    252.6      294.5    316.0    +9.0
fast corner alone, SDC before wires     252.4      294.5    315.7    +8.8
both corners, SDC after wires           246.2      294.5    309.5    +2.6
fast corner alone, SDC after wires      244.8      294.5    308.1    +1.1
sign-off                                245.6      294.3    308.2    +1.5
======================================  =========  =======  =======  =======

The input budget counts from the register nearest the tree's mean arrival,
which the constraints choose when they are read. The flow read them before
extraction, and so chose a register whose fast-corner arrival lay 7 ps
later than sign-off's; the data path and the capture clock agree within
1 ps. Extraction, the scan_clk padding at the clock muxes and the SRAM
derate play no part on this path, and the common clock path gives no
credit in either (the launch is a port). The ECO stage and the mode reports
now extract first and read the constraints after (5109a03), and the ECO's
hold margin is set per mode from the gap that remains: 5 ps in func, where
the hold class check and sign-off agreed within 1 ps on r09, and 8 ps in
shift, where 1 to 3 ps remain from the choice between registers near the
mean.

Results
=======

Synthesis and placement are as in r09 up to the stitch. As placed there are
102,620 cells at 60.25%, and the final layout holds 107,901 cells
(13,922 um2) at 63.03%, with no global-route overflow and no router
violation. The following table gives the flow's final reports, in ps, at
the slow corner for setup and the fast corner for hold.

=====================  ==========  ==========  ==========  ==========
Final report           core_clk    fab_clk     mac_rx_clk  scan_clk
=====================  ==========  ==========  ==========  ==========
func setup, r09        +27.3       +221.3      +549.5      n/a
func setup, r10        +22.1       +281.1      +508.6      n/a
func hold FF, r09      +15.8       +16.9       +11.6       n/a
func hold FF, r10      +13.6       +20.0       +10.3       n/a
shift hold FF, r09     n/a         n/a         n/a         +5.3
shift hold FF, r10     n/a         n/a         n/a         +10.3
=====================  ==========  ==========  ==========  ==========

The sign-off command's slack, electrical, crossings, structure and
placement checks passed on r10 (``--only``, 19 minutes). Its worst setup is
+29.2 ps (func, SS) and its worst hold +9.8 ps (shift, FF, from
``mac_rx_tdata[280]``), against +34.3 and +1.5 ps on r09. The project's
checks all passed: skew 63.7, 2.2 and 17.2 ps, insertion delay 348.4 ps on
core_clk and 309.9 ps on fab_clk, hold buffers 5.04% of the cell area,
SLVT 9.0% of the cells, Gray pointers 305.4 ps at most, and every hold
class positive (least +10.3 ps, func and shift at FF).

The core_clk insertion delay of 348.4 ps leaves 1.6 ps to the
specification's 350 ps. Its latest flops sit below the clock gate of
``u_resync.partial``, an ICGx1 that takes 46 ps to drive its subtree. Sizing
every clock gate to ICGx3 before the tree was tried on r10's placement:
the core_clk tree came to 304.6 ps and 38.6 ps of skew after the tree, but
core_clk setup at the end of the ECO fell from +22.1 to +8.3 ps, because
the late gated branch had given the paths into it up to 40 ps, and the
tree stage added 5,956 hold buffers against 3,023. The change was not
kept.

Whole run
=========

``make signoff`` ran from a clean checkout of b8be44b, whose flow and
layout scripts equal those of 9114e8a: the layout was built afresh, then
``signoff run -j 8 --record signoff/pfe.toml`` and ``make checks``. The
sign-off part took 85 minutes (5,083 s), most of it in the constraint
audits of each mode, and the command ended with these lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 779 s
   PASS  gatesim      24 of 24 items passed, 1539 s
   PASS  ir           2 of 2 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 1843 s
   PASS  exceptions   3 of 3 items passed, 5081 s
   PASS  sdc          25 of 25 items passed, 5083 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its 22 figures (54f9295). Every figure of the
flow, of the checks and of the six sign-off checks run earlier on r10
came out the same. The following table gives the main ones against r08b,
the last whole run, on the RTL before the mend and the outline derived from
that netlist.

==================================  ==============  ==============
Figure                              r08b            r10
==================================  ==============  ==============
Verdict                             SIGNOFF PASS    SIGNOFF PASS
Worst setup, func SS                +29.0 ps        +29.2 ps
Worst hold, any mode and corner     +9.3 ps         +9.8 ps
Power on the workload (estimate)    137.32 mW       137.37 mW
Static IR, VDD / VSS (estimate)     2.01 / 1.61%    2.01 / 1.61%
Cells synthesized                   87,760          88,443
Standard-cell area                  13,811 um2      13,922 um2
Wire length                         761,123 um      797,194 um
Exceptions                          14              16
Lines / branches covered            97.99 / 97.29%  97.71 / 97.06%
Mutants caught, all                 26 of 30        27 of 30
Mutants caught, control             19 of 20        19 of 20
==================================  ==============  ==============

The deck ran on 77 of the die's 384 windows, as the command draws them,
and found nothing. LVS traced every one of the 110,801 nets with the SRAMs
as black boxes, since the kit has no LVS deck. The four mutants that
survive are those argued in runs/r08 (pfe_aligner.sv's lines have moved
to 744 and 808 with the mend).
