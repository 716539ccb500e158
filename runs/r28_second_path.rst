.. ===========================================================================
.. r28_second_path.rst : trial synthesis of a second placement path
.. ===========================================================================

========================================
r28 Trial of a second placement path
========================================

r28 measures the least hardware that the latency bound of specification
6.2 would need for back-to-back 96-byte data PDUs, the case that
``+test=latency_data`` runs and misses (358 beats over 24 cycles, the worst
220, in r26 and r27). It is ``make trial-second-path`` in the working
folder at bce0295, with 4 threads, on the placement unit of the RTL freeze
68633da, on 2026-12-24. No layout was made from it.

Cause and what a mend needs
===========================

A C2HData of 64 data bytes with both digests makes five runs in three
beats, and at line rate such a PDU arrives every 3.84 cycles, so the MAC
offers 1.31 runs a cycle. The engine takes one run a cycle, the FIFO fills
and the latency grows to the FIFO's depth. Most
extra runs come from a beat that holds ring bytes (a header or a data
digest) and direct bytes together. These go to different places in host
memory, at different shifts, so taking both in one cycle needs a second
host-alignment path in the placement unit: a second run decode, rotator and
partial line. The second partial line is also what lets the ring bytes of a
data digest and the next header merge while the direct data leave, if it
may wait through the data, which would bring the link beats of a PDU from
4.03 to about 3 with 32-byte-aligned buffers.
With unaligned buffers a PDU still needs 4 link beats, 1.04 a cycle, which a
link of one beat a cycle cannot carry.

The aligner, header, digest and tag units would need changes of their own
to cut two runs from a beat in one cycle. None of those is in this trial,
so its figures are a floor for the whole change.

Trial units
===========

runs/r28_second_path.py writes two units from rtl/pfe_place.sv, cut by its
section titles: pfe_place_path, the run decode, rotator, masks and partial
line of the present unit with their merge logic (what a second path
repeats), and pfe_place_two, a placement unit with two such paths whose
output queue takes two of their four offers (two flushed partial lines and
two completed lines) a cycle, with the queue depth and link register of
the present unit. A real unit would also stall its input when more than
two offers come in one cycle, which the trial leaves out. Each unit, and
the present pfe_place for comparison, is synthesized alone with the
block's libraries and settings against a 1 GHz clock with 200 ps port
budgets (runs/r28_unit.sdc). The following table gives the figures that
the target prints.

==============  ======  =========  ==========
Unit            Cells   Registers  Area (um2)
==============  ======  =========  ==========
pfe_place        8,636      2,249     1,185.3
pfe_place_path   3,231        377       337.9
pfe_place_two   14,894      2,626     1,750.1
==============  ======  =========  ==========

Against the limits
==================

From synthesis to the final layout, r27 grew by a factor of 1.171 in
cells (82,321 to 96,414) and of 1.256 in standard-cell area (10,519.7 to
13,216.2 um2). Scaled by those factors, which is an estimate, the trial
units compare with the room that r27 leaves as the following table shows.

=============================  ==============  ===================
Addition                       Cells placed    Cell area (um2)
=============================  ==============  ===================
Room in r27                    3,586           283.8
Second path alone              about 3,780     about 424
Placement unit of two paths    about 7,330     about 709
=============================  ==============  ===================

The room is the specification's ceiling of 100,000 cells less r27's 96,414,
and the cell-area goal of 13,500 um2 less r27's 13,216.2. The second path
alone is past both, before the queue ports that two paths need and before
any change to the aligner, header, digest and tag units. The two-path unit
would put the block near 103,700 cells and 13,925 um2. The synthesis draws
of the whole block fall about 250 um2 apart with the seed (tools/synth.tcl),
and the seed in use is already the smallest of those tried.

Outcome
=======

The engine of two runs a cycle was not made, and ``bench_latency_data``
stays in signoff/pending with these figures. The RTL, the layout and
sign-off of release 1.4 are unchanged.

Not run or not checked: no aligner change was written, so its cells are
not known; the trial units were not simulated; their figures are
synthesis figures with ideal clocks, not layout figures. The generator was
seen to stop (exit 1) on rtl/pfe_ahb.sv and on a copy of pfe_place.sv whose
queue section title was renamed.
