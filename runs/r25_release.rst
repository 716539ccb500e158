.. ===========================================================================
.. r25_release.rst : second whole run of release 1.3
.. ===========================================================================

======================================
r25 Second whole run of release 1.3
======================================

r25 is the whole run of release 1.3 as frozen at 4b18f2f: ``make signoff``
(layout rebuilt from scratch, ``signoff run -j 8 --record
signoff/pfe.toml``, then every project check) from a clean checkout of
84cb92f beside the working folder, from 22:37 to 23:33 UTC on 2026-12-23,
on signoff 1.6d with 8 threads. It wrote runs/signoff.csv, committed in
29661b2. A first start of the same run at 22:15 (r25s) was stopped in its
sign-off part, after the bench check had passed, to free the machine for
the trial layouts r25b and r25c; its layout was equal to r25's.

Change and its test
===================

The RTL differs from r24's (04e30ac) by one term. 04e30ac had kept the
following mark of the resync scanner (the start predicted from the chunk
being judged) from connections with header digests. A candidate judges its
digests only at chunk ends with no digest region open and goes on
following headers after its confirmation, so the registered start that
remained can come from an unjudged header too. The restriction left the
mark one chunk behind for PDUs of up to about a beat, and 4b18f2f takes it
out (defect 4 of release 1.3).

The bursts part of ``+test=resync`` now ends with four losses before
28-byte responses with header digests (connection 75). On the RTL of
04e30ac that part fails with 4 model errors, one for each loss; on 4b18f2f
the eleven sign-off runs pass. ``+test=resync_bursts_digests`` goes from 12
of 12 losses not resumed to 6 of 12 (its 33-byte and 64-byte cases).

The testbench also has a new listed miss, ``+test=latency_responses_strict``:
the eight-connection responses case of specification 6.2, held to the
specification's own exception for PDUs shorter than 28 bytes. It fails on
both RTLs, with 29 beats over 24 cycles and the worst at 27.

Trials
======

The remaining cases of ``+test=resync_bursts_digests`` need a candidate to
judge at the chunk in which one digest region closes and the next opens.
Three mends of that cause passed the run and missed the size targets. Each
keeps the open region's remainder apart through a second CRC32C matrix of
the chunk. r25a has one matrix in each candidate (83cb343, reverted in
bbc2f18) and was not laid out, since synthesis already put it past both
limits. r25b has one matrix in the scanner, granted to the lowest candidate
that splits a chunk. r25c registers that matrix's remainder, so that the
candidate judges in the next cycle, and is kept as
runs/r25c_shared_remainder.patch, which applies to 84cb92f. A fourth trial,
not laid out, let beats skip the scanner's two stages while no connection
owns it: the workload latency fell from 19 to 17 cycles, but the
eight-connection case still reached 25 cycles in the latency run, since its
beats wait behind a backlog at the engine, so it was dropped. Each layout
is ``make final`` with 8 threads, with the flow's final reports (setup of
core_clk at SS, hold at FF over all clocks).

=====  ================================  ==============  ==============  =======  ======  ===========
Run    Build                             Synthesis       Final cells,    Setup    Hold    Utilization
                                         cells, um2      um2                              at floorplan
=====  ================================  ==============  ==============  =======  ======  ===========
r25    4b18f2f                           81,721, 17,807  95,198, 13,032  +21.4    +5.1    52.47%
r25a   83cb343, one matrix a candidate   87,669, 18,413  not laid out    n/a      n/a     n/a
r25b   one shared matrix                 84,634, 18,139  100,224,        +18.9    +5.1    53.44%
                                                         13,717
r25c   one shared matrix, registered     85,085, 18,155  101,370,        +12.7    +5.0    53.49%
                                                         13,721
=====  ================================  ==============  ==============  =======  ======  ===========

Synthesis areas include the macros' 7,338 um2 in Liberty. r25a at seeds 0
and 1 gave 18,392 and 18,399 um2. Against r25, the shared matrix adds about
2,900 cells in synthesis and about 5,000 to 6,200 as routed, where the
scanner's chunk now drives three matrices. The layouts would pass the
ceiling of 100,000 cells and the goal of 13,500 um2, so the cause stays
open in signoff/pending with these figures. Both would have brought the
floorplan utilization within one point of 54%.

r25 sign-off
============

The command's lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  bench        17 of 17 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  crossings    7 of 7 items passed, 492 s
   PASS  electrical   13 of 13 items passed, 683 s
   PASS  parasitics   3 of 3 items passed, 685 s
   PASS  slack        36 of 36 items passed, 688 s
   PASS  corners      11 of 11 items passed, 688 s
   PASS  power        6 of 6 items passed, 766 s
   PASS  macros       15 of 15 items passed, 978 s
   PASS  routing      5 of 5 items passed, 1100 s
   PASS  gatesim      22 of 22 items passed, 1110 s
   PASS  rtl          7 of 7 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  constrained  19 of 19 items passed, 2927 s
   PASS  clocks       16 of 16 items passed, 2927 s
   PASS  exceptions   3 of 3 items passed, 2927 s
   PASS  sdc          25 of 25 items passed, 2927 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed. The record holds ``power_mw 130.204``,
``cell_area_um2 13032.2``, ``setup_slack_ns 0.026312`` and
``hold_slack_ns 0.004054``; the goals are 133 mW and 13,500 um2. Coverage
was 97.67% of lines and 96.60% of branches, and 26 of 30 mutants of the
whole draw and 17 of 20 of the control draw were caught, with the same
survivors as r24. IR drop was 2.01% on VDD and 1.61% on VSS (estimates).

After the command, ``make -k`` ran every project check. All passed, each
after failing on its bad input, but check-utilization, which failed on the
floorplan's 52.47%. ``make bench-misses`` in the r25 checkout printed the
three listed runs as failing. Excerpts:

.. code-block:: text

   domain         flops   early_ps    mean_ps    late_ps  spread_ps  credit_ps   skew_ps
   core_clk       12725      254.8      290.8      334.2       79.4       25.8      52.8
   fab_clk           88      258.5      282.4      310.5       52.0       32.7      19.4
   mac_rx_clk      1659      184.7      209.8      233.9       49.2       22.1      27.1

   worst clock-gating setup slack 38.2 ps over 412 copies of 110 gates
   worst clock-gating hold slack 63.3 ps over 412 copies of 110 gates
   worst Gray pointer delay 186.2 ps
   hold buffers         3641 cells      266.20 um2
   standard cells      95198 cells    13032.19 um2
   pass  SLVT 12.9% of the cells (limit 35%)
   FAIL  floorplan utilization 52.47% (target 54%, within 1 point)
   scan: PASS
   xprop: PASS

   miss  +test=resync_bursts_digests: BENCH FAIL 0 bench errors, 7 model errors, 0 latency violations
   miss  +test=latency_data: BENCH FAIL 0 bench errors, 0 model errors, 359 latency violations
   miss  +test=latency_responses_strict: BENCH FAIL 0 bench errors, 0 model errors, 29 latency violations

Figures
=======

The following table compares the two whole runs of release 1.3. The
sign-off figures are the command's; clock, gating and hold figures come
from the project's checks on the same layout. The standard cells came out
about 290 um2 smaller, since the synthesis seed fell in the smaller of its
two groups of draws (tools/synth.tcl).

=====================================  ==============  ==============
Figure                                 r24 (04e30ac)   r25 (4b18f2f)
=====================================  ==============  ==============
Workload power                         130.65 mW       130.20 mW
Standard-cell area (um2)               13,324.7        13,032.2
Cells as placed, final                 97,281          95,198
Worst setup, sign-off                  +33.3 ps        +26.3 ps
Worst hold, sign-off                   +4.0 ps         +4.1 ps
core_clk skew / insertion, SS, OCV     54.8 / 327.4    52.8 / 334.2
fab_clk skew / insertion, SS, OCV      20.1 / 319.5    19.4 / 310.5
mac_rx_clk skew, SS, OCV               28.2 ps         27.1 ps
Hold buffers, share of cell area       2.25%           2.04%
Clock-gating setup / hold, worst copy  +37.8 / +64.7   +38.2 / +63.3
Hold, core_clk to fab_clk, FF          +7.6 ps         +8.8 ps
Hold, fab_clk to core_clk, FF          +27.5 ps        +20.5 ps
Hold at SRAM inputs, FF (estimate)     +10.2 ps        +6.5 ps
Hold, scan lock-up latches, FF         +18.8 ps        +18.1 ps
Gray pointer buses, worst delay        211.3 ps        186.2 ps
SLVT share of cells                    14.6%           12.9%
Floorplan utilization                  52.54% (miss)   52.47% (miss)
Workload latency                       19 cycles       19 cycles
=====================================  ==============  ==============

Misses and weaknesses
=====================

* ``+test=latency_data`` fails as in r24 (359 beats over 24 cycles, the
  worst 220). It needs two runs a cycle through the aligner, header, digest
  and placement units and a link of more than one 32-byte beat a cycle for
  unaligned data, a change of the architecture that was not made.
* ``+test=latency_responses_strict`` fails (29 beats over 24, worst 27).
  Its 28-byte responses can take more than one run a beat, and the backlog
  of several connections' responses builds at the engine. Only an engine
  of more than one run a cycle, or a run that carries two PDU ends, would
  mend it.
* ``+test=resync_bursts_digests`` fails on its 33-byte and 64-byte cases;
  the three mends above miss the size targets.
* The floorplan utilization is 52.47%, outside one point of 54%, in the
  outline frozen for the chip.
* A consumer offset write to a connection in the stage ends that segment at
  its last beat, and a producer offset read of chained segments returns the
  value at their last write-back.
* The resume point can be predicted from a header whose digest is not yet
  judged (specification 5.2), so a corrupted length field of that header
  could put it at a false start; the framer then judges the false header
  on its fields and digest and puts the connection out of step again.
* The hold margin at sign-off stays small, since hold is repaired to its
  margin alone. SRAM power and timing are typical-corner estimates.
