.. ===========================================================================
.. r14_release.rst : whole run and release run of release 1.1
.. ===========================================================================

==============================================
r14 and r15 Whole run and release run of 1.1
==============================================

r14 is the whole run of release 1.1: ``make signoff`` (layout rebuilt from
scratch, ``signoff run -j 8 --record signoff/pfe.toml``, then ``make
checks``) from a clean checkout of bd34987, in 2 h 1 min. It wrote
runs/signoff.csv, committed in a54a040. r15 is the release run from a clean
checkout of a54a040: ``make signoff SIGNOFF_FLAGS=--release``, with ``make
views`` and ``make views-readback`` on the same build.

The first try of r14, from f907e2e, was stopped in its sign-off part: CI's
early run on the same commit failed the exceptions check,
because the func constraints bound a mac_rx_clk to fab_clk scan join that
the stitch no longer made once fab_clk's flops fell east of core_clk's.
The stitch now orders the domains in one fixed order (bd34987), and the
early run and CI passed.

r14 sign-off
============

The command's lines:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 263 s
   PASS  crossings    7 of 7 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  electrical   13 of 13 items passed, 1120 s
   PASS  slack        36 of 36 items passed, 1131 s
   PASS  power        6 of 6 items passed, 1640 s
   PASS  gatesim      24 of 24 items passed, 1703 s
   PASS  ir           2 of 2 items passed, 2116 s
   PASS  rtl          7 of 7 items passed, 2195 s
   PASS  drc          3 of 3 items passed, 2223 s
   PASS  mutants      2 of 2 items passed, 2460 s
   PASS  clocks       16 of 16 items passed, 6467 s
   OPEN  goals        3 of 5 items passed, 0 s
           fail power_mw: 137.43 (at most 133) [open: ...]
           fail cell_area_um2: 14080 (at most 13500) [open: ...]
   SIGNOFF OPEN pfe (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the specification's limits passed. The two open items are
the goals of this release in signoff/pfe.toml, listed in signoff/pending
with the three attempts of runs/r13_gating. The equivalence checks proved
the 99 gate cells (14 gates and their 85 copies) as enables, and the
gate-level bench passed all 24 runs on both netlists, the credit and digest
runs of review finding R13 among them. The sign-off part took 108 minutes,
most of it in the audit of shift mode at SS, which ran from the 19th
minute to the last.

Project checks
==============

``make checks`` passed on the same build. The following table gives the
hold by class, the worst of each class over func and shift at SS and FF.

=================  =========  ============================================
Class              Hold ps    Where
=================  =========  ============================================
core_clk to        +20.7      shift, FF, u_control.read_data_q[23] to
fab_clk                       u_ahb.read_data_q[23]
fab_clk to         +26.7      shift, FF, u_ahb.write_data_q[28] to
core_clk                      u_control.job_write_data[28]
SRAM inputs        +13.0      FF (estimate), into the FIFO SRAM 2
Scan lock-up       +22.8      FF, u_ahb.read_data_q[28] to scan_lockup_1_1
joins
All paths          +10.9      FF, a scan link in u_ingress_write
=================  =========  ============================================

Every hold-class session counted 14,464 of 14,464 registers clocked in
func and in shift. The clock check gave core_clk 264.6 to 313.2 ps (skew
48.7 ps), fab_clk 280.0 to 299.0 ps and mac_rx_clk 210.9 to 222.8 ps at SS;
hold buffers are 6.24% of the standard-cell area, SLVT 13.3% of the cells,
the floorplan's utilization 53.88% and the worst Gray pointer bit 244.0 ps.
The layout check passed with every chain beginning on an ungated flop and
ending on an ungated core_clk flop, chain 1 holding the mac_rx_clk,
fab_clk and core_clk joins.

Power by class
==============

``make power-classes`` on r14's report gives the following table, in mW.

================  =========  =========
Class             r11 (1.0)  r14 (1.1)
================  =========  =========
Registers         15.77      15.24
Clock tree        5.92       6.45
Clock gates       0.00       0.08
Other logic       7.69       7.67
SRAMs             107.98     107.99
All               137.37     137.43
================  =========  =========

The registers draw 0.53 mW less, mostly the context read register, the
tag words and the AHB write data, which now hold without a clock edge. The
clock tree and gates draw 0.61 mW more, since every gate copy's clock pin
toggles in every cycle where release 1.0's nine gates stopped whole
subtrees. Specification section 7.4 derives this balance.

Before and after
================

=====================================  ===========  ===========
Figure                                 1.0 (r11)    1.1 (r14)
=====================================  ===========  ===========
core_clk insertion delay, SS           348.4 ps     313.2 ps
core_clk skew, SS                      63.7 ps      48.7 ps
Worst setup, sign-off                  +29.2 ps     +33.5 ps
Worst hold, sign-off                   +9.8 ps      +10.2 ps
Hold buffers                           5.04%        6.24%
Workload power                         137.37 mW    137.43 mW
Standard-cell area                     13,921.5     14,080.1
                                       um2          um2
Cells synthesized / final              88,443 /     87,706 /
                                       107,901      109,109
Wire length                            797,194 um   774,844 um
Coverage, lines / branches             97.71 /      97.71 /
                                       97.06%       97.03%
Mutants caught                         27 of 30,    27 of 30,
                                       19 of 20     19 of 20
=====================================  ===========  ===========

Release run r15
===============

r15 ran from a clean checkout of a54a040: ``make final`` (8.5 minutes,
the same final DEF as r14), then ``make signoff SIGNOFF_FLAGS=--release``
(sign-off part 1 h 55 min), with ``make views`` (10 minutes) and ``make
views-readback`` (8 minutes) run beside the sign-off on the same build.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1235 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  clocks       16 of 16 items passed, 6877 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail power_mw: 137.43 (at most 133) [open: ...]
           fail cell_area_um2: 14080 (at most 13500) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL pfe (not signed off): 28 passed; failed: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the command accepts no open item, so the two goals
listed in signoff/pending fail the release run, where r14 reported them
as open. Every other check passed, the record check found all 24 figures
equal to r14's, and every project check passed again on the release build
(make exit 2 from the sign-off verdict alone). The views were built and
read back with every port timed (runs/views_readback). Release 1.1 is
therefore handed off as built and measured, and is not signed off.
