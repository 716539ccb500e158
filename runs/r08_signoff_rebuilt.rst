.. ===========================================================================
.. r08_signoff_rebuilt.rst : layout rebuilt from the present RTL, whole sign-off
.. ===========================================================================

==========================================
r08 Rebuilt layout and whole sign-off run
==========================================

The layout was rebuilt from the RTL of 805c48e, the last change to rtl/,
with the flow of 9200c76, and ``make signoff`` ran the whole ``signoff run
signoff/pfe.toml`` and the project's own checks on it. The flow took the
netlist to GDS in 8.5 minutes on 8 threads. A second build from a clean
clone (synthesis through GDS, 12.7 minutes) gave a byte-identical
synthesized netlist and final DEF; the GDS files differ only in their
header's date. The runs before it on the same
day (floorplan, flow and mode constraints, scan stitch, clock ports) are
summarized under "Changes that this run called for".

Synthesis and floorplan
=======================

Synthesis gave 87,774 cells and 14,439 registers (41.9% LVT, 48.5% RVT,
9.6% SLVT). Its own layout estimate needs a period of 1,231 ps: it misses
1 GHz by 231 ps on the aligner-to-placement credit path, with
unbuffered fan-outs of up to 184 that the layout buffers. The floorplan
derived a core of 229.662 by 153.090 um (35,159 um2) with a keep-out of
30.51 um at 53.93%, and a die of 233.982 by 157.410 um (36,831 um2). The
FIFO register files stand 0.96 um apart in each column.

Layout
======

The stitch made 16 chains of 902 or 903 flops with 2 lock-up latches, and
moved one chain end off a register that launches a crossing.

=====================  ==========  ==========  ==========  ==========
Stage, slow corner     core_clk    fab_clk     mac_rx_clk  scan_clk
=====================  ==========  ==========  ==========  ==========
Placed, setup (ps)     +20.3       +261.9      +698.5      +4,370.6
Final func, setup      +19.8       +247.2      +587.1      n/a
Final func, hold SS    +23.8       +54.1       +28.9       n/a
Final func, hold FF    +14.6       +22.1       +11.1       n/a
Final shift, setup     n/a         n/a         n/a         +4,378.5
Final shift, hold FF   n/a         n/a         n/a         +5.9
=====================  ==========  ==========  ==========  ==========

These are the flow's reports (flow constraints for the placed row, the
sign-off modes' constraints for the final rows), with 5% OCV and the
specification's uncertainties. Global routing ended with no edge over
capacity and detailed routing with no violation and no antenna fault.
The ECO stage added or resized 1,753 cells in func (hold margin) and 1,241
in shift, where it mended three hold misses of -48.6 ps at FF. As placed
there are 101,533 cells at 59.78% of the core less the keep-out; the final
layout holds 106,317 standard cells (13,811 um2) at 62.71%.

The project's own checks (``make checks``), on 6_final.odb:

=====================================  ==================  =================
Check                                  Figure              Limit
=====================================  ==================  =================
Skew, core_clk / fab_clk / mac_rx_clk  45.0 / 5.0 / 10.9   80 ps
Insertion delay, core_clk / fab_clk    322.4 / 302.8 ps    350 ps
Mean arrival, core_clk / fab_clk       297.0 / 301.2 ps    (one target)
Hold buffers, share of cell area       5.04%               under 10%
SLVT share of cells                    10.9%               35%
Utilization at floorplan               53.93%              54%, 1 point
Gray pointer bits, worst delay         265.1 ps            1,000 ps
Control outputs known after reset      RTL and netlist     all 7 bits
Scan shift through every chain         16 of 16 chains     all
=====================================  ==================  =================

Skew and insertion delay are the slow corner's, with extracted parasitics
and no derates; the insertion delay is the latest flop's arrival. The SRAM
clock pins lead their launching registers by 29 to 54 ps (flow report
6_final_func_sram.rpt). Before hold repair, 1 of the 1,708 SRAM inputs
was below zero hold slack (-1.8 ps, worst over both corners); after repair
the worst is +18.3 ps (4_cts_sram_hold.rpt, review R11). Each check's bad
input in tests/cases/ failed in the same run.

Sign-off
========

``make signoff`` at 9200c76 ran the whole sign-off command with 4 jobs in
182 minutes (the timing audits of both modes took most of it) and ended in
SIGNOFF FAIL: 27 checks passed, crossings and record failed, and frozen,
antenna, rebuilt, levels and faults had nothing to judge.

============  ======  =====================================================
Check         Result  Report's line, or figure
============  ======  =====================================================
lock          PASS    2 of 2
size          PASS    2 of 2; 87,760 cells at synthesis
structure     PASS    7 of 7; 2 listed lock-up latches, 1 listed unread input
design        PASS    14 of 14
placement     PASS    4 of 4; die 36,831 um2, core 35,159 um2, cells 13,811 um2
grid          PASS    7 of 7
bench         PASS    17 of 17; 0.7812 beats a cycle, latency 20 (24 in R7)
equiv         PASS    6 of 6, compared with scan_en = 0
coverage      PASS    3 of 3
crossings     FAIL    6 of 7: u_ingress_write.held_sideband[2] (mac_rx_clk)
                      to scan_out[0] (core_clk) had no [[crossing]] entry
lvs           PASS    7 of 7, macros as black boxes
power         PASS    6 of 6; 137.32 mW on the workload, 108.0 in SRAMs
electrical    PASS    13 of 13
parasitics    PASS    3 of 3
slack         PASS    36 of 36; worst setup +29.0 ps, worst hold +9.3 ps
corners       PASS    11 of 11
ir            PASS    2 of 2; VDD 2.01%, VSS 1.61% (limit 3%)
macros        PASS    15 of 15
rtl           PASS    7 of 7; 198 of 45,454 points rest on 20,000 random
                      cycles
routing       PASS    5 of 5
gatesim       PASS    22 of 22, on the synthesized and the final netlist
drc           PASS    3 of 3 on 77 of 384 windows; 47,031 markers in rules
                      that stock blocks break too
mutants       PASS    2 of 2; 26 of 30 over all modules, 19 of 20 in control
exceptions    PASS    3 of 3; 14 exceptions, 124 endpoints excepted
clocks        PASS    16 of 16
constrained   PASS    19 of 19; 60,962 endpoints timed
sdc           PASS    25 of 25
goals         PASS    2 of 2
record        ERROR   runs/signoff.csv has no row for pfe
============  ======  =====================================================

A second draw of the DRC windows on the same GDS (``--only drc --seed 1``,
77 other windows of the 384) also passed, with 46,687 markers in the rules
that stock blocks break.

After the run the crossing was listed as test-only (513c479): chain 0
holds only mac_rx_clk flops, and its end drives scan_out[0], which the
tester reads in shift mode alone. The crossings check then passed alone on
the same layout, 8 of 8. The record check needed a whole run with
--record, which the next section gives.

The five surviving mutants are the ones of the earlier runs: u_control.busy
stuck at 1 in the fab-reset discard (rtl/pfe_control.sv:137; the access is
repeated once after a fab reset, which is idempotent, so only wait states
change, and no wait-state bound is specified), bit 7 of the header's stop
bound (rtl/pfe_header.sv:97; a 32-byte run cannot set it), bit 27 of
counter 4 (rtl/pfe_counters.sv:31; it needs 2^27 events), a branch of the
aligner's tag lookup (rtl/pfe_aligner.sv:727; not reached by any stream
that the specification allows) and '!severed' stuck at 1 in the aligner's
chaining (rtl/pfe_aligner.sv:791; beats of a segment cut by a MAC reset
may be framed or dropped). The first of them is now caught (next section);
the other four still want a better test.

Second whole run, with --record
===============================

The layout was rebuilt on a fresh machine from a clean clone of 14849c4
(``make final``, 10.3 minutes on 8 threads), with signoff/pending removed
in that clone, and ``signoff run signoff/pfe.toml --record -j 8`` ran on it
in 138 minutes. Every figure that it wrote equals the first run's, so the
rebuild repeats exactly. Its last lines:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 238 s
   PASS  slack        36 of 36 items passed, 1122 s
   PASS  ir           2 of 2 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 2269 s
   PASS  mutants      2 of 2 items passed, 2446 s
   PASS  sdc          25 of 25 items passed, 8270 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since this run wrote the first
figures of runs/signoff.csv. The file is the command's own output, committed
as written, and signoff/pending was removed with it. Worst setup slack was
+29.0 ps and worst hold slack +9.3 ps, power 137.32 mW, static IR drop 2.01%
on VDD and 1.61% on VSS, coverage 97.99% of lines and 97.29% of branches,
and 26 of 30 mutants (19 of 20 in control logic) were caught. The
project's own checks (``make checks``) on that layout gave the figures of
the first table exactly, and each refused its bad input again.

After this run the bench got a bound on the wait states of a context or tag
access with the core idle (bbc5d25, interface document section 1). The
resets run times the first such access after each of eight fabric resets,
and the mutant of rtl/pfe_control.sv:137, which repeats that access, now
fails it with 6 and 7 wait states against 4 on the RTL. The CI run of a
clean clone of bbc5d25 (15 minutes) caught 27 of 30 mutants and 19 of 20 in
control logic. That bench change came after the whole run, so the sign-off
figures above are from the bench of 14849c4.

A design fault found after the record run
=========================================

A probe of the surviving aligner mutants added a MAC reset with credits
held until the FIFO is full, and it failed on the RTL. It now stands as its
own bench run, ``+test=mac_reset_held`` (dd06976), which fails in its sixth
reset with seed 1:

.. code-block:: text

   MODEL ERROR at 70900000: conn 56: ring byte 10 at 0039003700, expected 07 at 0039003700 (seq 66564)
   BENCH CHECK FAILED at 72085000: AHB access to 270c never completed
   BENCH CHECK FAILED at 400000000: watchdog after 400 us

With credits held, the aligner stalls inside one segment while the first
beats of the segment that the MAC is sending have already left the FIFO.
The reset's flush marks as cut only the segment that is open in the
aligner. The segment behind it opens after the flush, takes the pending
loss and waits for beats that the reset removed, and while the MAC stays
idle an AHB access to that connection's context is held for ever. The same
run fails on the synthesized and the final netlist from every start.

The run stays in as a listed miss, and signoff/pending lists it under bench
and gatesim. The coverage and mutant checks stop at any failing run, so
they are listed too, with their last figures. The mend needs an RTL change
(the segments that left the FIFO before a flush must be known as cut
wherever they are, and the loss must apply after them), a model that
accepts it, a new layout and a whole sign-off run. None of this was done
in this run. The other aligner survivor, the tag result at
rtl/pfe_aligner.sv:727, was traced: the result always arrives two cycles
after its header and before the next header run, so the mutant cannot
change an output, and no test can catch it.

The block is one flat level, and the sign-off command timed it flat in
func and shift at the slow and the fast corner, with parasitics extracted
from the final layout.

Changes that this run called for
================================

- The FIFO register files abutted in their columns, and the router left
  six M4 spacing markers between their edge shapes in r03: the rows now
  stand 0.96 um apart (3ece262).
- The stitch joined a mac_rx_clk segment to a fab_clk segment through a
  lock-up latch, which the flow timed as an 80 ps functional crossing
  (-226 ps at placement): mac_rx_clk and fab_clk joins are bounded in the
  flow constraints like the mac_rx_clk and core_clk crossings (93d341c).
- In the shift constraints the functional clock inputs were data inputs,
  with clock-gating checks against scan_clk at the clock muxes (-4,927 ps
  in the flow's report): they are held low by case analysis (32b570b).
- Chain 0 ended on a bit of u_ingress_write.sideband_q, which then reached
  scan_out[0] unguarded: no chain ends on a register that launches a
  crossing (a45c733). Chain 0 still holds only mac_rx_clk flops, and its
  end to scan_out[0] is listed as a test-only crossing (513c479).
- The three clock ports met their clock muxes with no buffer (electrical,
  port_buffers): each gets a buffer at its pin (cd8eaa7).
- The resets run's last check held scan_en high in scan mode, which shifts
  the chains of the final netlist, and it failed there from every start
  (gatesim): it now holds scan_en low with scan_mode high (ff8ba20).
- The gate-level failures of r07 did not come back on the rebuilt netlists:
  they came from a netlist older than the RTL and the bench.

No change to the RTL was needed.
