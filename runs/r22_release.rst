.. ===========================================================================
.. r22_release.rst : whole run and release run of release 1.2
.. ===========================================================================

=====================================================
r22 Whole run of release 1.2, and release run r23
=====================================================

r22 is the whole run of release 1.2 as frozen at be11ecb (110 gates, each
on its bank's exact select, and trees that stop at the gates): ``make
signoff`` (layout rebuilt from scratch, ``signoff run -j 8 --record
signoff/pfe.toml``, then every project check) from a clean checkout of
167f1d3 beside the working folder, from 23:55 to 00:37 UTC on 2026-12-22,
on signoff 1.6d with 8 threads. The layout came out equal to trial t4 of
runs/r21 (99,608 cells, 13,317.2 um2). The run wrote runs/signoff.csv,
committed in 8c08683. A first start of the same run from 1f3bdd9 was
stopped after two minutes, in synthesis, to take the power goal's row off
signoff/pending, since trial t3 had met the goal and a row under which
nothing fails must go.

r22 sign-off
============

The command's lines, with the checks that end in the first minutes left
out:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 367 s
   PASS  slack        36 of 36 items passed, 371 s
   PASS  power        6 of 6 items passed, 756 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1115 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  clocks       16 of 16 items passed, 2095 s
   PASS  sdc          25 of 25 items passed, 2096 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The lock check passed, and every project check passed after failing on
its bad input. The goals read ``power_mw 129.97 (at most 133)`` and
``cell_area_um2 13317 (at most 13500)``.

Figures
=======

The following table compares the whole runs of the three releases. The
sign-off figures are the command's; insertion, skew, gating slack and hold
by class come from ``make checks`` on the same build.

=====================================  ==============  ==============  ==============
Figure                                 1.0 (r11)       1.1 (r17)       1.2 (r22)
=====================================  ==============  ==============  ==============
Clock gates                            9               15              110
Flops behind a gate                    2,564           3,240           10,530
Gate copies in the layout              n/a             109             379
Workload power                         137.37 mW       136.57 mW       129.97 mW
Registers                              15.77 mW        15.06 mW        9.05 mW
Clock tree                             5.92 mW         6.25 mW         4.60 mW
Clock gates' own power                 0.00 mW         0.09 mW         1.00 mW
Other logic                            7.69 mW         7.20 mW         7.34 mW
SRAMs                                  107.98 mW       107.98 mW       107.98 mW
Standard-cell area (um2)               13,921.5        13,350.1        13,317.2
Worst setup, sign-off                  +29.2 ps        +36.8 ps        +37.9 ps
Worst hold, sign-off                   +9.8 ps         +3.6 ps         +4.2 ps
core_clk insertion, SS                 348.4 ps        323.6 ps        326.5 ps
core_clk skew, SS / FF                 63.7 ps / n/a   62.5 / 42.1 ps  71.3 / 45.4 ps
fab_clk skew, SS                       2.2 ps          1.1 ps          6.7 ps
mac_rx_clk skew, SS                    17.2 ps         21.8 ps         25.0 ps
Hold buffers, share of area            5.04%           2.21%           1.73%
Mutants caught, all / control          27 / 19 (r10)   27 / 19         26 / 18
=====================================  ==============  ==============  ==============

The standard cells and the clock network drew 22.0 mW against 28.6 mW in
release 1.1 and 29.4 mW in release 1.0. The costing of the specification
(7.4) gave 3.17 mW of saving against release 1.1 and the run saved 6.6
mW; trial t3 had drawn 129.66 mW.

Hold by class, the worst of func and shift at FF (``make
check-hold-classes``), against release 1.1:

===========================  ==========  ==========
Class                        1.1 (r17)   1.2 (r22)
===========================  ==========  ==========
core_clk to fab_clk          +18.8 ps    +11.1 ps
fab_clk to core_clk          +7.3 ps     +17.2 ps
SRAM inputs (estimate)       +5.3 ps     +7.4 ps
Scan lock-up latches         +18.1 ps    +18.1 ps
All paths                    +5.1 ps     +5.0 ps
===========================  ==========  ==========

The worst copy of each gate (``make check-gating``, func) kept +47.2 ps of
clock-gating setup at SS (the aligner's skid gate; the write-back entries'
late-field gate and the aligner's beat gate read 47.3 and 47.4 ps) and
+62.8 ps of clock-gating hold at FF (the scanner's result gate). The shift
scripts clocked 14,464 of 14,464 registers in each mode and corner.

Weaknesses and misses
=====================

* core_clk skew at SS is 71.3 ps, 8.7 ps inside its bound. The trial
  layouts of the same RTL gave 47.8 ps (t3) to 71.3 ps (t4 and r22), so
  the skew moves with the placement by more than the margin left.
* The worst hold at sign-off is +4.2 ps, as in release 1.1 repaired to
  its margin alone.
* Mutants: 26 of 30 of the whole draw were caught (86.7%, bar 85%) and 18
  of 20 of the control draw (90%, bar 70%). Of the survivors, three
  survived before and are argued in runs/r08 (``u_framer.u_header.stop[7]``
  stuck at 0, a high bit of a counter's sum, and the aligner's
  ``tag_pending_next`` after ``tag_done``). Three are new in the draw of
  release 1.2: ``context_write`` inverted in the AHB merge into a
  write-back entry (rtl/pfe_context.sv), which the bench never reaches
  with an outcome that differs; ``~is_context`` stuck at 1 in the control
  unit's local read (rtl/pfe_control.sv), which loads the read register
  with local data at a context access before the context reply overwrites
  it, and is likely equivalent at the ports, though not proved; and
  ``!severed`` stuck at 1 in the aligner's chained segment. The testbench
  of release 1.0 is frozen for this release, so these stay as listed
  misses; none needs a change of the bench to meet a bar.
* SRAM power and timing are typical-corner estimates.

Release run r23
===============

r23 is the release run of 8c08683, the commit of r22's record: ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout beside the working
folder, so that the command finds and compares the lock, then ``make
views`` and ``make views-readback`` on the same build, from 00:40 to
01:31 UTC on 2026-12-23, with 8 threads. ``make signoff`` took 44 minutes
(the sign-off part 2,214 s), ``make views`` 4 minutes and ``make
views-readback`` 3 minutes; all three exited 0. It built the same final
layout as r22.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  power        6 of 6 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  clocks       16 of 16 items passed, 2214 s
   PASS  sdc          25 of 25 items passed, 2214 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check found all 24 figures equal to r22's (setup +37.9 ps,
hold +4.2 ps, power 129.97 mW, cell area 13,317 um2, bench 0.7812 beats
per cycle at latency 20). Every project check passed again on the release
build. The views were built and read back with every port timed
(runs/views_readback): 1,092 signal pins and 2 supply pins, every
hand-off file read with no warning, 14,464 of 14,464 registers clocked in
each mode and corner, all 32 scan ports timed, and the models within 5.6
ps of the block. Release 1.2 is therefore signed off at 8c08683.
