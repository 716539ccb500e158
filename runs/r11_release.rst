.. ===========================================================================
.. r11_release.rst : release run of pfe 1.0
.. ===========================================================================

====================
r11 Release run, 1.0
====================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of 54f9295, the commit that holds the record of r10, then ``make
views`` and ``make views-readback``. The layout was built afresh in that
checkout in 9 minutes and came out as r10's: 102,620 cells as placed,
1,720 cells of hold repair at the tree, and the same final reports. With
``--release`` the command compares the run's figures with runs/signoff.csv
and allows nothing open, and signoff/pending was empty.

Sign-off
========

The sign-off part took 89 minutes (5,360 s), and ``make signoff`` ended
with exit 0 after 1 hour 41 minutes. The command ended with these lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  gatesim      24 of 24 items passed, 1747 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  mutants      2 of 2 items passed, 2136 s
   PASS  sdc          25 of 25 items passed, 5360 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found each of the 22 figures equal to r10's, and the
report marks the run as a release. Every figure of the README's tables is
therefore the same in r10 and r11: setup +29.2 ps (func, SS), hold +9.8 ps
(shift, FF), 137.37 mW on the workload and static drops of 2.01% on VDD
and 1.61% on VSS (estimates, from the SRAMs' typical models), 13,922 um2
of cells on a die of 36,831 um2. The project's checks (``make checks``)
passed on the same build with r10's figures: skew 63.7, 2.2 and 17.2 ps,
insertion delay 348.4 and 309.9 ps, hold buffers 5.04%, SLVT 9.0%,
utilization 54.06%, Gray pointers 305.4 ps at most, every hold class
positive (least +10.3 ps), no unknown control output after reset, and 16
of 16 chains shifting.

The following excerpts of the project's reports on the same build back
the hold classes and the clock figures of the README (hold by class,
columns up to the endpoint count; clock check at the slow corner, no
derates).

.. code-block:: text

   class        mode   corner  slack_ps endpoints
   core_to_fab  func   slow       +98.3        37
   fab_to_core  func   slow      +104.1       139
   sram_inputs  func   slow       +80.7      1196
   scan_lockup  func   slow       +45.2         4
   all          func   slow       +29.5     30459
   core_to_fab  func   fast       +42.2        37
   fab_to_core  func   fast       +33.1       139
   sram_inputs  func   fast       +18.4      1196
   scan_lockup  func   fast       +20.4         4
   all          func   fast       +10.3     30459
   core_to_fab  shift  slow       +86.0        35
   fab_to_core  shift  slow       +80.1       138
   sram_inputs  shift  slow       +80.7      1196
   scan_lockup  shift  slow       +45.2         6
   all          shift  slow       +29.5     30514
   core_to_fab  shift  fast       +27.2        35
   fab_to_core  shift  fast       +26.9       138
   sram_inputs  shift  fast       +18.4      1196
   scan_lockup  shift  fast       +20.4         6
   all          shift  fast       +10.3     30514

   domain         flops    min_ps   mean_ps    max_ps   skew_ps
   core_clk       12700     284.7     303.0     348.4      63.7
   fab_clk           88     307.8     308.7     309.9       2.2
   mac_rx_clk      1659     208.6     214.4     225.7      17.2

   pass  hold buffers 5.04% of the standard-cell area (limit under 10%)
   pass  SLVT 9.0% of the cells (limit 35%)
   pass  floorplan utilization 54.06% (target 54%, within 1 point)
   worst Gray pointer delay 305.4 ps

First attempt
=============

The release was first tried with both flags in one run, ``make signoff
SIGNOFF_FLAGS="--record --release"``, from a clean checkout of f7a878e.
The layout was built, and the command stopped before any check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That decided the order: r10 wrote the record with ``--record`` alone, the
record was committed (54f9295), and r11 ran ``--release`` from that
commit. The Makefile's comment and the README now say so.

Views
=====

``make views`` took 7.5 minutes and ``make views-readback`` 5 minutes. The
read-back gave the table of runs/views_readback line for line: the
abstract equal to the die with every pin on its edge and layer and the
keep-out blocked on M1 to M9 and V1 to V8, the four hand-off constraint
files read in fresh OpenSTA sessions with no warning, and the model within
3.7 ps of the block at every one of the 24 port checks. Each check refused
its bad input in the same run (an abstract 1 um narrower, and constraints
that source the sign-off helper).

Not checked
===========

The DRC deck ran on 77 of the die's 384 windows, as the command draws
them. The SRAMs have no layout and typical-only models, so LVS takes them
as black boxes and every figure that rests on them is an estimate. The
views were not read into a real chip. doc/integration.rst, section 9,
lists the rest.
