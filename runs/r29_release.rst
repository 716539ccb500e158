.. ===========================================================================
.. r29_release.rst : whole run of release 1.5
.. ===========================================================================

===============================
r29 Whole run of release 1.5
===============================

r29 is the whole run of release 1.5 as frozen at b9516ef: ``make signoff
SIGNOFF_FLAGS=--record`` (layout rebuilt from scratch, ``signoff run -j 8
--record signoff/pfe.toml``, then every project check) from a clean
checkout of b9516ef beside the working folder, from 06:17 to 07:17 UTC on
2026-12-24, on signoff 1.6d with 8 threads. It wrote runs/signoff.csv,
committed in c2288b7. The picture doc/pfe_layout.png was drawn from its
final layout.

Changes
=======

Release 1.5 mends two defects that runs at the ports showed. Each has a
case in the sign-off bench that fails on the RTL of release 1.4 (68633da,
as in 195e90b) and passes on b9516ef.

A beat behind a burst of 28-byte responses with header digests reached
the link 25 or 26 cycles after the MAC input. The pipeline takes 20 of the
24 cycles and a beat waits a cycle for every extra run ahead of it. Where
the responses at the end of one connection's segment came right before
those at the start of another's, the extra runs exceeded the four spare
cycles. Most of the extra runs were beats in which a ring run ends its PDU
(a data digest or a response) and the first 24 to 27 bytes of the next
header fill the rest of the beat. The join of specification 3.2 refused
them, because a header of 24 bytes could end in the beat. 38f47cc reads the
type and digest flag at the split lane, which lies at lane 5 to 8 in such
a beat, and joins when they give a header of 28 or 128 bytes. The latency
run ends with the bursts part (``+test=latency_bursts``), and ``make
latency-sweep`` runs random traffic of the kind that showed the defect.

lost_step counted one when two connections went out of step in one core
cycle, since every cause went into one bit. e0ba2cd counts a header judged
bad in stage 1, one judged bad in stage 3 on another connection and a
segment opened or chained after a loss, up to three a cycle, and counts a
loss on a connection whose own header is judged bad in that cycle with the
header. The other counters have one source a cycle. The errors run ends
with the lost_step pairs part (``+test=lost_step_pairs``).

The following table gives the cases before and after.

===================================  =================================  ======================
Case                                 68633da                            b9516ef
===================================  =================================  ======================
``+test=latency_bursts``             105 beats over 24, worst 26        pass, worst 23
``+test=lost_step_pairs``            lost_step 1 for 2 at 54 of 109     pass
                                     values (3 bench errors)
``+test=latency_responses_strict``   pass, worst 24                     pass, worst 23
``+test=latency``, first part        pass, worst 24                     pass, worst 23
``make latency-sweep``, 200 seeds    14 seeds at 25                     pass, worst 24 (1 seed)
``make latency-sweep``, 1,000 seeds  not run                            pass, worst 24 (3 seeds)
``+test=latency_data``               358 beats over 24, worst 220       358 beats over 24,
                                                                        worst 220 (miss)
``+test=workload`` latency           19 cycles                          19 cycles
===================================  =================================  ======================

The 1,000-seed sweep is ``make latency-sweep LATENCY_SWEEP_SEEDS=1000``
with 6 threads in the working folder at 0bc5369, whose RTL is b9516ef's.
The 200 seeds on 68633da ran the same target's bench command on a bench
built from that commit's RTL (LATENCY_SWEEP_BENCH). The latency, errors,
bursts and pairs runs also pass at seeds 2 and 3 with
RESYNC_CHECKERS 2, and at seeds 1 and 2 with RESYNC_CHECKERS 6, together
with the resync run.

Layouts
=======

Two trial layouts came before the freeze, each ``make final`` in a working
folder with 8 threads, with the flow's final reports (setup of core_clk at
SS, hold at FF in func). r29a has the join of 38f47cc alone. r29b adds a
second join, of a whole response that starts and ends in the beat with the
next header's first bytes, which puts a header decode from the current
lane in front of the join.

=====  ==============================  ==============  =======  ======  ==============
Run    Build                           Final cells,    Setup    Hold    Worst latency,
                                       um2                              1,000 seeds
=====  ==============================  ==============  =======  ======  ==============
r27    68633da                         96,414, 13,216  +15.9    +5.1    25
r29a   join of 28-byte headers         96,495, 13,214  +21.3    +5.0    24 (3 seeds)
r29b   r29a and whole-response join    97,911, 13,330  +12.2    +5.1    24 (1 seed)
r29    b9516ef                         97,086, 13,338  +14.7    +5.1    24 (3 seeds)
=====  ==============================  ==============  =======  ======  ==============

The second join saved a cycle in a few draws only, for 1,416 cells, 116
um2 and 9 ps of slack, so it was left out. The latency column of r27 is
the 200 seeds of ``make latency-sweep`` on 68633da, and those of r29a and
r29b come from the same traffic in a working copy of the bench before the
run was committed. r29 adds the lost_step change to r29a and lands 591
cells and 124 um2 above it, from a different result of synthesis.

r29 sign-off
============

The command's lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  bench        17 of 17 items passed, 133 s
   PASS  crossings    7 of 7 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 548 s
   PASS  electrical   13 of 13 items passed, 692 s
   PASS  parasitics   3 of 3 items passed, 696 s
   PASS  slack        36 of 36 items passed, 699 s
   PASS  corners      11 of 11 items passed, 699 s
   PASS  power        6 of 6 items passed, 795 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  macros       15 of 15 items passed, 1233 s
   PASS  routing      5 of 5 items passed, 1374 s
   PASS  rtl          7 of 7 items passed, 1405 s
   PASS  gatesim      22 of 22 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  mutants      2 of 2 items passed, 1791 s
   PASS  clocks       16 of 16 items passed, 3064 s
   PASS  constrained  19 of 19 items passed, 3064 s
   PASS  exceptions   3 of 3 items passed, 3064 s
   PASS  sdc          25 of 25 items passed, 3065 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed. The record holds ``power_mw 130.917``,
``cell_area_um2 13338.1``, ``setup_slack_ns 0.019791`` and
``hold_slack_ns 0.00399``; the goals are 133 mW and 13,500 um2. Coverage
was 97.86% of lines and 97.05% of branches. The mutant check caught 27 of
30 of the whole draw and 16 of 20 of the control draw, and its survivors
are the seven of r27 (runs/r26_release, section Mutants). IR drop was
2.01% on VDD and 1.61% on VSS (estimates). The rtl check rests 199 of
45,672 compare points on random cycles, as r27 did 196.

After the command, ``make -k`` ran every project check. All passed, each
after failing on its bad input, but check-utilization, which failed on the
floorplan's 52.73%. ``make bench-misses`` lists ``+test=latency_data``
alone, which fails. Excerpts:

.. code-block:: text

   domain         flops   early_ps    mean_ps    late_ps  spread_ps  credit_ps   skew_ps
   core_clk       12764      250.3      288.0      332.9       82.6       24.2      58.4
   fab_clk           88      270.1      297.3      322.4       52.3       33.3      19.0
   mac_rx_clk      1659      186.9      212.2      235.4       48.5       22.5      26.0

   worst clock-gating setup slack 31.3 ps over 430 copies of 110 gates
   worst clock-gating hold slack 63.7 ps over 430 copies of 110 gates
   worst Gray pointer delay 231.9 ps
   hold buffers         3505 cells      252.92 um2
   standard cells      97086 cells    13338.10 um2
   pass  SLVT 15.8% of the cells (limit 35%)
   FAIL  floorplan utilization 52.73% (target 54%, within 1 point)
   scan: PASS
   xprop: PASS

   miss  +test=latency_data: BENCH FAIL 0 bench errors, 0 model errors, 358 latency violations

Figures
=======

The following table compares the whole runs of releases 1.4 and 1.5.
The sign-off figures are the command's; clock, gating and hold figures
come from the project's checks on the same layout.

=====================================  ==============  ==============
Figure                                 r27 (68633da)   r29 (b9516ef)
=====================================  ==============  ==============
Workload power                         130.91 mW       130.92 mW
Standard-cell area (um2)               13,216.2        13,338.1
Cells as placed, final                 96,414          97,086
Worst setup, sign-off                  +20.5 ps        +19.8 ps
Worst hold, sign-off                   +3.7 ps         +4.0 ps
core_clk skew / insertion, SS, OCV     49.5 / 328.8    58.4 / 332.9
fab_clk skew / insertion, SS, OCV      14.4 / 321.5    19.0 / 322.4
mac_rx_clk skew, SS, OCV               28.2 ps         26.0 ps
Hold buffers, share of cell area       1.75%           1.90%
Clock-gating setup / hold, worst copy  +23.2 / +57.4   +31.3 / +63.7
Hold, core_clk to fab_clk, FF          +7.5 ps         +8.9 ps
Hold, fab_clk to core_clk, FF          +17.6 ps        +19.2 ps
Hold at SRAM inputs, FF (estimate)     +7.0 ps         +9.6 ps
Hold, scan lock-up latches, FF         +18.8 ps        +18.5 ps
Gray pointer buses, worst delay        183.3 ps        231.9 ps
SLVT share of cells                    15.5%           15.8%
Floorplan utilization                  52.62% (miss)   52.73% (miss)
Workload latency                       19 cycles       19 cycles
Lines / branches covered               97.85 / 97.06%  97.86 / 97.05%
=====================================  ==============  ==============

Not run
=======

The bench's model accepts one or two lost steps where a header of a
connection fails in the cycle in which that connection's next segment
opens after a loss. The RTL counts one, and no case checks that pairing
exactly. The latency bound holds with no cycle to spare in 3 of the 1,000
random draws. The trial layouts were not signed off. The latency of r29a
and r29b at 1,000 seeds comes from a working copy of the random run, whose
traffic the committed run repeats but whose code differs. The
whole-response join was not simulated beyond that traffic and the eleven
sign-off runs.
