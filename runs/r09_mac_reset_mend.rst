.. ===========================================================================
.. r09_mac_reset_mend.rst : layout of the mended RTL, partial sign-off
.. ===========================================================================

=============================================
r09 Layout of the mended RTL, partial sign-off
=============================================

The bench run ``+test=mac_reset_held`` failed on the frozen RTL (runs/r08,
last section). The mend (0bafc1d) marks the last beat kept at a FIFO reset
wherever it waits between the FIFO and the aligner, cuts its segment after
it, and lets the loss fall on the first segment of each connection read
after the reset. Every bench run passes on it, and the CI run of ed9734f
gave 97.71% of lines and 97.06% of branches covered and 27 of 30 mutants
(19 of 20 in control logic) caught. The layout was rebuilt from a clean
clone of ed9734f with ``make final`` (12 minutes).

Synthesis and layout
====================

Synthesis gave 88,457 cells (683 more than r08) and 14,447 registers, and
its own estimate of the layout misses 1 GHz by 10 ps with clock trees, as
before. The floorplan derived the same core, 229.662 by 153.090 um with a
keep-out of 30.51 um, at 54.06%. The stitch made 16 chains with 2 lock-up
latches, and chain 1 now passes from mac_rx_clk through fab_clk to
core_clk. As placed there are 102,656 cells at 60.21%, and the final layout
holds 106,659 cells (13,811 um2) at 62.71%, with no router violation.

The flow's final func report timed that chain's lock-up latch into the scan
data pin of a fab_clk flop as a functional crossing of 80 ps:

.. code-block:: text

   Startpoint: scan_lockup_1_0 (negative level-sensitive latch clocked by mac_rx_clk)
   Endpoint: u_ahb.read_data_q[24]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by fab_clk)
           -172.50   slack (VIOLATED)

The two clocks share no functional path, so the func constraints now bound
them as the flow constraints do (35592c4), and the final stages were run
again. The CI run of that commit then failed the exceptions check of its
early run, because the bound in the other direction matched no path, and
only the mac_rx_clk to fab_clk direction is kept (c7cb8ef). The early run
on the same placed design then passed exceptions, constrained and sdc. The
final stages of r09 ran with both directions, which changes no path. The following table gives the flow's final reports, in ps, at the
slow corner for setup and the fast corner for hold.

=====================  ==========  ==========  ==========  ==========
Final report           core_clk    fab_clk     mac_rx_clk  scan_clk
=====================  ==========  ==========  ==========  ==========
func setup, r08        +19.8       +247.2      +587.1      n/a
func setup, r09        +27.3       +221.3      +549.5      n/a
func hold FF, r08      +14.6       +22.1       +11.1       n/a
func hold FF, r09      +15.8       +16.9       +11.6       n/a
shift hold FF, r08     n/a         n/a         n/a         +5.9
shift hold FF, r09     n/a         n/a         n/a         +5.3
=====================  ==========  ==========  ==========  ==========

The project's own checks (``make checks``) all passed, and each refused its
bad input again: skew 44.1, 1.2 and 30.8 ps, insertion delay 329.1 ps on
core_clk and 304.4 ps on fab_clk, hold buffers 4.65% of the cell area,
SLVT 10.1% of the cells, 54.06% at the floorplan, Gray pointer bits at most
296.9 ps, every control output known after reset in RTL and netlist, and a
pattern through each of the 16 chains.

Sign-off
========

The sign-off command ran on this layout with ``--only`` for ten checks
(6 jobs, 16 minutes). Nine passed and crossings failed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 109 s
   FAIL  crossings    6 of 8 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  electrical   13 of 13 items passed, 915 s
   PASS  gatesim      24 of 24 items passed, 926 s
   PASS  slack        36 of 36 items passed, 937 s
   PASS  corners      11 of 11 items passed, 942 s

placement and parasitics passed as well. gatesim includes the run
``+test=mac_reset_held`` on the synthesized and the final netlist. Worst
setup slack was +34.3 ps (func, SS) and worst hold slack +1.5 ps (shift,
FF), against +29.0 and +9.3 ps in r08, so the hold margin in shift mode is
now thin. Chain 0 now ends on the second stage of the read pointer's
synchronizer, u_ingress_write.u_read_gray_sync.settled[5], and its path to
scan_out[0] had no [[crossing]] entry, while the entry for the old end
matched nothing. The entry was renamed (0840b24), and crossings then passed
alone on the same layout, 8 of 8.

Not run on this layout: lock, design, bench, coverage and mutants (the CI
runs them on the RTL), and rtl, macros, grid, routing, power, ir, drc,
lvs, clocks, sdc, constrained, exceptions, goals and record. The whole
sign-off run, with ``--record``, is the next step, so this layout is not
signed off. The early run of the sign-off command on the placed design
gives 16 exceptions, against 14 in runs/signoff.csv, which is beyond the
record check's 2%. signoff/pending lists it until that run renews the file.
doc/pfe_layout.png shows this layout (``make picture`` on its final DEF).
