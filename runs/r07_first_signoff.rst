.. ===========================================================================
.. r07_first_signoff.rst : first whole sign-off run
.. ===========================================================================

=============================
r07 First whole sign-off run
=============================

The first whole ``signoff run signoff/pfe.toml`` was started on the final
layout of the flow (routed, ECO stage, GDS) while the RTL was still
changing. Its netlist was synthesized from the working tree of about 21:50
on the day, before the scanner's reach rule and the lost-step fix (805c48e),
so the layout is older than the RTL that the run compares it with. The run
had not finished when this record was written: drc, gatesim, mutants,
clocks, sdc, constrained, exceptions and the project checks were still
running.

The following table gives the checks that had reported.

============  ======  ====================================================
Check         Result  Report's line, or cause
============  ======  ====================================================
lock          PASS    2 of 2
size          PASS    2 of 2
design        PASS    14 of 14
placement     PASS    4 of 4
equiv         PASS    6 of 6, compared with scan_en = 0
lvs           PASS    7 of 7, macros as black boxes
grid          PASS    7 of 7
coverage      PASS    3 of 3
bench         PASS    17 of 17
electrical    PASS    13 of 13
parasitics    PASS    3 of 3
slack         PASS    36 of 36, SRAM paths estimated from typical views
corners       PASS    11 of 11
routing       PASS    5 of 5
macros        PASS    15 of 15
structure     FAIL    latch: scan_lockup_15_0, scan_lockup_1_0 not listed;
                      unread_input: ahb_htrans[0] not listed
crossings     FAIL    7,786 crossings with no [[crossing]] entry
rtl           FAIL    7,659 of 13,994 registers' next states differ
power, ir     ERROR   the workload fails on the final netlist
============  ======  ====================================================

Causes and fixes: the lock-up latches and HTRANS[0] are now listed under
[[allow]] with their reasons, and the crossings have their schemes, with
core_clk and fab_clk declared related (b15d102). The rtl failure and the
workload failure on the final netlist follow from the layout being older
than the RTL and the bench; they need a layout rebuilt from the present RTL,
which this session did not reach. IR drop was therefore not measured.
