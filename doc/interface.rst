.. ===========================================================================
.. interface.rst : ports, registers and link behaviour of pfe
.. ===========================================================================

==============================
putrajaya-pfe interface
==============================

This document gives what is seen at the ports and registers of ``pfe``.
Together with the specification (doc/spec.rst) it is complete enough to
write a testbench from. Byte 0 of any bus is bits 7:0, and a lane is a byte
position within a beat.

1 Ports
=======

1.1 Clocks, resets and scan
---------------------------

The block has four clock inputs and three active-low reset inputs. The
following table lists them with the scan ports.

=================  =====  =====  ===========================================
Port               Dir    Width  Description
=================  =====  =====  ===========================================
core_clk           in     1      core clock, 1.0 GHz
fab_clk            in     1      fabric clock, 500 MHz, 2:1 with core_clk,
                                 rising edges aligned
mac_rx_clk         in     1      MAC receive clock, 390.625 MHz, asynchronous
scan_clk           in     1      tester clock, 100 MHz, shift mode only
core_rst_n         in     1      core domain reset, asynchronous input
fab_rst_n          in     1      fabric domain reset, asynchronous input
mac_rx_rst_n       in     1      MAC domain reset, asynchronous input
scan_mode          in     1      selects scan_clk for every domain; 0 in use
scan_en            in     1      scan shift enable; 0 in use
scan_in            in     16     scan chain inputs
scan_out           out    16     scan chain outputs
=================  =====  =====  ===========================================

A reset input must stay low for at least four cycles of the slowest clock
of its domain pair (four fab_clk cycles for fab_rst_n, four mac_rx_clk
cycles for mac_rx_rst_n and core_rst_n), with every clock running. Each
reset is released inside the block through a two-flop synchronizer, so it
takes effect two or three cycles of its own clock after the pin falls and
ends two or three cycles after the pin rises.

1.2 MAC receive stream
----------------------

The MAC stream is AXI4-Stream on mac_rx_clk. A transfer happens on a rising
edge with ``mac_rx_tvalid`` and ``mac_rx_tready`` both high. The following
table lists its ports.

=================  =====  =====  ===========================================
Port               Dir    Width  Description
=================  =====  =====  ===========================================
mac_rx_tvalid      in     1      beat valid
mac_rx_tready      out    1      beat accepted when high with tvalid
mac_rx_tdata       in     512    payload bytes, byte i in bits 8i+7:8i
mac_rx_tkeep       in     64     byte enables, packed from lane 0
mac_rx_tlast       in     1      last beat of a segment
mac_rx_tid         in     8      connection number, constant in a segment
mac_rx_tuser       in     1      on a segment's first beat: this segment
                                 does not follow the connection's previous
                                 one (a segment was lost before it)
=================  =====  =====  ===========================================

A segment is the in-order TCP payload of one TCP segment and is a run of
beats ending with ``mac_rx_tlast``. Segments of different connections may
follow each other in any order, but beats of two segments never interleave.
``mac_rx_tkeep`` must be a run of ones from bit 0. Every beat but the last of
a segment must have all 64 bits set. The number of bytes of a beat is the
index of the highest set bit of tkeep plus one, and a beat with tkeep zero
carries no byte (it still ends the segment if tlast is set). ``mac_rx_tuser``
is read on the first beat of a segment only.

``mac_rx_tready`` is low while the ingress FIFO holds 64 beats, while
mac_rx_clk's domain is in reset, and from the moment either side of the FIFO
enters reset until both sides have left it (section 4.2 of the
specification). It does not depend on ``mac_rx_tvalid``.

1.3 Placement link
------------------

The placement link carries 32-byte beats to the DMA engine on core_clk. A
beat is transferred in each cycle in which ``dma_valid`` is high. There is
no ready signal: the block sends a beat only against a credit. The
following table lists the link ports.

=================  =====  =====  ===========================================
Port               Dir    Width  Description
=================  =====  =====  ===========================================
dma_valid          out    1      a beat is on the link this cycle
dma_data           out    256    bytes of the beat, lane i in bits 8i+7:8i
dma_strb           out    32     lane i carries a byte for address
                                 {dma_addr, 5'd0} + i
dma_addr           out    35     bits 39:5 of the host byte address of
                                 lane 0
dma_ring           out    1      1: ring beat; 0: direct beat
dma_conn           out    8      connection of every byte of the beat
dma_tag            out    10     command tag of a direct beat; 0 on a ring
                                 beat
dma_end_valid      out    2      slot k carries the end of a PDU
dma_end_lane0      out    5      lane of the last byte of the PDU in slot 0
dma_end_lane1      out    5      lane of the last byte of the PDU in slot 1
dma_end_status0    out    8      status of the PDU in slot 0
dma_end_status1    out    8      status of the PDU in slot 1
dma_credit         in     1      one beat credit for each cycle it is high
dma_link_up        out    1      the block owns no credit while this is low
=================  =====  =====  ===========================================

A direct beat writes the bytes of one tagged data PDU into the command's
host buffer. A ring beat writes into the connection's host ring every byte
that is not placed directly. The ring of a connection therefore holds its
TCP byte stream less the data bytes placed directly, in stream order
(section 2.5 of the specification). A beat never mixes connections, kinds or
tags. Its strobes form one run of lanes, and all of them may be zero on a
beat that carries only PDU status (section 1.4).

The end slots report the PDU whose last byte is in the beat.
``dma_end_valid`` is zero in every cycle in which ``dma_valid`` is low, and
the other link outputs are then undefined. Slot 0 is used
first, and slot 1 carries a second end in the same beat, which happens when
two short PDUs end in one ring beat. When both are valid, slot 0's PDU
ended first in the stream and ``dma_end_lane0`` is lower than
``dma_end_lane1``. The following table gives the status bits.

=====  ==================  ================================================
Bit    Name                Set when
=====  ==================  ================================================
0      header_error        the header digest did not match
1      data_error          the data digest did not match
2      tag_invalid         a data PDU named a tag that is not valid, or a
                           number of 1,024 or more
3      buffer_overrun      a data PDU would run past the end of its buffer
4      direct              the PDU's data bytes were placed directly
5      ring_dropped        some ring bytes of the PDU were dropped because
                           the ring was full
6      iscsi               the connection is iSCSI (0 for NVMe/TCP)
7      truncated           the PDU was cut off by a lost segment or a reset
=====  ==================  ================================================

A status-only beat has all strobes zero, ``dma_ring`` set and one valid end
slot. It is used for a PDU that ends without a byte on the link, which is a
truncated PDU or one whose last ring bytes were dropped. Its ``dma_addr`` is
that of the ring position at which the next byte would have been written.

1.4 Credits and link start
--------------------------

The DMA engine has a buffer of at least 16 beats and grants one credit for
each free place. The block holds a credit count, which starts at zero, adds
one for each cycle in which ``dma_credit`` is high and takes one for each
beat sent. It never sends a beat with the count at zero.

``dma_link_up`` is low while the core domain is in reset and for 32 core
cycles after the reset ends. Credits that arrive while it is low are not
counted. When it rises, the DMA engine must grant every free place of its
buffer afresh, and after that one credit for each beat that it removes. A
core reset alone therefore abandons the beats in flight, and neither side
overflows or loses credits. The minimum of 16 credits is derived in section
6.3 of the specification.

1.5 AHB-Lite control
--------------------

The control port is an AHB-Lite slave on fab_clk. The following table lists
its ports. HBURST and HPROT are not ports, since every transfer is handled
as a single one and no protection level changes the outcome.

=================  =====  =====  ===========================================
Port               Dir    Width  Description
=================  =====  =====  ===========================================
ahb_hsel           in     1      slave select
ahb_haddr          in     16     byte address
ahb_htrans         in     2      transfer type (IDLE 0, BUSY 1, NONSEQ 2,
                                 SEQ 3)
ahb_hwrite         in     1      1: write
ahb_hsize          in     3      transfer size; only 2 (32 bits) is accepted
ahb_hwdata         in     32     write data, in the data phase
ahb_hready         in     1      the previous transfer on the bus is done
ahb_hreadyout      out    1      this slave's transfer is done
ahb_hresp          out    1      0: OKAY; 1: ERROR
ahb_hrdata         out    32     read data
=================  =====  =====  ===========================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high on a rising edge of fab_clk. Every transfer inserts wait states
while the core carries it out. With the core idle, which means no segment in
the FIFO or the pipeline and no link beat waiting for a credit, a context or
tag access inserts at most five wait states, also as the first access after
a fabric reset. An access with ``ahb_hsize`` other than 2 or an address that
is not a multiple of 4 ends with a two-cycle ERROR response, and so does
every access but to VERSION while the core domain is in reset, unmapped
addresses included. Outside a core reset, unmapped addresses read 0 and
ignore writes with OKAY.

2 Registers
===========

2.1 Map
-------

The following table gives the register map. Offsets are byte addresses on
``ahb_haddr``. Bits not named read as 0 and ignore writes.

=================  ===============  ======  ==================================
Offset             Name             Access  Content
=================  ===============  ======  ==================================
0x0000             VERSION          RO      0x5046_4501
0x0004             STATUS           RO      bit 0: dma_link_up;
                                            bit 1: the scanner has an owner;
                                            bits 15:8: owner's connection;
                                            bits 20:16: connections queued
0x0008             RESYNC_BEATS     RW      bits 15:0: release bound in beats
                                            of the owner, reset 0x0400
0x000C             RESYNC_CYCLES    RW      bits 23:0: release bound in core
                                            cycles, reset 0x01_0000
0x0100 to 0x013C   COUNTER[0..15]   RO      event counters, section 2.2
0x0200             COUNTER_CLEAR    WO      a write of 1 in bit k clears
                                            COUNTER[k]
0x2000 to 0x3FFC   CONTEXT          RW      connection c, word w at
                                            0x2000 + 32c + 4w, section 2.3
0x4000 to 0x5FFC   TAG              RW      tag t, low word at 0x4000 + 8t,
                                            high word at 0x4004 + 8t,
                                            section 2.4
=================  ===============  ======  ==================================

2.2 Counters
------------

Each counter is 32 bits wide, counts in the core domain, stops at
0xFFFF_FFFF and is cleared by a core reset and through COUNTER_CLEAR. A read
returns the value at the moment the core carries out the access. Every
event of a cycle is counted, so two connections that go out of step in the
same cycle add two to lost_step. The following table lists the counters.

===  ====================  ===================================================
k    Name                  Counts
===  ====================  ===================================================
0    segments              segments taken from the FIFO
1    pdus                  PDU ends sent on the link
2    header_errors         PDUs with header_error
3    data_errors           PDUs with data_error
4    tag_invalid           PDUs with tag_invalid
5    buffer_overruns       PDUs with buffer_overrun
6    ring_drops            ring runs dropped because the ring was full
7    lost_step             times a connection went out of step
8    resync_confirmed      connections restored by the scanner
9    resync_released       scanner releases without confirmation
10   format_errors         headers that failed the field checks
11   disabled_drops        segments dropped for a disabled connection
12   direct_beats          direct beats sent
13   ring_beats            ring beats sent, status-only beats included
14   stall_cycles          core cycles with a beat waiting at the FIFO read
                           that could not be taken
15   credit_wait_cycles    core cycles with a link beat ready and no credit
===  ====================  ===================================================

2.3 Connection context
----------------------

Each connection has eight context words. Words 0 to 3 hold its setup and
ring in the fields below. Words 4 to 7, and the bits of words 0 to 3 that
the table does not name, hold the framing state of the engine. Their layout
is internal, they read as the engine's current copy, and writes to them are
ignored. The following table gives the named fields.

====  ==========  ======  ===================================================
Word  Bits        Access  Field
====  ==========  ======  ===================================================
0     0           RW      enable
0     1           RW      iscsi: 1 for iSCSI, 0 for NVMe/TCP
0     2           RW      header digests on
0     3           RW      data digests on
0     8:4         RW      ring_log2: the ring holds 2^ring_log2 bytes, 12 to
                          24 (other values act as 12)
1     27:0        RW      ring_base: bits 39:12 of the ring's host address
2     23:0        RW      consumer offset, returned by software
3     23:0        RO      producer offset
====  ==========  ======  ===================================================

A write to word 0 or word 1 is a setup write. It stores the field and also
starts the connection afresh: the producer offset becomes 0, the connection
is in step and expects a PDU header as its next byte, its digest state is
cleared, and if it owns the scanner or waits for it, it gives the scanner
up. A setup write must not be made while a segment of the connection is in
the FIFO or the pipeline. A write to word 2 only stores the consumer
offset. It never releases the scanner, because software returns the
consumer offset as it reads the ring, also while the connection is being
resynchronized. Writes to words 3 to 7 are ignored with OKAY.

Every write merges into the newest copy of the context, wherever it is
held, so it is never undone by the engine's own write-back. Against a
segment of the same connection in flight, a consumer offset write takes
effect between two runs of bytes, and either order is allowed.

Producer and consumer offsets are free-running 24-bit byte counts. The
ring address of offset p is ring_base * 4096 + (p mod 2^ring_log2). The
ring is full when the producer is 2^ring_log2 ahead of the consumer (both
taken modulo 2^24). A ring of 2^24 bytes is full one byte earlier, when the
producer is 2^24 - 1 ahead, so that equal offsets always mean an empty
ring.

2.4 Command tags
----------------

Each of the 1,024 tags is one 64-bit word. The following table gives its
fields.

=======  ===================================================================
Bits     Field
=======  ===================================================================
63       valid
62:40    length of the host buffer in bytes (up to 8 MiB less one)
39:0     host byte address of the buffer
=======  ===================================================================

A write to the low word is held in a staging register, and a write to the
high word stores the high word and the staged low word together. A tag is
therefore posted by writing its low word and then its high word, and is
never seen half written. One staging register serves all tags, so the
writes of two posts must not interleave. A read returns the stored word. A
tag is read by the engine when a data PDU's header names it, so a tag
posted before the PDU's header reaches the engine is used, and one posted
while a PDU that names it is in flight takes effect for the next PDU only.
Either order is allowed for a post that meets a header in the same cycle.
The engine never clears a tag. Software withdraws one by writing its high
word with valid 0.

3 Ordering and conflicts
========================

The following table lists the cases in which two requests meet on one
resource, with the outcome.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
AHB write to a context in use              merged into the newest copy,
                                           section 2.3
AHB read of a context in use               returns the newest copy, but the
                                           producer offset of a connection
                                           whose segments chain reads as at
                                           its last write-back (section 5.3
                                           of the specification)
Tag post meeting a header that names it    either the old or the new entry
                                           is used, whole
Two header starts in one 32-byte beat      both are decoded, in order; the
                                           second costs one cycle
Two PDU ends in one ring beat              two end slots, in stream order
Core reset during an AHB access            the access ends with ERROR
Fab reset during an AHB access             the access is abandoned; a write
                                           that reached the core completes
                                           there
Core reset during traffic                  beats in flight are lost;
                                           dma_link_up falls; every
                                           connection treats its next
                                           segment as one after a lost
                                           segment
MAC reset during traffic                   the FIFO is emptied; every
                                           connection treats its next
                                           segment as one after a lost
                                           segment
Setup write while the connection is        not allowed; the outcome is
in flight                                  undefined for that connection only
=========================================  ===================================
