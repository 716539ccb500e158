.. ===========================================================================
.. r16_hold_repair.rst : hold repair and the scanner's skid gate
.. ===========================================================================

================================================
r16 Hold repair and the scanner's skid gate
================================================

r16 reads where release 1.1's standard-cell area went after r14 and r15
and takes three trial layouts of it. Each ran to the final database with
``make final`` from a clone of the repository at the stated change, with
8 threads; the sign-off figures come from the sign-off command run with
``--only`` on that build, and the hold classes from ``make
check-hold-classes``. Nothing here is a whole sign-off run.

Where the area went
===================

The layout of r14 (bd34987, rebuilt here with the same figures: 14,080.1
um2, 109,109 cells) holds 11,348 hold buffers of 878.8 um2, 6.24% of the
standard-cell area, against 701 um2 in release 1.0. Its stage logs give
where they came from:

======================  ======================  =============  ===========================
Stage                   Hold margin             Buffers added  Ends that missed the margin
======================  ======================  =============  ===========================
Clock tree              10 ps, placement wires  6,573          7,042
Global routes           5 ps                    1,719          9
ECO, func               5 ps, extracted wires   1,766          0
ECO, shift              8 ps, extracted wires   945            3
======================  ======================  =============  ===========================

In the three later stages the router padded ends that already met the
margin, for coupling and variation that the sign-off timer does not model
(tools/layout_hooks.tcl): 4,430 buffers with nine ends missing. The
sign-off hold of r14 was +10.2 ps at the least, on top of the 8 ps hold
uncertainty of the constraints, so every end carried about the clock-tree
stage's 10 ps margin to sign-off. The repair used BUFx2 and BUFx4, since
the flow barred every cell of the kit with an xp drive, the delay cells
HB1xp67 to HB4xp67 among them. At the fast corner HB4xp67 gives 33.8 ps
in 0.102 um2 and BUFx2 12.8 ps in 0.073 um2, about twice the delay per
um2.

The area report of r14 splits the 14,080.1 um2 into 5,267.3 um2 of
registers, 6,599.1 of logic, 1,169.0 of buffers and inverters, 878.8 of
hold buffers, 96.7 of clock buffers and 69.3 of clock gates.

Trial layouts
=============

=====  ==========================================  =========  ========  ========  =========  ========  ========
Trial  Change                                      Cell area  Hold      Hold      Setup      Hold      Power
                                                   um2        buffers   um2       sign-off   sign-off  mW
=====  ==========================================  =========  ========  ========  =========  ========  ========
r14    release 1.1 as signed off                   14,080.1   11,348    878.8     +33.5      +10.2     137.43
t1     margins 4, 3, 3 and 5 ps, no padding of     13,695.9   5,817     489.2     +32.5      +3.7      137.15
       ends that meet them (netlist of r14)
t2     t1 and the delay cells for hold repair      13,496.1   3,288     263.6     n/a        +5.1      n/a
t3     t2, the skid gate, synthesis seed 2         13,350.1   3,545     294.9     +36.8      +3.6      r17
=====  ==========================================  =========  ========  ========  =========  ========  ========

t1 keeps r14's synthesized netlist and placement and changes the clock
tree stage on. Its sign-off hold, +3.7 ps, is the least over func and shift
at FF, and its setup is +32.5 ps at SS (``--only slack,power``). t2's hold
is the project's hold-class check, whose least class was +5.1 ps (func and
shift, FF); every class kept a positive slack: core to fab +12.6, fab to
core +14.4, SRAM inputs +8.2, lock-up joins +22.6 ps. t3 is the release
configuration; its sign-off figures come from ``--only
slack,power,clocks,electrical,crossings``: crossings passed (7 of 7), and
func timing gave +36.8 ps setup at SS and +3.6 ps hold at FF. The run was
stopped there, before shift timing and power, for the whole run r17 from a
clean checkout, which builds the same layout from the committed scripts.

The scanner's skid register
===========================

The census of release 1.0 and of 1.1 (runs/census_1.1.txt) lists the
scanner's skid register, 279 flops, loading in 1.81% of the workload's
cycles, with an enable of two gates after registers:
``~skid_valid & (u_framer.u_aligner.skid_valid & output_valid)``. It met
every rule of specification section 7.3 and was left out of release 1.1's
list of banks. It now has its own gate, u_skid_clock_gate, with the FIFO
reset mark, which loads on a wider condition, kept on its hold mux. In the
mapped netlist the enable is a NAND2 and a NOR2 after the registers and
their inverters. The bench passed (12 of 12 runs of ``make bench``).

The ingress sideband was tried as well: its 64 entries of 17 flops load in
1.16% of the mac_rx_clk cycles, and with the entry select kept predecoded
beside the pointer, eight groups by eight entries, the enable is the AND of
seven register outputs, two levels of four-input cells. Synthesis mapped it
as five levels of two-input cells (NAND2, AND4, NAND2, NAND2, NOR2), so the
bank breaks the rule of section 7.3 as the mapped netlist counts it, and the
change was not kept. Its trial layout, with the old margins, drew 136.94 mW.

Synthesis draws
===============

Synthesis falls into two groups about 250 um2 apart by seed
(tools/README.rst). The following table gives the draws of the changed
RTL, as synthesis reports them with the macros' 7,490.6 um2.

==========================================  ==========  ==========  ==========
RTL                                         Seed 0      Seed 1      Seed 2
==========================================  ==========  ==========  ==========
6cbf416 (release 1.1 of r14)                18,553      18,288      18,288
sideband and skid gates                     18,214      18,510      18,214
skid gate                                   18,256      18,311      18,248
==========================================  ==========  ==========  ==========

Seed 2 is kept for the skid-gate RTL as the smallest draw.
