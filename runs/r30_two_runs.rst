.. ===========================================================================
.. r30_two_runs.rst : trial of an engine of two runs a cycle
.. ===========================================================================

=========================================
r30 Trial of an engine of two runs a cycle
=========================================

r30 goes on from r28 (runs/r28_second_path.rst). It measures the latency
of back-to-back 96-byte data PDUs with buffers aligned to 32 bytes and
without, works out from the RTL what an engine of two runs a cycle must
change, and synthesizes the least second path of the placement unit. It is
``make bench-misses`` and ``make trial-two-runs`` at d738960, with the RTL
frozen at b9516ef, on 2026-12-26. No RTL was changed and no layout was made.

Latency of the three runs
=========================

The testbench has three runs of 96-byte C2HData PDUs (64 data bytes, both
digests) back to back at line rate on eight NVMe/TCP connections, with
the DMA engine returning credits at once (tb/README.rst, section 4.1).
``+test=latency_data_aligned`` draws each DATAO as a multiple of 32, so a
PDU's data fill two aligned 32-byte host windows, and
``+test=latency_data_unaligned`` draws it from 0 to 3,999. Both send
1,460-byte segments of connections drawn at random for 6,000 core cycles.
The following table gives their figures on b9516ef. Every run fails on
latency alone, with no byte, end or model error.

``make bench-misses`` printed the following verdicts with seed 1.

::

   bench: 11 passed, 0 failed
   miss  +test=latency_data: BENCH FAIL 0 bench errors, 0 model errors, 358 latency violations
   miss  +test=latency_data_aligned: BENCH FAIL 0 bench errors, 0 model errors, 1956 latency violations
   miss  +test=latency_data_unaligned: BENCH FAIL 0 bench errors, 0 model errors, 1910 latency violations

============================  =====  =========  =============  ============
Run                           Seed   Beats      Worst latency  tready low
                                     over 24    (cycles)       (MAC cycles)
============================  =====  =========  =============  ============
+test=latency_data            1      358        220            n/a
+test=latency_data_aligned    1      1,956      228            460
+test=latency_data_aligned    2      1,956      228            456
+test=latency_data_aligned    3      1,956      228            458
+test=latency_data_unaligned  1      1,910      231            505
+test=latency_data_unaligned  2      1,913      230            507
+test=latency_data_unaligned  3      1,910      230            509
============================  =====  =========  =============  ============

What the engine must change
===========================

The following was read from the RTL of b9516ef and was not simulated.

The aligner emits one record a cycle, one for each part of a PDU (header
with its digest, padding, data, digest) that a beat holds, and stage 1
merges records into runs only where both go to the ring. A PDU that starts
a beat gives five records: the header, 4 data bytes, 32, 28, and the data
digest. Three a PDU, which 3.84 cycles of line rate allow, need records of
two parts where a beat holds ring and direct bytes: the header with the
first data bytes, and the last data bytes with the data digest. The joined
run of specification 3.2 is already such a record, within the ring, and
the digest unit already takes its two parts in one cycle with its second
CRC matrix. A record of a header and data also needs a second base
address and its own run end and status.

The header's tag word arrives two cycles after the header's last record is
cut: the decode registers the tag at once, the tag SRAMs are read in the
next cycle, and the word is judged as it leaves them. The first data bytes
are cut one cycle after the header and wait in stage 1 for the word. A
record that holds the header and those bytes would reach stage 1 a cycle
before the word, so the direct address would have to be settled one stage
later, in ring placement, or the record waits a cycle and nothing is
gained.

The placement unit must rotate the ring part and the direct part to their
own host alignment in one cycle, and merge each into its own partial line:
one holds a PDU's header in its ring window while the data leave, so that
the data digest completes that window and a PDU takes three link beats. Its
output queue must then take up to four offers a cycle. With segments of
1,460 bytes, a PDU of a later segment starts at lane 0, 4, 8, ..., 28 of a
beat, so the shorter part of a two-part record lies at the start of the
beat or at its end.

Trial unit
==========

runs/r30_short_path.sv holds ``pfe_place_short``, less than such a second
path: a rotator of a beat's last 12 lanes only, a second partial line of
the link beat's 370 bits, and its merge and flush as in the present unit.
It takes no part at the start of a beat and adds no queue port, so its
figures are a floor. Each unit is synthesized alone with the block's
libraries and settings against a 1 GHz clock with 200 ps port budgets
(runs/r28_unit.sdc). The target printed the following lines.

::

   unit                cells  registers   area um2
   pfe_place_short      2502        377      275.1
   pfe_place            8636       2249     1185.3
   pfe_aligner         13056       3132     1755.4
   pfe_header           3909        161      369.5
   pfe_data_digest      9515        198     1077.9

The following table gives the same figures.

===============  ======  =========  ==========
Unit             Cells   Registers  Area (um2)
===============  ======  =========  ==========
pfe_place_short   2,502        377       275.1
pfe_place         8,636      2,249     1,185.3
pfe_aligner      13,056      3,132     1,755.4
pfe_header        3,909        161       369.5
pfe_data_digest   9,515        198     1,077.9
===============  ======  =========  ==========

Against the room
================

The synthesis of b9516ef gives 82,344 cells and 10,559.1 um2 of standard
cells (17,897.4 um2 less the macros' 7,338.4), and r29's final layout of the
same RTL holds 97,086 cells and 13,338.1 um2, growth factors of 1.179 and
1.263. The following table scales the trial unit by them, which is an
estimate.

=====================================  ============  ===============
Item                                   Cells placed  Cell area (um2)
=====================================  ============  ===============
Room in r29                            2,914         161.9
Floor of the second path (trial unit)  about 2,950   about 347
=====================================  ============  ===============

The room is the specification's ceiling of 100,000 cells less r29's 97,086,
and the cell-area goal of 13,500 um2 less r29's 13,338.1. The floor is past
both, before the part at the start of a beat, the queue ports, the second
address and status through the aligner and the settling of the tag word a
stage later. The full second path of r28 (3,231 cells, 337.9 um2 in
synthesis) is larger again.

Outcome
=======

The engine of two runs a cycle was not made, since its floor alone does
not fit below the ceiling and the area goal. The three runs stay listed
misses under ``make bench-misses``, and ``bench_latency_data`` stays in
signoff/pending with these figures. With unaligned buffers a PDU's 64
data bytes touch three 32-byte windows, so it needs four link beats every
3.84 cycles, which a link of one aligned window a beat cannot carry
whatever the engine does. That case needs a change of interface 1.3.

Not run or not checked: the trial unit was not simulated and its figures
are synthesis figures with ideal clocks; no aligner, header, digest or tag
change was written; no layout was made. No saving elsewhere in the block
was sought to enlarge the room.
