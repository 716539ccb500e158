.. ===========================================================================
.. r26_release.rst : whole runs of release 1.4
.. ===========================================================================

=======================================
r26 and r27 Whole runs of release 1.4
=======================================

r26 is the whole run of release 1.4 as frozen at 68633da: ``make signoff``
(layout rebuilt from scratch, ``signoff run -j 8 --record
signoff/pfe.toml``, then every project check) from a clean checkout of
5efd990 beside the working folder, from 01:50 to 02:37 UTC on
2026-12-24, on signoff 1.6d with 8 threads. It wrote runs/signoff.csv,
committed in 723b66a.

Changes
=======

Release 1.4 mends three defects that directed runs showed at the ports.
Each has a case in the sign-off bench that fails on the RTL of release 1.3
(4b18f2f, as in 0b3a862) and passes on 68633da, at RESYNC_CHECKERS 2 and 6.

A consumer offset write to a connection held in the aligner's stage, in
the next-context register or in a write-back entry was answered at once
and kept only in that copy, which a core reset cleared before it reached
the context SRAMs. 7174dc4 loads each such write into a pending store,
which reads the connection's context in the first SRAM cycle that the
stage and the write-back buffer leave free and writes it back with the new
offset in the next. The store's registers have no reset, and a store
pending at a core reset ends within its first three cycles. A consumer
write now merges into every entry of its connection, and a setup write
waits for the entries of its connection to drain. The resets run ends with
the context-reset part (``+test=context_reset``): one write to a
connection in the stage, five to connections in flight, and six in traffic
70 ns before a core reset.

After a loss, a resync candidate judged its remainder only at chunk ends
with no digest region open. Back-to-back PDUs with header digests leave
none at most phases (28-byte responses after 6 or 10 bytes lost, 52-byte
SCSI Responses, 64-byte Data-In), so the candidate never confirmed.
785a391 and e5aea09 hand the region that opens in the chunk where the
candidate's checked region closes to the matrix of its partner in a ring
of candidates, which is kept free while the candidate's next chunk holds a
header. The candidate judges the closed region at that chunk and continues
from the partner's remainder. No matrix is added. 994e39a counts a
candidate's first header among its three PDUs with header digests as
without them, since its region lies in the scanned chunks. The resync run
ends with the bursts-with-digests part (``+test=resync_bursts_digests``)
and the loss-phases part (``+test=resync_phases``).

Eight connections' 28-byte responses reached 27 cycles of MAC-to-link
latency. The responses take up to three runs a beat, so the engine was
busy for the whole burst, and a segment whose last beat was one run left
the stage idle for a cycle, because the next segment's context read went
out only when its first beat reached the scanner's output register. Four
such gaps in a burst added four cycles to the beats behind them. 96b2845
also requests the read for a first beat next in line behind that
register, for a connection other than the one in the stage. The bench's
latency bound now follows specification 6.2 in every run, which extends
it only behind starts of PDUs shorter than 28 bytes.

The mutant check of the new bench left alive a mutant that kills every
candidate but the lowest, since no run needed a second candidate. The
scanner run ends with a case whose true chain starts on the second
candidate behind a long false header at a lower lane (5efd990). The
mutant fails it (resume at the 26th PDU start, past the bound at the
10th).

The following table gives the cases before and after.

=================================  ===================================  =====================
Case                               4b18f2f                              68633da
=================================  ===================================  =====================
``+test=context_reset``            12 bench errors, every offset read   pass
                                   back as 0
``+test=resync_phases``            8 of 12 losses not confirmed         pass, resumed at the
                                   (16 bench, 16 model errors)          8th to 14th PDU start
                                                                        after the loss
``+test=resync_bursts_digests``    7 model errors                       pass
``+test=latency_responses_strict`` 29 beats over 24 cycles, worst 27    pass, worst 24
``+test=latency`` (sign-off bench  32 beats over 24, worst 28           pass, worst 24
rule of 6.2)
``+test=latency_data``             359 beats over 24, worst 220         358 beats over 24,
                                                                        worst 220 (miss)
``+test=workload`` latency         19 cycles                            19 cycles
=================================  ===================================  =====================

The phase probe, the phase part run at seed 1 with RESYNC_CHECKERS 2 on
the RTL of 68633da with a print of the scanner's mark added (not
committed), put the resume point 172 to 226 bytes after the first scanned
byte for the 28-byte responses, 278 to 336 for the 52-byte SCSI Responses
and 342 to 348 for the 64-byte Data-In. That is their 7th to 9th, 6th to
7th and 6th PDU start after the scanner was taken.

Layouts
=======

Each layout is ``make final`` with 8 threads, with the flow's final
reports (setup of core_clk at SS, hold at FF in func). Synthesis areas
include the macros' 7,338 um2 in Liberty.

=====  =============================  ==============  ==============  =======  ======  ===========
Run    Build                          Synthesis       Final cells,    Setup    Hold    Utilization
                                      cells, um2      um2                              at floorplan
=====  =============================  ==============  ==============  =======  ======  ===========
r25    4b18f2f                        81,721, 17,807  95,198, 13,032  +21.4    +5.1    52.47%
r26a   e5aea09, partner matrix        82,458, 17,874  97,719, 13,270  +6.8     +5.1    52.67%
r26b   68633da, all three mends       82,321, 17,858  96,414, 13,216  +15.9    +5.1    52.62%
=====  =============================  ==============  ==============  =======  ======  ===========

The partner matrix costs a mux on each candidate's remainder input and a
second mask term, against the 2,900 cells in synthesis of the shared
matrix tried in r25b. r26's layout equals r26b's.

r26 sign-off
============

The command's lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  bench        17 of 17 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  crossings    7 of 7 items passed, 435 s
   PASS  electrical   13 of 13 items passed, 464 s
   PASS  parasitics   3 of 3 items passed, 466 s
   PASS  slack        36 of 36 items passed, 468 s
   PASS  corners      11 of 11 items passed, 471 s
   PASS  macros       15 of 15 items passed, 680 s
   PASS  routing      5 of 5 items passed, 955 s
   PASS  gatesim      22 of 22 items passed, 1001 s
   PASS  rtl          7 of 7 items passed, 1044 s
   PASS  power        6 of 6 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  clocks       16 of 16 items passed, 2401 s
   PASS  exceptions   3 of 3 items passed, 2401 s
   PASS  constrained  19 of 19 items passed, 2402 s
   PASS  sdc          25 of 25 items passed, 2402 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed. The record holds ``power_mw 130.905``,
``cell_area_um2 13216.2``, ``setup_slack_ns 0.020545`` and
``hold_slack_ns 0.003679``; the goals are 133 mW and 13,500 um2. Coverage
was 97.85% of lines and 97.06% of branches. The mutant check caught 26 of
30 of the whole draw and 16 of 20 of the control draw (section Mutants). IR drop was 2.01% on VDD and 1.61% on VSS (estimates).

After the command, ``make -k`` ran every project check. All passed, each
after failing on its bad input, but check-utilization, which failed on the
floorplan's 52.62%. ``make bench-misses`` lists ``+test=latency_data``
alone, which fails. Excerpts:

.. code-block:: text

   domain         flops   early_ps    mean_ps    late_ps  spread_ps  credit_ps   skew_ps
   core_clk       12763      254.8      290.5      328.8       74.0       24.5      49.5
   fab_clk           88      271.4      297.1      321.5       50.1       35.7      14.4
   mac_rx_clk      1659      182.0      207.4      232.3       50.2       22.0      28.2

   worst clock-gating setup slack 23.2 ps over 434 copies of 110 gates
   worst clock-gating hold slack 57.4 ps over 434 copies of 110 gates
   worst Gray pointer delay 183.3 ps
   hold buffers         3106 cells      231.59 um2
   standard cells      96414 cells    13216.16 um2
   pass  SLVT 15.5% of the cells (limit 35%)
   FAIL  floorplan utilization 52.62% (target 54%, within 1 point)
   scan: PASS
   xprop: PASS

   miss  +test=latency_data: BENCH FAIL 0 bench errors, 0 model errors, 358 latency violations

Figures
=======

The following table compares the whole runs of releases 1.3 and 1.4.
The sign-off figures are the command's; clock, gating and hold figures
come from the project's checks on the same layout.

=====================================  ==============  ==============
Figure                                 r25 (4b18f2f)   r26 (68633da)
=====================================  ==============  ==============
Workload power                         130.20 mW       130.91 mW
Standard-cell area (um2)               13,032.2        13,216.2
Cells as placed, final                 95,198          96,414
Worst setup, sign-off                  +26.3 ps        +20.5 ps
Worst hold, sign-off                   +4.1 ps         +3.7 ps
core_clk skew / insertion, SS, OCV     52.8 / 334.2    49.5 / 328.8
fab_clk skew / insertion, SS, OCV      19.4 / 310.5    14.4 / 321.5
mac_rx_clk skew, SS, OCV               27.1 ps         28.2 ps
Hold buffers, share of cell area       2.04%           1.75%
Clock-gating setup / hold, worst copy  +38.2 / +63.3   +23.2 / +57.4
Hold, core_clk to fab_clk, FF          +8.8 ps         +7.5 ps
Hold, fab_clk to core_clk, FF          +20.5 ps        +17.6 ps
Hold at SRAM inputs, FF (estimate)     +6.5 ps         +7.0 ps
Hold, scan lock-up latches, FF         +18.1 ps        +18.8 ps
Gray pointer buses, worst delay        186.2 ps        183.3 ps
SLVT share of cells                    12.9%           15.5%
Floorplan utilization                  52.47% (miss)   52.62% (miss)
Workload latency                       19 cycles       19 cycles
Lines / branches covered               97.67 / 96.60%  97.85 / 97.06%
=====================================  ==============  ==============

Mutants
=======

In r26 four mutants of the whole draw survived. Three are those argued
in runs/r08 (a header bound bit, a counter's high bit and an aligner
condition). The fourth stopped candidate 0 from being freed as a duplicate
of a chain that a candidate with more accepted headers follows, so that
both follow the same chain. It shows only where the held candidate is
needed for a true header, and the scanner run now ends with such a case
(334f0c4): a false header on candidate 0 joins the longer false chain of
candidate 1, and the true chain must take candidate 0 once it is freed.
With the mutant the connection resumes at the 29th PDU start after the
loss, past the bound, and r27 catches it (section r27). Four of
the control draw survive: the context flag of the control unit's local
read, a severed-connection term of the aligner's chained segment and the
scanner's pending-gate term, as in r25, and one that lets the consumer
offset store issue its read again in its write cycle. That one writes the
same context a second time, because the SRAMs' output holds the read data
over a write, so it changes nothing at the ports but one SRAM cycle. The
AHB slave's write flag, a survivor of r25, is caught by the context-reset
part.

r27
===

r27 is the run of record of release 1.4: ``make signoff`` from a clean
checkout of a391a3b, whose bench adds the duplicate-chain case of the
scanner run (334f0c4), from 02:53 to 03:46 UTC, on signoff 1.6d with 8
threads. It wrote a runs/signoff.csv equal to r26's, committed in 723b66a. Its synthesized
netlist and its final DEF are byte-equal to r26's, so every layout figure
of r26 holds for it. After r27, ba4257c moved the code that the two false-chain
cases of the scanner run share into two tasks; the run gives the same
traffic and results at seeds 1 to 3, and both mutants of the candidate
frees still fail it.

The command's lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  bench        17 of 17 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  crossings    7 of 7 items passed, 348 s
   PASS  macros       15 of 15 items passed, 532 s
   PASS  power        6 of 6 items passed, 604 s
   PASS  parasitics   3 of 3 items passed, 654 s
   PASS  electrical   13 of 13 items passed, 654 s
   PASS  slack        36 of 36 items passed, 658 s
   PASS  corners      11 of 11 items passed, 658 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  routing      5 of 5 items passed, 920 s
   PASS  gatesim      22 of 22 items passed, 1004 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1105 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  clocks       16 of 16 items passed, 2674 s
   PASS  constrained  19 of 19 items passed, 2674 s
   PASS  exceptions   3 of 3 items passed, 2674 s
   PASS  sdc          25 of 25 items passed, 2675 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 27 of 30 of the whole draw, the duplicate mutant
among them (by ``+test=scanner``), and 16 of 20 of the control draw, with
the other survivors of r26. Coverage was 97.85% of lines and 97.06% of
branches. After the command, ``make -k`` ran every project check, with
the same results as r26 (all passed, each after failing on its bad input,
but check-utilization at 52.62%), and ``make bench-misses`` printed:

.. code-block:: text

   bench: 11 passed, 0 failed
   miss  +test=latency_data: BENCH FAIL 0 bench errors, 0 model errors, 358 latency violations

Misses and weaknesses
=====================

* ``+test=latency_data`` fails (358 beats over 24 cycles, the worst 220).
  Back-to-back 96-byte data PDUs with both digests make 5.03 runs a PDU,
  1.31 runs a cycle at line rate, and the engine takes one. With infinitely
  fast runs the link would still need 4.03 beats a PDU with the bench's
  32-byte-aligned buffers and ring (1.05 beats a cycle), since a PDU's
  header and data digest leave as two partial ring beats around its data,
  and five with unaligned data (1.30). Two runs a cycle through the
  aligner, header, digest and placement units and a second partial link
  beat are estimated at 5,000 to 9,000 cells and would take the block past
  the ceiling of 100,000 cells; unaligned data need a link of more than one
  beat a cycle. Not made.
* The floorplan utilization is 52.62%, outside one point of 54%, in the
  outline frozen for the chip.
* While a consumer offset store is pending, a consumer offset write of
  another connection waits for it, up to about 35 core cycles when the
  SRAMs are saturated by one-beat segments. The context-port part of the
  forwarding run stays within its 6 wait states.
* A store pending at a core reset shorter than three core cycles, below
  the specified minimum pulse, can be lost.
* With header digests, a free candidate is held as its partner's while the
  partner follows a chain through short PDUs, so fewer candidates start on
  other offsets in that time.
* A consumer offset write to a connection in the stage ends that segment at
  its last beat, and a producer offset read of chained segments returns the
  value at their last write-back.
* The resume point can be predicted from a header whose digest is not yet
  judged (specification 5.2).
* The hold margin at sign-off stays small, since hold is repaired to its
  margin alone. SRAM power and timing are typical-corner estimates.
