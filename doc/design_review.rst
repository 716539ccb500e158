.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

=========================
putrajaya-pfe plan review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by a second reading of the plan.
Each finding below has a concrete failing case. Runs named ``test=...`` are
runs of the top-level testbench (tb/README.rst).

1 First review
==============

The following table lists the findings of the first review.

====  ===============================================  ========  ==================================================  ===================================
ID    Failing case                                     Severity  Fix, or reason for none                             Test or run
====  ===============================================  ========  ==================================================  ===================================
R1    Back-to-back 24-byte CapsuleResp PDUs put two    serious   a run ends before every header start, so a beat     test=short_pdus: 60 CapsuleResp
      header starts in one beat; one header a beat                with two header starts takes two cycles; waiting    without digests and 52 with
      loses headers                                               goes back to the FIFO by valid and ready            header digests in one segment
R2    32-byte C2HData at lane 4 gives three link       serious   no credit reservation at the FIFO read; the link    test=credits: credit pulsed every
      beats a beat and overflows a reservation                    register takes one credit a beat and stalls the     other cycle, credit assertions
      scheme                                                      pipeline through valid and ready
R3    A, B, A segments read a stale context; an AHB    serious   the context is read and written only at the         test=forwarding: A-B-A and
      write during A is lost                                      aligner's stage, with a write-back buffer that      A-B-C-A after a credit stall, AHB
                                                                  reads check; AHB writes merge into the newest       consumer offset write during A
                                                                  copy
R4    One side of the FIFO reset while the other       serious   the FIFO is reset as a whole by a four-phase        test=resets: each reset alone in
      reads stale entries or a mixed Gray pointer                 handshake; pointers held at zero until both sides   mid-traffic at several phases,
                                                                  have seen both edges                                AHB access right after release
R5    Data digest wrong for runs of 1 to 3 bytes       serious   remainder bytes past the last lane pass to the      test=digests: DATAL 33 to 37,
                                                                  result shifted right by 8n, outside the matrix      segments of 1,441 to 1,443 bytes
R6    An idle connection holds the scanner; a new      serious   release on bounds in owner beats and in cycles,     test=scanner: loss on connection
      connection on its ID is restored from the old               and at once on a setup write; a queue in arrival    3 then silence, loss on 9; setup
      candidate                                                   order                                               write to 3 while it owns it
R7    Rotators hold bytes and extra link beats push    serious   data flows unrotated to placement, whose merge      test=latency: both MAC word
      the latency past 24 cycles                                  waits at most two cycles; ring packing and end      phases, C2HData end with two and
                                                                  slots keep one link beat an input beat              eight responses, latency assertion
R8    DMA credit count not stated                      serious   one credit a link beat; the specification derives   test=workload and test=credit_15:
                                                                  a six-cycle loop and a minimum of 16 credits        16 and 15 credits
                                                                  (section 6.3)
R9    Throughput figure depends on segment lengths     serious   the workload uses 1,460-byte segments; a second     test=workload: FIGURE
                                                                  figure gives the engine's own rate                  beats_per_cycle and
                                                                                                                      engine_beats_per_cycle
R10   East outputs against the insertion delay         none      port budgets count from the mean clock arrival,     sign-off timing in func at every
                                                                  so the insertion delay does not enter them          corner, port-register window
R11   Hold at the SRAM pins                            minor     SRAM clock pins hang about 30 ps ahead of their     hold report on every SRAM input
                                                                  launching registers                                 after the clock tree, before hold
                                                                                                                      repair (4_cts_sram_hold.rpt)
====  ===============================================  ========  ==================================================  ===================================

2 Second review
===============

The second reading of the plan gave six more cases. The following table
lists them with their state in this design.

====  ===============================================  ========  ==================================================  ===================================
ID    Failing case                                     Severity  Fix, or reason for none                             Test or run
====  ===============================================  ========  ==================================================  ===================================
S1    Segment S2 of a connection reads the context     serious   fixed by the change of R3: only the aligner's       test=forwarding with one-beat
      before S1's write-back and after S1 leaves a                stage reads and writes framing state, so there is   segments back to back
      four-deep forwarding store; one-beat segments               no forwarding store to outrun or overflow
      overflow the store
S2    A FIFO reset drops complete segments while the   serious   one loss-pending bit per connection, all set by     test=resets: MAC reset alone with
      context keeps the old position, so later bytes              a FIFO reset handshake and by a core reset; the     complete segments in the FIFO
      are placed 1,460 bytes low                                  next segment of each connection truncates and
                                                                  resynchronizes
S3    Consumer offset returns release the scanner,     serious   only setup writes (words 0 and 1) release the       test=scanner: consumer offset
      so a connection never resynchronizes                        scanner; consumer offset writes merge only          writes every PDU during resync
S4    Asynchronous reset assertion reaches             serious   plain two-flop reset synchronizers without          test=resets, and the crossings
      synchronous logic untimed and can corrupt an                asynchronous clear, so assertion is synchronous     check of sign-off on the reset
      SRAM write                                                  too                                                 scheme
S5    Two PDUs end in one ring beat with one status    serious   two end slots on the link, each with valid, lane    test=short_pdus checks both slots
S6    Credit ownership after a core reset undefined    serious   dma_link_up, low in reset and 32 cycles after; the  test=resets: core reset alone with
                                                                  count starts at zero and the DMA engine grants      beats in the DMA buffer
                                                                  its free places afresh
====  ===============================================  ========  ==================================================  ===================================

3 Review of the r09 layout
==========================

A reading of the r09 layout and its records, with nothing run, gave four
cases. Each was then shown with a report or a run. The following table
lists them.

====  ===============================================  ========  ==================================================  ===================================
ID    Failing case                                     Severity  Fix, or reason for none                             Test or run
====  ===============================================  ========  ==================================================  ===================================
L1    Sign-off's shift hold at FF (+1.5 ps) is 4 ps    serious   the ECO stage and the mode reports extract the      runs/r10, side-by-side table of
      below the flow's (+5.3 ps), so the ECO's                    wires before reading the constraints, so the port   the worst path; r10 sign-off hold
      margin does not cover sign-off                              budgets' reference register is chosen as sign-off   +9.8 ps
                                                                  chooses it; hold margin 5 ps in func, 8 in shift
L2    Chain 0 ends on a synchronizer stage picked by   serious   every chain ends on a core_clk flop that is no      layout check (refuses r09's placed
      the placement, and the crossing entry that                  synchronizer stage and launches no crossing         DEF); r10 crossings 7 of 7 with no
      names it fails on the next layout                           (specification, section 7.2); the entry is gone     scan_out entry
L3    One hold figure stands for four classes of the   moderate  check-hold-classes gives the worst hold of each     make checks; r10 table in runs/r10
      specification in two modes at two corners                   class in each mode and corner on the extracted      and README
                                                                  final layout
L4    IR drop, power, DRC and LVS in the README come   moderate  the whole run of r10 gives every figure of the      runs/r10, runs/signoff.csv
      from r08b, an older RTL                                     README's table at one commit
====  ===============================================  ========  ==================================================  ===================================

4 Review of the clock-gating plan
=================================

The plan for release 1.1 (clock gates on the register banks, section 7.3 of
the specification) was reviewed as the first plan was. The following table
lists the findings.

====  ===============================================  ========  ==================================================  ===================================
ID    Failing case                                     Severity  Fix, or reason for none                             Test or run
====  ===============================================  ========  ==================================================  ===================================
R12   Release 1.0 reached 348.4 ps of core_clk         serious   each gate is cloned by region, one ICGx5 copy for   trial trees r13 (insertion and
      insertion against 350. A gate at the centre of              at most 16 flops, and drives them with no buffer    skew per domain before the RTL was
      its bank with its own subtree adds a cell stage             below it in place of a leaf buffer; early copies    kept); make check-clocks on the
      to every gated flop, and the ungated sinks are              get delay buffers at their clock input; gates go    final layout of the whole run
      padded to the same target                                   only on banks that hold in most cycles
R13   Mid-PDU, late credits stall the section that     serious   every gate's enable is exactly the hold mux's       test=credits and test=digests on
      holds the digest stage for two cycles with the              select of release 1.0, stall and reset terms        RTL and both netlists (sign-off
      beat's valid high; a gate opened by valid alone             included; the digest stage's enables are deeper     bench and gatesim); the
      loads the same update three times and reports a             than two levels, so it keeps its hold muxes         equivalence proof (equiv, rtl)
      bad data digest
R14   A plain OpenSTA session in shift leaves the      medium    cause: with SE held at 1 a conditional fall arc of  make checks (check-gate-liberty,
      flops behind a gate unclocked, so project                  the ICG's Liberty is true, and OpenSTA turns off    check-hold-classes count clocked
      figures in shift cover only the ungated flops              the unconditional CLK to GCLK arc as its default;   registers); make views-readback
      and gated chain ends have no timed path                    the project's sessions read a Liberty copy without  with all 32 scan ports timed;
                                                                 the GCLK conditions, count clocked registers        layout check (chain ends ungated)
                                                                 against the netlist, and every chain begins and
                                                                 ends on an ungated flop
====  ===============================================  ========  ==================================================  ===================================

5 Reading of release 1.1's layout
=================================

A reading of the census and of r14's layout logs, after the whole run of
release 1.1, gave two cases. Each was shown with a run (runs/r16).

====  ===============================================  ========  ==================================================  ===================================
ID    Failing case                                     Severity  Fix, or reason for none                             Test or run
====  ===============================================  ========  ==================================================  ===================================
C1    The scanner's skid register, 279 flops that      moderate  u_skid_clock_gate, whose enable is the 1.0 hold     make bench (12 of 12); the
      load in 1.81% of the cycles with an enable of              mux's select, two cells after registers as          equivalence proof; census of the
      two cells, meets every rule of section 7.3 but             mapped; the FIFO reset mark keeps its hold mux      new RTL; whole run r17
      has no gate
C2    Hold repair pads ends that already meet its      moderate  hold repaired to its margin alone (4, 3, 3 and 5    trial layouts t1 to t3 of r16;
      margin: 4,430 of r14's 11,348 hold buffers were            ps by stage) with the kit's delay cells allowed     sign-off slack of t1 (+3.7 ps in
      added with no end missing, and the 10 ps margin            for hold repair alone; cell area 14,080.1 to        both modes); whole run r17;
      of the tree stage carried to sign-off (+10.2               13,350.1 um2 on the release configuration           make check-hold-classes
      ps), 879 um2 of the cell area
====  ===============================================  ========  ==================================================  ===================================

6 Review of release 1.2's plan
==============================

The plan for release 1.2 (gating judged by the enable's timing, section 7.3
of the specification, with the costing of section 7.4) was reviewed as the
earlier plans were. The following table lists the findings.

====  ===============================================  ========  ==================================================  ===================================
ID    Failing case                                     Severity  Fix, or reason for none                             Test or run
====  ===============================================  ========  ==================================================  ===================================
R15   A coarse term that misses a loading branch       serious   no bank is split: at the trial tree t2 every        trial t2 (runs/r21); test=credits
      keeps a queue entry's gate closed while it is               exact select kept 31.8 ps or more at each copy,     and test=credit_15 on RTL and both
      written as the place after the write pointer,               so every gate takes its bank's exact select and     netlists (bench, gatesim); the
      or a write-back entry's gate while it is                    no coarse term exists; coarse terms built first     equivalence proof; make
      written as the tail with its valid still 0                  (trial t1) were proved by make coarse-proof,        coarse-proof-bad fails on a queue
                                                                  which stays for a later split                       with a branch left out
R16   A sideband enable of the port's valid and        serious   each entry's enable is its write as the RTL makes   test=workload, test=latency and
      ready clocks the entry at acceptance with the               it, one mac_rx_clk cycle after acceptance: held     test=resets on RTL and both
      old held word, so a lone beat after an idle                 valid, not held, not in reset, and the write        netlists (bench, gatesim)
      cycle reaches the core with the previous                    pointer at the entry; the port takes no part
      beat's fields
R17   The saving of 7.4 counted 5,644 flops at 1       serious   the costing table of 7.4, made before the RTL       costing in specification 7.4;
      GHz; the sideband runs at 390.625 MHz, copies               change, costs each bank at its own clock and open   power by class of trial t3 and of
      cost 0.8 mW, and the measured trial of 1.1                  share, scales the model by 1.1's measured trial,    the whole run r22 (runs/r21, r22)
      saved two thirds of its model                               and gates every bank whose saving clears its
                                                                  copies twice, the beat stages included
R18   About a hundred new copies and an upper          medium    a trial tree of the 1.1 netlist with the planned    make trial-tree on 1.1 (t0 of
      scanner gate may move core_clk insertion by                 copies before the RTL changed moved the latest      runs/r21); trial layouts t3 and
      more than the 26.4 ps that 1.1 kept                         flop by 0.8 ps; the new RTL's tree then reached     t4; make check-clocks on the
                                                                  350.6 ps, so the trees now stop at the gates and    final layout of the whole run r22
                                                                  the top is shortened (SLVT port buffer and clock
                                                                  mux, BUFx16f root); no upper scanner gate
====  ===============================================  ========  ==================================================  ===================================

7 Reading of release 1.4
========================

A change of the engine's rate, which the latency bound for short data
PDUs would need, was costed against the limits before any RTL was written.
The following table gives the case.

====  ===============================================  ========  ==================================================  ===================================
ID    Failing case                                     Severity  Fix, or reason for none                             Test or run
====  ===============================================  ========  ==================================================  ===================================
C3    Back-to-back 96-byte C2HData PDUs with both      serious   none: two runs a cycle need a second host-          test=latency_data,
      digests at line rate on eight connections                  alignment path; one cut down to a beat's last       test=latency_data_aligned and
      offer 1.31 runs a cycle to an engine of one,               12 lanes with a second partial line is 2,502        test=latency_data_unaligned
      so beats wait up to 220 to 231 cycles against              cells and 275.1 um2 in synthesis, more than r29     under make bench-misses (worst
      the bound of 24 (R7)                                       leaves below the cell ceiling and the cell-area     220, 228, 231); make
                                                                 goal; unaligned data need more than one link        trial-second-path (r28) and
                                                                 beat a cycle                                        make trial-two-runs (r30)
====  ===============================================  ========  ==================================================  ===================================
