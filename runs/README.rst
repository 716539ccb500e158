.. ===========================================================================
.. README.rst : table of the layout and sign-off runs of pfe
.. ===========================================================================

========
pfe runs
========

Each run that decided something has a record in this folder. The table
gives the stage that each reached and its main figures. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the flow constraints and 5% OCV, hold at
the fast corner, in ps. Area is the standard-cell area in um2.

====  ==========================  ===========  ========  ========  ========  =========  =====  ======
Run   Netlist                     Stage        WNS core  TNS core  Hold      Overflow   DRC    Area
====  ==========================  ===========  ========  ========  ========  =========  =====  ======
r01   4 checkers, before d6a04f0  synthesis    -378      n/a       n/a       n/a        n/a    11,090
r02   4 checkers, before d6a04f0  placement    +6.6      0         n/a       n/a        n/a    n/a
r03   4 checkers, before c2035a5  final        +28.2     0         +10.3     2 tracks   6      13,826
r04   2 checkers, near 6846387    placement    -9.1      -61.6     n/a       n/a        n/a    12,409
r06   2 checkers, c330552         placement    +15.2     0         n/a       n/a        n/a    n/a
r07   2 checkers, before 805c48e  sign-off     met       0         met       n/a        n/a    n/a
r08   2 checkers, 9200c76         sign-off     +19.8     0         +5.9      0          0      13,811
r08b  2 checkers, 14849c4         sign-off     +19.8     0         +5.9      0          0      13,811
r09   2 checkers, ed9734f         final        +27.3     0         +5.3      0          0      13,811
r10   2 checkers, b8be44b         sign-off     +22.1     0         +10.3     0          0      13,922
r11a  2 checkers, f7a878e         refused      n/a       n/a       n/a       n/a        n/a    n/a
r11   2 checkers, 54f9295         release      +22.1     0         +10.3     0          0      13,922
r12   release 1.0, bbc7f3e        census       n/a       n/a       n/a       n/a        n/a    n/a
r13a  15 gates, a662da4           final        +28.7     0         +13.7     0          0      13,819
r13b  14 gates, 6cbf416           final        +32.1     0         +13.2     0          0      14,168
r13c  14 gates, as 3466c53        final        +23.7     0         +13.4     0          0      14,215
r13d  14 gates, as 84ed348        final        +10.1     0         +13.3     0          0      13,935
r14a  14 gates, f907e2e           stopped      n/a       n/a       n/a       n/a        n/a    13,935
r14   14 gates, bd34987           sign-off     +33.5     0         +10.2     0          0      14,080
r15   14 gates, a54a040           release      +33.5     0         +10.2     0          0      14,080
r16a  14 gates, hold margins      final        +32.5     0         +3.7      0          0      13,696
r16b  14 gates, delay cells       final        n/a       n/a       +5.1      0          0      13,496
r16c  15 gates, as a71fb96        final        +36.8     0         +3.6      0          0      13,350
r17a  15 gates, 8e311b5           stopped      +36.8     0         +3.6      0          0      13,350
r17   15 gates, 85407a6           sign-off     +36.8     0         +3.6      0          0      13,350
r18   15 gates, e3632f0           release      +36.8     0         +3.6      0          0      13,350
r19   15 gates, e3632f0           release      +36.8     0         +3.6      0          0      13,350
r20   15 gates, e3632f0           release      +36.8     0         +3.6      0          0      13,350
r21   1.1 with 95 trial gates     tree (t0)    n/a       n/a       n/a       n/a        n/a    n/a
r21   coarse terms, ce0150f       tree (t1)    +13.5     0         n/a       n/a        n/a    13,435
r21   exact selects, t1 RTL       tree (t2)    +0.7      0         n/a       n/a        n/a    n/a
r21   112 gates, 0b4c8b9          final (t3)   +22.7     0         +5.1      1 edge     0      13,079
r21   110 gates, be11ecb          final (t4)   +32.0     0         +5.0      0          0      13,317
r22   110 gates, 167f1d3          sign-off     +37.9     0         +4.2      0          0      13,317
r23   110 gates, 8c08683          release      +37.9     0         +4.2      0          0      13,317
r24a  1.2 rebuilt, 393beb0        final        +32.0     0         +5.0      n/a        n/a    13,317
r24b  1.2 with ad5b1ce tree       final        +35.0     0         +5.0      n/a        n/a    13,328
r24c  1.2 with 14777f7 tree       final        +30.0     0         +5.1      n/a        0      13,367
r24d  mended RTL, b951105         final        +19.8     0         +4.7      n/a        n/a    13,243
r24e  r24d with tap fix           final        +21.4     0         +5.1      n/a        n/a    n/a
r24   1.3, 5b03fbe                sign-off     +33.3     0         +4.0      2 edges    0      13,325
r25s  1.3, 84cb92f                stopped      n/a       n/a       n/a       n/a        n/a    13,032
r25a  one matrix a candidate      synthesis    n/a       n/a       n/a       n/a        n/a    11,075
r25b  shared remainder matrix     final        +18.9     0         +5.1      n/a        n/a    13,717
r25c  r25b, registered            final        +12.7     0         +5.0      n/a        n/a    13,721
r25   1.3, 84cb92f                sign-off     +26.3     0         +4.1      1 edge     0      13,032
r26a  partner matrix, e5aea09     final        +6.8      0         +5.1      3 edges    0      13,270
r26b  1.4, 68633da                final        +15.9     0         +5.1      3 edges    0      13,216
r26   1.4, 5efd990                sign-off     +20.5     0         +3.7      3 edges    0      13,216
r27   1.4, a391a3b                sign-off     +20.5     0         +3.7      3 edges    0      13,216
r28   placement unit alone        synthesis    n/a       n/a       n/a       n/a        n/a    n/a
r29a  join of 28-byte headers     final        +21.3     0         +5.0      4 edges    0      13,214
r29b  r29a, whole-response join   final        +12.2     0         +5.1      3 edges    0      13,330
r29   1.5, b9516ef                sign-off     +19.8     0         +4.0      5 edges    0      13,338
r30   least second path alone     synthesis    n/a       n/a       n/a       n/a        n/a    n/a
r31   1.5, 9d4aab7                sign-off     +19.8     0         +4.0      5 edges    0      13,338
====  ==========================  ===========  ========  ========  ========  =========  =====  ======

The synthesis figure of r01 is the worst path with ideal clocks and no
buffering, as synthesis reports it. The placement figures use estimated
wires. r07 is the first whole sign-off run, on a layout older than its RTL.
r08 is the layout rebuilt from the RTL of 805c48e; its figures are the
flow's final reports (hold at FF in shift mode is its worst), and its DRC
column is the router's, with sign-off's KLayout deck passing as well.
r08b is the same layout rebuilt on a fresh machine from a clean clone and
signed off with ``--record``: SIGNOFF PASS. runs/signoff.csv holds the
figures that the sign-off command wrote in that run.
A bench run added after r08b, ``+test=mac_reset_held``, failed on a design
fault, which runs/r08 records. r09 is the layout of the mended RTL, with
ten sign-off checks run on it and no whole run yet. r10 is the layout of
the same RTL with the outline fixed in the settings, every scan chain
ended by one rule, and the ECO's constraints read after extraction; its
whole sign-off run from a clean checkout renewed runs/signoff.csv. r11 is
the release run of 1.0 from a clean checkout of the record's commit, with
``--release``: SIGNOFF PASS, every figure equal to r10's. r11a, the first
try with ``--record`` and ``--release`` in one run, was refused by the
command before any check (runs/r11, first attempt). The hand-off
views and their read-back as the top level reads them have a record of
their own (runs/views_readback).

r12 is the register census and the power by class of release 1.0, before
any clock gate was added (runs/r12_census). r13a to r13d are the trial
layouts of the clock-gated RTL, each built with ``make final`` and judged by
the clock check and sign-off's power check alone (runs/r13_gating); r13d
is the configuration of release 1.1. Their hold column is the flow's final
report at FF in func mode. r13a was built from the content of a662da4 and
r13b from 6cbf416; r13c and r13d were built from 6cbf416 with the layout
and synthesis settings that 3466c53 and 84ed348 then committed, so their
content equals those commits. r14a, the first whole run from f907e2e, was
stopped in its sign-off part when CI's early run on the same commit failed
the exceptions check on a scan join that the stitch no longer made; its
layout's area is the flow's figure (runs/r14_release). r14 is the whole run of release 1.1 from a clean
checkout with ``--record``: SIGNOFF OPEN, 27 checks passed and the two
goals of the release open (runs/r14_release); its figures are sign-off's.
r15 is the release run from a clean checkout of a54a040, the commit of
r14's record: SIGNOFF FAIL on the two open goals alone, which a release
run does not accept, with the record's 24 figures equal to r14's.

r16a to r16c are the trial layouts of the hold repair and the skid gate
(runs/r16_hold_repair): r16a keeps r14's netlist with the hold margins cut
and no padding of met ends, r16b adds the kit's delay cells for hold
repair, and r16c is the release configuration of the RTL frozen at
585f2c9, built from the content of a71fb96. r16a's setup and hold are
sign-off's (``--only slack,power``), r16b's hold is the project's hold
class check, and r16c's are sign-off's func timing of a run stopped before
shift timing. r17a, the whole run of that configuration from a clean
checkout of 8e311b5 with ``--record``, built the same layout as r16c and
was stopped by a shutdown of its machine before the sign-off command had
ended. r17 is the same run again from a clean checkout of 85407a6, whose
RTL, constraints and flow equal 8e311b5's (runs/r17_release). r18, r19
and r20 are the release run from clean checkouts of e3632f0, the commit
of r17's record, each ending in SIGNOFF FAIL on the power goal alone with
the record check finding r17's figures (runs/r17_release). Only r18's
verdict line and its views are recorded, since its machine was replaced
before its logs were kept; r18 and r19 ran from clones where the command
finds no lock to compare, and r20, the release run of record, compared
it and passed the lock check.

r21 holds the trials of release 1.2 (runs/r21_gating_trials): t0, the
tree stage of release 1.1's placed netlist with a gate in front of each
planned bank; t1 and t2, the tree stage of the new RTL with coarse terms
and with exact selects; t3 and t4, layouts of the whole RTL to the final
database. The setup and hold of t1 to t4 are the flow's reports (t1 and
t2 at the tree stage, t3 and t4 final, hold at FF in func), and t1's area
is the tree stage's. r22 is the whole run of release 1.2 from a clean
checkout of 167f1d3 with ``--record``: SIGNOFF PASS, 28 checks passed,
every project check passed, and the layout equal to t4's
(runs/r22_release). r23 is the release run from a clean checkout of
8c08683, the commit of r22's record, beside the working folder so that
the lock is compared: SIGNOFF PASS, 29 checks passed with the lock and
the record's 24 figures, every project check passed, and the views built
and read back (runs/r22_release, runs/views_readback).

r24a to r24e are the trial layouts of release 1.3 (runs/r24_release,
section Trial layouts), each ``make final`` with the flow's final reports
(hold at FF in func); their DRC column is the router's where it was read.
r24 is the whole run of release 1.3 from a clean checkout of 5b03fbe with
``--record``: SIGNOFF PASS, 28 checks passed, and every project check
passed but check-utilization (runs/r24_release). Its overflow is the
global route's, 2 tracks on 2 gcell edges, which detailed routing cleared
with no violation.

r25b and r25c are trial layouts of mends of the resync candidates that
passed the bench run they were made for and missed the cell ceiling and
the cell-area goal (runs/r25_release, section Trials); their figures are
the flow's final reports. r25a, a third mend (83cb343), stopped at
synthesis, which put it past both limits; its area is the standard cells
of that netlist, without the macros. r25s is the first start of the whole
run of 84cb92f, stopped in its sign-off part after the bench check had
passed, to free the machine for r25b and r25c; its layout equalled r25's.
r25 is the whole run of release 1.3 at its second freeze (4b18f2f) from a
clean checkout of 84cb92f with ``--record``: SIGNOFF PASS, 28 checks
passed, and every project check passed but check-utilization
(runs/r25_release). Its overflow is the global route's, on one gcell edge,
which detailed routing cleared with no violation.

r26a and r26b are ``make final`` layouts of release 1.4 in working
folders, with the flow's final reports (hold at FF in func): r26a with the
resync mend alone (runs/r26_release, section Changes), r26b with all three
mends at the freeze. Their overflow is the global route's, which detailed
routing cleared with no violation. r26 is the whole run of release 1.4 from
a clean checkout of 5efd990 with ``--record``: SIGNOFF PASS, 28 checks
passed, and every project check passed but check-utilization. r27 repeats
it from a391a3b, whose bench adds a case against a mutant that survived
r26, with the same verdict and a byte-equal layout (runs/r26_release).

r28 is ``make trial-second-path``: the placement unit of 68633da, one of
its host-alignment paths, and a unit of two paths, each synthesized alone
(runs/r28_second_path). The second path alone, scaled by r27's growth from
synthesis to layout, is past the cell ceiling and the cell-area goal, so the
engine of two runs a cycle that ``+test=latency_data`` needs was not made.

r29a and r29b are ``make final`` layouts of release 1.5 in working
folders, with the flow's final reports (hold at FF in func): r29a with the
join of 28-byte headers alone, r29b with a second join of whole responses,
which was left out (runs/r29_release, section Layouts). Their overflow is
the global route's, which detailed routing cleared with no violation. r29
is the whole run of release 1.5 from a clean checkout of b9516ef with
``--record``: SIGNOFF PASS, 28 checks passed, and every project check
passed but check-utilization (runs/r29_release).

r30 is ``make trial-two-runs`` at d738960 on the RTL of b9516ef: a trial
unit with a rotator of a beat's last 12 lanes and a second partial line,
less than the second path that back-to-back 96-byte data PDUs need,
synthesized alone beside the present units (runs/r30_two_runs). Scaled by
the growth from b9516ef's synthesis to r29's layout, it is past the room
that r29 leaves below the cell ceiling and the cell-area goal, so the
engine of two runs a cycle was again not made.

r31 is the whole run of 9d4aab7, whose RTL, constraints and flow are those
of b9516ef and whose testbench adds the aligned and unaligned 96-byte data
runs outside the sign-off bench, from a clean checkout on a new machine
with ``--record``: SIGNOFF PASS, 28 checks passed, runs/signoff.csv
unchanged, the same layout figures as r29, and every project check passed
but check-utilization. It took 2 hours: 10 minutes of layout, 101 of
sign-off, in which the exceptions, clocks, constrained and sdc checks
finished after 6,040 s, and the project checks (runs/r31_release).
