.. ===========================================================================
.. r05_bench_clock_mux.rst : sign-off bench stopped by the clock mux cells
.. ===========================================================================

=====================================
r05 Bench runs stopped by clock cells
=====================================

The first bench check by sign-off ran every run into the watchdog after
400 us, while the same bench passed the workload in the project's own build.

Sign-off builds the bench with models of the kit cells made from their
Liberty, and models the clock gate's latch as ``always_latch``. A trace of
the failing build showed no activity at all: mac_rx_tready, dma_link_up and
the AHB bus stayed idle from the start. The same build with a flop model of
the clock gate passed, and so did a build with tracing on, so the cause is
an ordering in the cycle-based simulator. The clock mux was built from an
inverter and an AO22 cell instantiated by hand, so every functional clock
came out of a cell model ahead of the clock gates.

Fix: the clock mux is written as a plain select in the RTL and mapped by
synthesis (commit 79d70b3). With sign-off's own cell models the
workload then passed, and seven of the eleven runs passed in sign-off's
bench check.

=============================  ======  =====
Sign-off bench check           Before  After
=============================  ======  =====
Runs passed                    0       7
=============================  ======  =====
