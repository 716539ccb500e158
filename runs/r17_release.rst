.. ===========================================================================
.. r17_release.rst : whole run of release 1.1 with the skid gate and the
..                   hold repair to its margin, and its release runs
.. ===========================================================================

==========================================================
r17 Whole run of release 1.1, and release runs r18 to r20
==========================================================

r17 is the whole run of release 1.1 as frozen at 585f2c9 (15 gates, hold
repaired to its margin alone with the kit's delay cells): ``make signoff``
(layout rebuilt from scratch, ``signoff run -j 8 --record
signoff/pfe.toml``, then ``make checks``) from a clean checkout of 85407a6,
in 89 minutes, on signoff 1.6d. It wrote runs/signoff.csv, committed in
e3632f0. Its first try r17a, from a clean checkout of 8e311b5 (the same
RTL, constraints and flow), built the same layout and was stopped by a
shutdown of its machine before the sign-off command had ended; none of
its figures are used here.

r17 sign-off
============

The command's lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 412 s
   PASS  power        6 of 6 items passed, 696 s
   PASS  electrical   13 of 13 items passed, 741 s
   PASS  slack        36 of 36 items passed, 744 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1345 s
   PASS  clocks       16 of 16 items passed, 4981 s
   PASS  sdc          25 of 25 items passed, 4982 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 136.56 (at most 133) [open: ...]
   SIGNOFF OPEN pfe (not signed off): 26 passed; open: goals; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check of the specification's limits passed, and the cell-area goal
of release 1.1 (13,350 um2 against at most 13,500) passed with it. The
one open item is the power goal, listed in signoff/pending. Worst setup
is +36.8 ps in func at SS (u_framer.u_aligner.head_offset[0] to
u_framer.u_header.held[1]); worst hold is +3.6 ps at FF in both modes
(u_ingress_read.out_q[52] to u_resync.entry_beat[52]), where r14 had
+10.2 ps: hold is now repaired to a margin of 3 ps above the constraints'
8 ps hold uncertainty, not padded (runs/r16_hold_repair). The equivalence
check proved 14,447 registers and 1,730 macro inputs; the gate-level bench
passed all 24 runs on both netlists. The lock check was not applicable:
r17 ran from a clone outside the project's working folder, where the
command finds no lock to compare (r19's log gives that reason for the
same case), and the release run r20 compared it. The sign-off part took 83 minutes, most of it in the audits of the
constraints (clocks, exceptions, sdc), which ended together at 4,981 s.

Project checks
==============

``make checks`` passed on the same build. The following table gives the
hold by class, the worst of each class over func and shift at SS and FF.

=================  =========  ============================================
Class              Hold ps    Where
=================  =========  ============================================
core_clk to        +18.8      shift, FF, u_control.read_data_q[28] to
fab_clk                       u_ahb.read_data_q[28]
fab_clk to         +7.3       shift, FF, u_ahb.write_data_q[21] to
core_clk                      u_control.bound_cycles[21]
SRAM inputs        +5.3       FF (estimate), u_framer.u_tags.staging[21]
                              into tag SRAM 2
Scan lock-up       +18.1      FF, u_ingress_write.write_gray_q[3] to
joins                         scan_lockup_0_0
All paths          +5.1       FF, a scan link into
                              u_control.job_write_data[28]
=================  =========  ============================================

Every hold-class session counted 14,464 of 14,464 registers clocked in
func and in shift. The clock check gave, at SS with extracted parasitics
and no derates, core_clk 261.2 to 323.6 ps (skew 62.5 ps), fab_clk 301.3
to 302.3 ps (skew 1.1 ps) and mac_rx_clk 206.2 to 228.0 ps (skew 21.8 ps);
at FF core_clk 159.8 to 201.9 ps (skew 42.1 ps). Hold buffers are 3,545
cells of 294.9 um2, 2.21% of the standard-cell area; SLVT is 10.7% of
the cells; the floorplan's utilization is 53.76%; the worst Gray pointer
bit is 338.2 ps. The layout check passed, with every chain beginning and
ending on an ungated flop. The layout has 100,418 standard cells after
the ECOs (87,178 synthesized, seed 2).

Power by class
==============

``make power-classes`` on r17's sign-off power report gives the
following table, in mW.

================  =========  =========  =========
Class             r11 (1.0)  r14        r17 (1.1)
================  =========  =========  =========
Registers         15.77      15.24      15.06
Clock tree        5.92       6.45       6.25
Clock gates       0.00       0.08       0.09
Other logic       7.69       7.67       7.20
SRAMs             107.98     107.99     107.98
All               137.37     137.43     136.57
================  =========  =========  =========

The standard cells and the clock network draw 28.59 mW, 0.79 mW (2.7%)
below release 1.0, against the goal's cut of 15%. The skid gate saves
the registers about 0.2 mW, and the smaller hold repair saves other logic
0.5 mW and the clock tree 0.2 mW against r14.

Before and after
================

=====================================  ===========  ===========  ===========
Figure                                 1.0 (r11)    r14          1.1 (r17)
=====================================  ===========  ===========  ===========
Clock gates in the RTL                 9            14           15
Flops behind a gate                    2,564        2,961        3,240
core_clk insertion delay, SS           348.4 ps     313.2 ps     323.6 ps
core_clk / fab_clk / mac_rx_clk        63.7 / 2.2   48.7 / 18.9  62.5 / 1.1
skew, SS                               / 17.2 ps    / 11.9 ps    / 21.8 ps
Worst setup, sign-off                  +29.2 ps     +33.5 ps     +36.8 ps
Worst hold, sign-off                   +9.8 ps      +10.2 ps     +3.6 ps
Hold buffers, share of cell area       5.04%        6.24%        2.21%
Workload power                         137.37 mW    137.43 mW    136.57 mW
Standard-cell area                     13,921.5     14,080.1     13,350.1
                                       um2          um2          um2
Cells synthesized / final              88,443 /     87,706 /     87,178 /
                                       107,901      109,109      100,418
Wire length                            797,194 um   774,844 um   755,320 um
=====================================  ===========  ===========  ===========

The worst hold at sign-off is narrower than in release 1.0 (+3.6 against
+9.8 ps) because the repair no longer pads ends that meet its margin. It
is a listed weakness: a chip whose flat timing adds more than 3.6 ps of
hold pessimism at these ends needs its own repair (doc/integration.rst,
section 4.3).

Release runs r18 to r20
=======================

Each is the release run of e3632f0, the commit of r17's record: ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout, then ``make
views`` and ``make views-readback`` on the same build. The three built
the same final layout as r17 (100,418 cells, 13,350.1 um2).

r18 ran on r17's machine, from a clone outside the project's working
folder. Its views and read-back passed (runs/views_readback). Its
sign-off command ended in ``SIGNOFF FAIL pfe (not signed off): 27 passed;
failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``, the goals failing on power_mw alone. That machine was replaced
before its logs were kept, so this line is all that is recorded of it,
and the end of its project checks was not seen.

r19 repeated it on the new machine, from a clone in the same kind of
place: ``make signoff`` took 77 minutes (the sign-off part 4,233 s),
``make views`` 4 minutes and ``make views-readback`` 4 minutes. Its
verdict was r18's, and every project check passed (make exit 2 from the
sign-off verdict alone). Its lock check was not applicable: the command
compares the checkout with the locked limits and bench that it finds
beside the project's own working folder, and a clone elsewhere has none.

r20 is the release run of record: the same again from a clean clone
beside the working folder, where the lock is found and compared.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  slack        36 of 36 items passed, 600 s
   PASS  power        6 of 6 items passed, 769 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  mutants      2 of 2 items passed, 1282 s
   PASS  clocks       16 of 16 items passed, 4513 s
   PASS  sdc          25 of 25 items passed, 4514 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 136.56 (at most 133) [open: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL pfe (not signed off): 28 passed; failed: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults

r20 ran from 20:07 to 21:40 UTC on 2026-12-22: ``make signoff`` took 82
minutes (the sign-off part 4,514 s), ``make views`` 5 minutes and ``make
views-readback`` 5 minutes, on 8 threads. The lock check compared the
locked limits and bench with the checkout and passed. With ``--release``
the command accepts no open item, so the power goal listed in
signoff/pending fails the release run, where r17 reported it as open;
every other check passed. The record check found all 24 figures equal to
r17's (setup +36.8 ps, hold +3.6 ps, power 136.56 mW, cell area 13,350
um2, wire 755,320 um, bench 0.7812 beats per cycle at latency 20). Every
project check passed again on the release build (make exit 2 from the
sign-off verdict alone), and the views were built and read back with
every port timed, the models within 4.9 ps of the block, as in r18
(runs/views_readback). Release 1.1 is therefore handed off as built and
measured at e3632f0, and is not signed off: its one failing item is the
power goal, missed by three attempts and listed with its cause.
