.. ===========================================================================
.. r31_release.rst : release 1.5 whole run repeated on a new machine
.. ===========================================================================

=====================================================
r31 Whole run of release 1.5 repeated on a new machine
=====================================================

r31 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
9d4aab7, on 2026-12-26, with signoff 1.6d and 8 threads. Its RTL,
constraints and flow are those of b9516ef, the freeze of release 1.5, and
its testbench adds ``+test=latency_data_aligned`` and
``+test=latency_data_unaligned`` outside the sign-off bench. The machine
had been replaced since r29, so the run shows that the committed files
rebuild the layout and its sign-off from an empty build folder.

Verdict
=======

The sign-off command ended as follows (build/signoff/pfe.log).

::

   PASS  bench        17 of 17 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  slack        36 of 36 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 2706 s
   PASS  exceptions   3 of 3 items passed, 6040 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote are those of r29, and runs/signoff.csv came out
unchanged.

::

   cell_area_um2=13338 power_mw=130.92 setup_slack_ns=0.019791 hold_slack_ns=0.00399
   synth_cells=82330 die_area_um2=36831 bench_beats_per_cycle=0.7812 bench_latency_cycles=19

Layout and project checks
=========================

The following table gives the layout's reports and the project's checks
against r29. Every project check passed after failing on its bad input,
except check-utilization.

==============================  ==================  ==================
Figure                          r29                 r31
==============================  ==================  ==================
Standard cells, final           97,086              97,086
Standard-cell area (um2)        13,338.1            13,338.1
Hold buffers, share of area     1.90%               1.90%
Global route congestion         5 edges             5 edges
Router DRC                      0                   0
core_clk skew / insertion (ps)  58.4 / 332.9        58.4 / 332.9
Clock-gating setup / hold (ps)  +31.3 / +63.7       +31.3 / +63.7
Gray pointer, worst delay (ps)  231.9               231.9
Hold, core to fab (func, FF)    +8.9 ps             +8.9 ps
Hold, fab to core (shift, FF)   +19.2 ps            +19.2 ps
SLVT share of cells             15.8%               15.8%
Floorplan utilization           52.73%, missed      52.73%, missed
==============================  ==================  ==================

The only failing project check prints the known miss.

::

   FAIL  floorplan utilization 52.73% (target 54%, within 1 point)
   check utilization: 1 failed

Time
====

The run took 2 hours: 10 minutes of layout, 101 minutes of sign-off and
the project checks. The timing audits of func and shift at SS ran on one
thread each for 68 and 85 minutes, so the exceptions, clocks, constrained
and sdc checks finished after 6,040 s, where r29 took 60 minutes in all on
the earlier machine.

Not read
========

The coverage percentages and the list of surviving mutants were not read
from this run's report, only the checks' verdicts. The views were not
rebuilt, since the layout's figures equal r29's, whose views were read back.
