.. ===========================================================================
.. r13_gating.rst : trial trees and trial layouts of the gated RTL
.. ===========================================================================

=====================================================
r13 Trial trees and trial layouts of clock gating
=====================================================

r13 takes the clock gates of release 1.1 to trial clock trees and trial
layouts before the RTL was kept. The trees were built by the flow's tree
stage (flow/pfe_cts.tcl) on release 1.0's placement, with its nine gates,
and then on the placements of the gated RTL. Each gated layout ran to the
final database with ``make final`` from a clone, and was then judged with
``make check-clocks`` and the sign-off command's power check alone
(``--only power``, workload at TT). Power is sign-off's figure, with the
60 mW of SRAM figures. The split by class comes from ``make
power-classes`` on each run's report. Nothing here is a whole sign-off run.

Gates as leaf drivers
=====================

Release 1.0's gates sit inside the tree, each with a subtree below it, so
its gated flops had one cell stage more than the others. Its latest core_clk
flop, ``u_resync.partial[228]``, was reached through the clock mux, four
buffers, the gate and two more buffers at 348.4 ps. The trial trees below
were built on release 1.0's placement (figures of the tree stage's report
at SS, before routing).

=====  ===========================  ========  ========  ========  ============
Tree   Gates                        Mean ps   Max ps    Skew ps   Hold cells
=====  ===========================  ========  ========  ========  ============
1.0    one gate, subtree below      296.4     341.2     61.6      1,720
t1     24 flops a copy, ICGx4,      303.3     343.7     58.3      7,218
       trees on the mux outputs
t2     16 flops a copy, ICGx5,      301.5     330.9     45.9      5,923
       trees on the mux outputs
t6     16 flops a copy, ICGx5,      304.1     329.4     35.9      1,570
       builder balances gates
=====  ===========================  ========  ========  ========  ============

Built on the mux outputs alone (``-clk_nets``), the tree left each copy's
flops 18 ps late on average and quadrupled hold repair. Left to balance the
copies itself, the builder placed 2,327 of the 2,564 gated flops directly
under a copy, and a buffer below the rest, which the flow now takes out.
The flow therefore clones every gate by region before the tree, lets the
builder balance the copies against the leaf buffers, removes any buffer
below a copy and pads a copy that comes 15 ps or more early. On the first
gated layout that padding took the tree stage's skew from 52.9 to 44.5 ps.

Gated layouts
=============

The following table gives the gated layouts. Insertion and skew are from
``make check-clocks`` at SS on the extracted final layout, setup from the
flow's final report at SS, area from its area report.

======  =================================  =========  ======  =======  ========  ==========  =========
Layout  RTL and gates                      Insertion  Skew    Setup    Power     Cell area   Hold area
                                           ps         ps      ps       mW        um2         um2
======  =================================  =========  ======  =======  ========  ==========  =========
r11     release 1.0, 9 gates               348.4      63.7    +22.1    137.37    13,921.5    701.3
a       15 gates, all banks within two     327.5      73.1    +28.7    138.04    13,818.8    620.1
        two-input gate levels, 16 a copy
b       14 gates, two cell levels, banks   311.8      45.7    +32.1    137.62    14,167.6    852.1
        that hold in half the cycles, 16
c       as b, 32 flops a copy (ICGx8DC)    301.7      39.5    +23.7    137.51    14,215.0    818.0
d       as c, synthesis seed 1             315.0      53.3    +10.1    137.45    13,935.3    803.1
======  =================================  =========  ======  =======  ========  ==========  =========

Layout a gated the ingress read output and skid registers and the scanner's
beat bases as well, which load in 98% of the cycles (runs/census_1.0.txt).
Its clock network drew 7.13 mW against release 1.0's 5.92 mW, and its
registers 0.52 mW less: the copies' clock pins and their branches cost
more than the few held edges saved. Those gates were taken out, and the
rule of section 7.3 of the specification (a bank must hold in at least half
of the cycles) came from this layout. Layouts b to d carry the release
RTL, with 14 gates and 2,961 flops behind them. The following table splits
the power of layout d against release 1.0.

================  =========  =========
Class, mW         r11        d
================  =========  =========
Registers         15.77      15.24
Clock tree        5.92       6.61
Clock gates       0.00       0.07
Other logic       7.69       7.55
SRAMs             107.98     107.99
All               137.37     137.45
================  =========  =========

Layout d is the release configuration. Copies of 32 flops cost less clock
power than copies of 16 and shortened the tree, and synthesis seed 1 gave
a smaller netlist than seed 0 (tools/README.rst). A tree built with
buffers up to BUFx12f alone, to spend the regained insertion margin on
power, drew 9% more clock power by the estimate of its tree stage (3.97
against 3.63 mW at SS), and a tree up to BUFx8 missed the insertion limit,
so the tree keeps its buffers.

Clock-gating checks
===================

On layout c, a session of the project's check library with the func
constraints and extracted wires gave the worst setup at a gate's enable of
+111.4 ps at SS (``u_resync.u_scan_clock_gate.u_icg_copy2``) and the worst
hold of +67.3 ps at FF (``u_resync.g_candidate[0].u_candidate.
u_control_clock_gate.u_icg``), over all 99 gate cells.

Shift-mode gap
==============

A plain OpenSTA session of release 1.0 in shift left the 2,564 flops behind
its gates unclocked (11,900 of 14,464 registers clocked), while sign-off's
timer and the place-and-route timer clock them. The cause was shown on a
case of one gate and one flop (tests/cases/icg_held_enable.v and .sdc) in
plain ``sta`` with SE held at 1:

.. code-block:: text

   sta_cond_default_arcs_enabled = 1
   report_edges:           CLK -> GCLK combinational / Disabled by constant
                           ^ -> ^ 14.50:15.35 / v -> v 14.65:15.34
                           Condition: ENA+(!ENA*SE) / v -> v 14.40:15.08
   report_disabled_edges:  u_icg CLK GCLK constant SE=1
   u_flop/CLK:             arrival_max_rise -INF, arrival_max_fall 515.08

The ICG cells' Liberty gives CLK to GCLK one arc with both edges and two
falling arcs under ``when`` conditions. With SE held at 1 the condition
``ENA+(!ENA*SE)`` is true, and OpenSTA 3.1.0 turns off the unconditional
arc as that condition's default, so only a falling edge passes the gate.
Setting ``sta_cond_default_arcs_enabled`` to 0 turns off more arcs, not
fewer. The fault is in how OpenSTA reads these arcs, not in the
constraints, so the project's own sessions read a run-time copy of the
kit's SEQ Liberty without the ``when`` and ``sdf_cond`` lines of the GCLK
timing groups (flow/pfe_gate_liberty.tcl). With it, 14,464 of 14,464
registers are clocked in both modes. Every project script that times shift
now counts its clocked registers against the netlist and fails on a
shortfall, ``make check-gate-liberty`` fails on the kit's own Liberty, and
the read-back times all 32 scan ports (runs/views_readback). The chip's
note is in doc/integration.rst, section 1.3.

Goals
=====

Every layout met the insertion limit with 20 ps or more to spare, where
release 1.0 had 1.6 ps. None met the power goal of 133.0 mW or the area
goal of 13,500 um2, and none came out below release 1.0 in power. Section
7.4 of the specification derives why: under the gating rules only 397
flops beside the scanner's are gated, saving about 0.5 mW, and the
scanner's gates cost about as much as leaf copies. Both goals stand in
signoff/pending with these figures. Synthesis draws of one RTL differ by
280 um2 after layout, more than gating moves the area.
