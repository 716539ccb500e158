.. ===========================================================================
.. spec.rst : specification of the pfe receive framing engine
.. ===========================================================================

=====================================
putrajaya-pfe specification
=====================================

putrajaya-pfe is the receive PDU framing and digest engine of a storage NIC.
It takes the in-order TCP payload of one 200GbE port, finds every NVMe/TCP
and iSCSI PDU in it, checks the CRC32C header and data digests, and places
the data of tagged commands straight into host memory over a link to the
DMA engine. All other bytes go to the connection's host ring. The NIC
carries two copies of the block. The block is one level, ``pfe``, laid out
flat in ASAP7 at a 1.0 GHz core clock. Ports and registers are given in
doc/interface.rst.

1 Overview
==========

1.1 Data flow
-------------

Data flows from west to east. The following table lists the units in that
order, one module per file.

=======================  ============  =========================================
Module                   Clock         Job
=======================  ============  =========================================
pfe_ingress_write        mac_rx_clk    input register, FIFO write, Gray write
                                       pointer, tready
pfe_ingress_read         core_clk      pointer synchronizer, FIFO read, 512 to
                                       256-bit split
pfe_resync               core_clk      resync scanner with its queue, 32
                                       plausibility checkers
pfe_resync_candidate     core_clk      one candidate header digest checker
pfe_framer               core_clk      holds the aligner, header, digest,
                                       context and tag units
pfe_aligner              core_clk      per-connection framing, splits each
                                       beat into runs
pfe_header               core_clk      header field capture and checks
pfe_data_digest          core_clk      CRC32C, 32 bytes a cycle, shared by
                                       header and data digests
pfe_context              core_clk      context SRAMs, write-back buffer, AHB
                                       merge
pfe_tags                 core_clk      tag SRAMs, lookup, AHB posting
pfe_place                core_clk      host-alignment merge, end slots,
                                       credits, link register
pfe_ahb                  fab_clk       AHB-Lite slave, request to the core
pfe_control              core_clk      request decode, bound registers
pfe_counters             core_clk      event counters
=======================  ============  =========================================

The wrappers pfe_sram_2clk_64x64, pfe_sram_256x128, pfe_sram_256x64,
pfe_clock_gate, pfe_clock_mux, pfe_sync and pfe_reset_sync hold each kit
macro or cell behind one interface.

1.2 Sizing parameter
--------------------

``RESYNC_CHECKERS`` sets the number of candidate header digest checkers in
the scanner. It may be 2 to 6. Its value and the cell count that it gives
are recorded in section 9.

2 Protocols
===========

2.1 Byte streams and PDUs
-------------------------

Each connection carries one protocol, set in its context. Its byte stream
is a sequence of PDUs. Every PDU has a header region, then an optional
header digest, then optional padding and data, then an optional data
digest. All digests are CRC32C (reflected, polynomial 0x1EDC6F41, initial
value 0xFFFF_FFFF, final inversion), stored in the stream least significant
byte first.

2.2 NVMe/TCP
------------

The block receives controller-to-host PDUs. Multi-byte fields are little
endian. The common header is bytes 0 to 7: PDU-type (0), FLAGS (1), HLEN
(2), PDO (3) and PLEN (4 to 7). FLAGS bit 0 is HDGSTF and bit 1 is DDGSTF.
The following table gives the types that pass the field checks.

=====  ===========  =====  ====================================================
Type   Name         HLEN   Rule
=====  ===========  =====  ====================================================
0x01   ICResp       128    FLAGS 0, PDO 0, PLEN 128
0x03   C2HTermReq   24     FLAGS 0, PDO 0, PLEN 24 to 152
0x05   CapsuleResp  24     HDGSTF as set up, DDGSTF 0, PDO 0,
                           PLEN = HLEN + 4 * HDGSTF
0x07   C2HData      24     HDGSTF and DDGSTF as set up, PDO at least
                           HLEN + 4 * HDGSTF and at most 255,
                           PLEN = PDO + DATAL + 4 * DDGSTF
0x09   R2T          24     as CapsuleResp
=====  ===========  =====  ====================================================

C2HData also has CCCID (bytes 8 to 9), DATAO (bytes 12 to 15) and DATAL
(bytes 16 to 19). DATAL must be at least 1. PLEN must be at most 2^20. A
CapsuleResp, C2HData or R2T with HDGSTF set has a header digest, which
follows the HLEN header bytes and covers them. The bytes from the end of
the header digest to PDO are padding. The data digest, when DDGSTF is set,
covers the DATAL data bytes and follows them. In C2HTermReq the bytes
after the header are ring bytes with no digest.

2.3 iSCSI
---------

The block receives target-to-initiator PDUs. Multi-byte fields are big
endian. The basic header segment (BHS) is 48 bytes: byte 0 holds the opcode
in bits 5:0, with bits 7:6 zero, TotalAHSLength is byte 4 (in 4-byte
words, at most 32), DataSegmentLength is bytes 5 to 7, the Initiator Task Tag (ITT) is
bytes 16 to 19 and the Buffer Offset of a Data-In PDU is bytes 40 to 43.
The opcodes that pass the field checks are 0x20, 0x21, 0x22, 0x23, 0x24,
0x25 (Data-In), 0x26, 0x31, 0x32 and 0x3F. DataSegmentLength must be at
most 2^20 less 1.

The header region is the BHS and the AHS. A header digest, when set up,
follows it and covers it. The data segment follows, padded with zeros to a
multiple of 4 bytes, and a data digest, when set up and the segment is not
empty, follows and covers the data and the padding.

2.4 Tags and direct placement
-----------------------------

A C2HData or Data-In PDU names the tag CCCID or ITT. It is placed directly
when the number is below 1,024, the tag is valid, and DATAO (or Buffer
Offset) plus the data length is at most the tag's length. Data byte i then
goes to the host address tag address + DATAO + i. Otherwise the PDU's data
goes to the ring, the status bit tag_invalid or buffer_overrun is set, and
the counter counts it. A Data-In with no data places nothing and sets none
of direct, tag_invalid and buffer_overrun. Other PDU types never place data
directly.

2.5 Ring bytes
--------------

Every byte of a connection's stream that is not a directly placed data byte
goes to its ring at the producer offset, which then advances. This holds
for headers, digests, padding, undirected data and all bytes of a
connection out of step. Each ring run of section 3.2 is placed or dropped
on its own. A run that does not fit in the free space (interface section
2.3) is dropped whole and counted, and the producer offset does not advance
for it. A full ring can therefore drop some runs of a PDU and keep others.
Its header can be dropped and its data kept, for example, or its data
dropped and its data digest kept. The PDU's end then carries ring_dropped.

2.6 PDU ends and status
-----------------------

A PDU ends at its last byte, and its status rides on the link beat that
carries that byte. Header and data digest results, the tag checks and the
ring drop flag are those of that PDU. A header digest error ends the PDU at
the last byte of its header digest, with header_error set, and the
connection then goes out of step. A PDU cut off by a lost segment or a
reset ends with truncated set on a status-only beat, sent before any byte
of the segment that follows the loss. A header that fails the field checks
of section 2.2 or 2.3 ends no PDU: the connection goes out of step from the
header's first byte, and the format_errors counter counts it. The field
checks are judged once the header region and its header digest have
arrived. For a header whose lengths fail the checks, the header region is
the BHS where the iSCSI TotalAHSLength is above 32. For NVMe/TCP it is the
HLEN that the table of section 2.2 gives the type, or 24 bytes for a type
outside the table. An NVMe/TCP header digest is taken only behind a
CapsuleResp, C2HData or R2T with HDGSTF set in the header, whatever the
connection's setup. The header digest of a header that fails the field
checks is not checked. A header that a loss or a reset cuts before its
header region and header digest have arrived is a PDU in progress, so it
ends truncated and is not counted in format_errors. A setup write starts the connection afresh and ends no PDU.

Header bytes received before the field checks fail have already gone to the
ring, and stay there as out-of-step bytes.

3 Framing
=========

3.1 Segments and connection state
---------------------------------

The engine keeps, for every connection, where the next byte lies in its
current PDU, the digest remainder, the fields of a header that is not
complete, and the placement state of the current PDU. A header split across
segments is carried as its captured fields and the count of its bytes
received, never as raw bytes. A segment that arrives with
``mac_rx_tuser`` set, or that is the first of its connection after a FIFO
reset or a core reset, is a segment after a loss. It truncates a PDU in
progress (section 2.6) and puts the connection out of step. At a FIFO
reset, the beats that have already left the FIFO are framed as before the
reset, and a segment whose remaining beats the reset removed ends after the
last of them. The first segment of each connection to leave the FIFO after
the reset is the segment after a loss. A setup write after either reset
clears the reset's effect on its connection, whose next segment is then one
after a loss only when it has ``mac_rx_tuser`` set.

A segment of a connection whose enable bit is 0 is dropped and counted. A
connection that is enabled and in step expects a header at its first byte
after setup.

3.2 Runs
--------

The aligner cuts each 256-bit beat into runs. A run is a set of contiguous
lanes that go to one place, the ring or one direct buffer, and its bytes
are contiguous in host memory. The aligner ends a run at each of the
following places:

* at the end of the beat, and at every change between the ring and a
  direct buffer;
* before each header start and after each PDU end, except where a joined
  run holds both;
* after each header digest, except where a joined run holds it;
* after a header that fails its field checks, with its header digest;
* behind a header digest that fails, where the aligner has already cut
  the bytes as if the digest had passed when it judges the digest. These
  are the ends of at most two stretches of bytes behind the digest, each at
  the end of a run, of the beat, or of a part of a PDU (a header with its
  AHS and header digest, padding, data or a digest). A stretch that is a
  joined run leaves as two, split at its PDU end, where the ring has less
  than 128 bytes of free space or of room before its end. A joined run
  that carries the failed digest keeps the next header's first bytes in
  the same run, up to the end of the beat. These ends are free, and with a
  nearly full ring they decide which bytes out of step are placed and
  which are dropped;
* before the resume point of a resynchronized connection;
* at the start of a joined run;
* at the end of the ring, where a run that crosses it leaves as two.

Each run takes one cycle, so a beat with one run takes one cycle, and a
beat such as the end of one PDU's direct data, the next header and the
start of its direct data takes three.

One case is joined to save a cycle. A ring run that ends its PDU inside a
full beat of a continuing segment also takes the next header's first bytes
up to the end of the beat, when those bytes give the header's length (at
least 2 bytes for NVMe/TCP, 5 for iSCSI) and cannot hold the whole header.
For NVMe/TCP that is at most 23 bytes, or at most 27 where the header's
type and digest flag give 28 or 128 bytes. The joined run carries the end
of the first PDU at its own lane. It begins at the last field of that PDU,
which is its data digest, its iSCSI padding, or its data where the data
goes to the ring and nothing follows it, and for a PDU without data the
rest of its header from lane 0. The data of a type that never places data directly (a
C2HTermReq, for example) counts as one field with its padding and digest.
The PDU's earlier ring bytes in the beat form a run of their own. Where the
ring has less than 128 bytes of free space, or of room before its end, the
two parts are taken as two runs, so that each is placed or dropped on its
own. Without this, a burst of short responses behind a data PDU needs more
than one cycle a beat and overruns the latency bound.

A C2HData or Data-In PDU with data and a tag number below 1,024 has run
ends that depend on when its tag word is read, and these are free. A run
may or may not end before its first data byte, after the last data byte of
the beat in which its data begin, and before its last field where that
field can begin a joined run. With a nearly full ring, those data bytes and
that last field can therefore be placed or dropped apart from the ring
bytes next to them.

3.3 Digests
-----------

The header digest and the data digest of a connection share one 32-bit
remainder, because they are never live at once. The data digest unit holds
a one-cycle loop that places the 4-byte remainder at the lanes of the first
valid bytes of a right-aligned beat and applies one 32-byte CRC matrix. For
a run of n bytes with n below 4, the remainder bytes that fall past the
last lane pass to the result shifted right by 8n bits, outside the matrix.

4 Clocks, modes and resets
==========================

4.1 Clocks and modes
--------------------

The following table gives the clocks.

=============  =========  ==============  ==========================  ========  =======
Clock          Period     Source          Relation                    Setup     Hold
                                                                      uncert.   uncert.
=============  =========  ==============  ==========================  ========  =======
core_clk       1.000 ns   generator       main clock                  30 ps     8 ps
fab_clk        2.000 ns   generator       2:1 with core_clk, timed    60 ps     8 ps
                                          both ways
mac_rx_clk     2.560 ns   MAC             asynchronous                76.8 ps   8 ps
scan_clk       10.000 ns  tester          shift only                  300 ps    8 ps
=============  =========  ==============  ==========================  ========  =======

Each functional clock passes a clock mux that selects scan_clk when
``scan_mode`` is 1. Mode ``func`` has scan_mode and scan_en at 0 and the
three functional clocks. Mode ``shift`` has both at 1 and scan_clk alone.

The only asynchronous crossings are between mac_rx_clk and core_clk: the
Gray pointers, the FIFO reset handshake and the SRAM read data of the FIFO,
which is written on mac_rx_clk and read on core_clk. Each is bounded by a
maximum delay of one core period. The fab_clk and core_clk crossings are
ordinary timed paths in both directions, and the AHB request and reply use
a toggle handshake that never depends on the phase of the two clocks.

4.2 Resets
----------

Each domain has its own active-low reset input. A plain two-flop
synchronizer, with no asynchronous clear, produces the domain's reset, so
both the assertion and the release are synchronous to the domain's clock.
No register is ever cleared asynchronously, which keeps a write to an SRAM
whole when a reset arrives during it. Clocks must run during a reset. In
``shift`` mode the synchronized resets are forced inactive.

The ingress FIFO is reset as a whole. When either side enters reset, the
read side shows empty and each side holds its pointer still, so that no
Gray step is ever cut. A four-phase request and acknowledge over
synchronizers then runs for each side that was reset. A side clears its
pointer only once the other side has acknowledged the request and is
holding, and the acknowledge falls only after the other side has seen that
pointer at zero. Both pointers are therefore zero, and unchanged, before
either side moves again. ``mac_rx_tready`` stays low until every open
handshake has ended. The core side then treats the next segment of every
connection as a segment after a loss, and a segment cut by the reset
continues as a new segment after a loss.

The following table gives what each reset alone does.

==============  ===================================  ==========================================
Reset           Cleared                              Kept, and effect on the others
==============  ===================================  ==========================================
mac_rx_rst_n    MAC input register, write pointer,   context and tag SRAMs; core logic runs;
                sideband FIFO                        FIFO emptied by the handshake; every
                                                     connection's next segment is one after
                                                     a loss
core_rst_n      all core registers, counters,        context and tag SRAMs (last written
                credits, scanner, link register      state); every AHB access but to
                                                     VERSION ends with ERROR; dma_link_up
                                                     low; FIFO emptied by the handshake;
                                                     every connection's next segment is
                                                     one after a loss
fab_rst_n       AHB slave state, its pending         core logic and traffic run; a request
                request                              already taken by the core completes
                                                     there and its reply is discarded
==============  ===================================  ==========================================

A connection whose segment a core reset cut keeps the context of its last
segment end that reached the context SRAMs, which is the end of the cut
segment or of an earlier one. Its next segment is one after a loss, and the
truncated end of a PDU in progress in that context reports the kept state.
Ring bytes that its segments sent after that segment end are not counted
by the producer offset, and later bytes overwrite them. Ring bytes that it
counts can be missing, because they were lost with the link beats in
flight.

5 Unit details
==============

5.1 Ingress FIFO
----------------

The FIFO holds 64 MAC beats. Each beat's 512 data bits are written across
eight two-clock 64x64 SRAMs, and its 17-bit sideband is held in flops
beside them. The sideband holds the loss flag, a first-beat flag, a 7-bit
size and the connection. Every beat but a segment's last holds 64 bytes,
so the size field holds 127 for such a beat and the byte count (0 to 64)
for a last beat. The sideband flops have no reset, since the pointers
decide which entries are valid. Pointers are 7-bit Gray
counts, synchronized with two flops. The read side reads the SRAMs at the
read pointer at every edge at which it holds no second half, so the
synchronized pointer qualifies an entry that is already in the SRAMs'
output register, and the entry's first half leaves in the next cycle. An
entry is written at the edge that advances the write pointer, so such a read
trails the write by at least one core cycle. The read side splits each entry
into two 256-bit beats, and skips the second half when it holds no byte.

5.2 Resync scanner
------------------

One connection at a time owns the scanner. A connection that goes out of
step asks for it at each of its segments until it owns it or is queued. The
queue holds 16 connections in arrival order, and one that finds it full
asks again at its next segment. The scanner is released on confirmation,
on a setup write to the owner, when the owner has sent RESYNC_BEATS beats
without a confirmation, or when RESYNC_CYCLES cycles have passed since it
was taken. An owner released without confirmation asks again at its next
segment. The longest waiting connection takes the scanner next. A request
from a connection that was just confirmed is ignored until the beat that
holds its resume point has passed, since a segment that began before that
point may ask after the confirmation.

The scanner sees the beats of its owner before the aligner does. A free
scanner is taken as the aligner opens a segment of the connection, so the
first beats of that segment have already passed it. Only the owner's beats
that reach the scanner after the take are scanned and count towards
RESYNC_BEATS. In each beat it tests all 32 byte offsets for a plausible
header with the field checks of section 2.2 or 2.3, as far as the beat
holds the fields. The lowest plausible offsets, up to RESYNC_CHECKERS of
them, each take a free candidate checker. A candidate is not started when
its predicted next header lies beyond the bytes that the owner can still
send before the RESYNC_BEATS release, since it could never be confirmed. A
candidate checks the header digest, if the connection has header digests,
and then follows its predicted next headers. A candidate fails at the first
implausible header or wrong header digest. The first that passes three PDUs
in a row, its first header among them, is confirmed, and the scanner marks
the start of the next PDU, which is the resume point, in the beat that
holds it. Without header digests a candidate is confirmed on the field
checks alone.

The aligner resumes the connection in step at the marked lane. Its bytes
before that point went to the ring as out-of-step bytes. Because a
candidate starts only in a beat that it scans, direct placement resumes at
the fourth to the tenth PDU start after the scanner is taken, when at most
RESYNC_CHECKERS offsets of a beat are plausible, the scanner is free and
its checkers are not held by earlier false candidates. A
new candidate's first header is judged on its fields at once, and with
header digests the three PDUs count once the digest region of the third
has been judged.
The mark goes on the first predicted PDU start whose beat has not yet
passed the scanner, so bursts of PDUs shorter than a beat can move it
later.

A candidate keeps one CRC32C remainder over the digest regions of the
headers that it follows, and judges it at each chunk end where no region
is open. Where a chunk closes one region and opens the next, which stays
open past the chunk end, the new region goes to the matrix of the
candidate's partner. The candidates form a ring in which each is the
partner of the one before it. The candidate then judges the closed region
at that chunk and continues from the partner's remainder in the next
chunk, so every header digest of a burst of back-to-back PDUs is judged.
A free partner starts no chain of its own while the candidate's next chunk
holds a header, or while the candidate has still to take its remainder.
When the partner is busy, both regions stay in the candidate's remainder
and are judged at the next chunk end where no region is open. The confirmed
candidate goes on following headers until the mark lands, so the resume
point can be predicted from a header whose digest is not judged yet. The
mark may pass a PDU whose header digest is wrong. Its bytes lie before the
resume point, so they go to the ring as out-of-step bytes and it ends no
PDU.

The scanner does not know where the PDUs of the out-of-step bytes lie, so a
chain of valid PDUs carried inside another PDU's data (stored NVMe/TCP
traffic, for example) is confirmed as well. The connection then resumes
inside that data, and a data PDU of the chain places its data into the
buffer of the tag that it names.

5.3 Context
-----------

Two 256x128 SRAMs hold the contexts, words 0 to 3 in the first and words 4
to 7 in the second, both read and written together. Only the aligner's
stage reads and writes the framing state, so a segment always finds the
state that the previous segment of its connection left. The stage keeps the
context of the connection that it is working on in registers, reads the
next one a cycle ahead, and writes a context back at the end of each
segment through a four-entry write-back buffer that reads check first. An
entry's producer, remainder and flags arrive three cycles after the entry,
and a read of that connection takes the entry at once and its late fields
as they arrive. A run of one-beat segments of different connections
therefore takes two cycles a segment, because each needs a read and a write
of the single-port SRAMs.

The read of the next context is requested when the first beat of its
segment is in the aligner's input register, in the scanner's output
register, or next in line behind that register. A segment that ends with a
one-run beat is then followed by the next segment's first run in the
following cycle. The beat behind the scanner's output register asks only
for a connection other than the one in the stage, since a segment of the
stage's own connection either chains or waits for its write-back, and its
request would hold the SRAMs from AHB accesses meanwhile.

AHB accesses use cycles in which the stage does not, and never wait for a
segment or a credit. A read is answered from the newest write-back entry of
its connection, else from the SRAMs. A consumer offset write merges into
every entry of its connection and into the next-context register. When the
stage holds the connection, the write is kept beside it and merged into its
write-back, and that segment ends at its last beat instead of chaining into
the next segment of the connection, which then loads the new offset. A
producer offset read of a connection whose segments chain returns its value
at the last write-back.

A consumer offset write that is answered from such a copy is also stored in
the SRAMs, by a read and a write of its own in the first cycle that the
stage and the write-back buffer leave free. A core reset does not cancel a
pending store, which ends within the first three cycles of the reset, so a
write that has ended OKAY is never lost. A consumer offset write of another
connection waits until the store is done, and a setup write of a connection
with a write-back entry waits until the entry has drained.

5.4 Placement
-------------

The placement unit rotates each run to host alignment and merges runs of
one connection, kind and tag that are contiguous in host memory into
32-byte link beats. A partial beat waits at most two cycles for the rest of
its run and is then sent as it is. A beat leaves only against a credit, and
the pipeline waits through valid and ready, with a skid register between
sections, when there is none.

6 Performance
=============

6.1 Throughput
--------------

The engine takes one run a cycle. Ordinary traffic gives one run a beat,
and a beat with a second header start, a resume point, or both the end of
direct data and the start of the next direct data takes one or two cycles
more. A 4 KiB PDU has about 128 beats and adds two cycles, so the engine
keeps up with 0.78 beats a cycle with margin.

Short data PDUs back to back do not keep up. A C2HData of 64 data bytes
with both digests (96 bytes) makes five runs in three beats, which is 1.31
runs a cycle at line rate. The engine then takes 0.60 beats a cycle, the
FIFO fills and mac_rx_tready falls. Such a PDU, which arrives every 3.84
cycles, also needs four link beats where its data and ring bytes are
aligned to 32 bytes, since its header and its data digest leave as two
partial ring beats on either side of its data, and five where its data
are not aligned. That is 1.05 and 1.30 link beats a cycle.

The workload uses 1,460-byte segments. Their last MAC beat holds 52 bytes,
so every MAC beat gives two 256-bit beats, and a MAC offering one beat a
mac_rx_clk cycle offers 2 x 1.0 / 2.56 = 0.78125 beats a core cycle.

6.2 Latency
-----------

The latency of a beat is the number of core_clk edges after the mac_rx_clk
edge that takes it at the MAC input, up to and including the core_clk edge
that launches the last link beat that carries its bytes. It must be at most
24 with the DMA engine returning credits at once. The following table gives
the budget.

=============================================================  ======
Step                                                           Cycles
=============================================================  ======
Input register, SRAM write, Gray pointer update                3
Pointer synchronizer, worst phase                              3
SRAM output register                                           1
512 to 256 split, second half                                  1
Scanner stage                                                  3
Aligner, header decode, digest, tag read                       5
Host-alignment merge with its two-cycle wait, link register    4
Total                                                          20
=============================================================  ======

Four cycles remain for a beat that waits behind extra runs. A stream of
back-to-back PDUs shorter than 28 bytes gives more than one header start a
beat, and its latency is then bounded only by the FIFO depth. A data PDU's
end followed by 28-byte responses with header digests takes up to three
runs a beat, and in 1,460-byte segments the responses at the end of one
connection's segment queue with those at the start of the next, without a
gap between segments (section 5.3). The join of section 3.2 takes most of
those beats in one run. The worst beat reaches 23 cycles in the bench's
cases of eight responses behind a data PDU's end on two and on eight
connections (``+test=latency_responses_strict``) and of two connections'
bursts back to back at 13 MAC phases (``+test=latency_bursts``).
Random traffic of that kind on eight connections, with segments of
connections drawn at random (``make latency-sweep``), reaches 24 cycles in
3 of 1,000 draws and at most 23 in the others.

The bound of 24 cycles is not met for back-to-back data PDUs of about a
hundred bytes (section 6.1), whose latency is then bounded only by the FIFO
depth. The following table gives the bench runs of 96-byte C2HData PDUs
with both digests at line rate on eight connections, on the RTL of section
10.

=================================  ==========================  =========  ===========
Run                                Data offsets, segments      Worst      Beats
                                                               (cycles)   over 24
=================================  ==========================  =========  ===========
``+test=latency_data``             consecutive, in turn        220        358
``+test=latency_data_aligned``     multiples of 32, random     228        1,956
``+test=latency_data_unaligned``   any byte, random            230-231    1,910-1,913
=================================  ==========================  =========  ===========

The last two rows hold seeds 1 to 3. With buffers aligned to 32 bytes,
meeting the bound needs two runs a cycle through the aligner, the header,
digest and tag units and the placement unit, and a second partial link
beat that holds a PDU's header in its ring window while its data leave, so
that the data digest completes that window and a PDU takes three link
beats. Even a second placement path cut down to a beat's last 12 lanes
and a second partial line synthesizes to 2,502 cells and 275.1 um2, about
2,950 cells and 347 um2 in the layout, which is
more than the block has left below the ceiling of 100,000 cells (section
9) and below its cell-area goal of 13,500 um2, so the engine takes one run
a cycle. With buffers not aligned to 32 bytes, a PDU's 64 data bytes touch
three 32-byte windows, and its four link beats every 3.84 cycles exceed a
link of one aligned window a beat (interface section 1.3) whatever the
engine does.

6.3 Credit loop
---------------

A credit returns to the block after the beat's trip to the DMA engine (one
cycle of wire, as the 550 ps output budget allows), the DMA engine's input
register and buffer update (two cycles), the credit's trip back (one cycle
within the 500 ps input budget), the block's credit input register (one
cycle) and its credit count (one cycle). That is a loop of six cycles, to
which the DMA engine's own time to drain a place adds. A buffer of 16 beats
covers the loop with ten beats left for the DMA engine's drain time, so the
link runs at one beat a cycle. The block has no limit of its own on the
number of credits, and counts up to 63.

7 Physical design
=================

7.1 Floorplan
-------------

The floorplan follows the data flow. The eight FIFO SRAMs stand in two
columns of four at the west edge, the west column mirrored so that the pins
of both columns face a shared channel. The context SRAMs stand as a facing
pair at the north edge, above the framing logic. The four tag SRAMs stand
as two facing pairs at the south edge, east of centre. The placement unit
and link registers sit along the east edge below the keep-out, a square of
a fifth of the core's height at the north-east corner on all layers.
Signals use M1 to M7. The MAC stream and mac_rx_clk are on the west edge,
the placement link on the east edge below the keep-out, and AHB-Lite, the
resets, core_clk, fab_clk and the scan ports on the south edge. West and
east pins are on horizontal layers (M4 and M6), south pins on vertical ones
(M5 and M7), and the north edge has none. The outline is derived in
section 9.

7.2 Clocks, scan and power
--------------------------

core_clk and fab_clk enter side by side at the centre of the south edge and
are built to one insertion-delay target of at most 350 ps, with skew under
80 ps in each domain. Both limits hold at SS with the constraints' 5% early
and late derates. The insertion delay is the latest late arrival at a flop
after the clock pin. The skew of a domain is the worst, over every pair of
its flops, of the late arrival at one less the early arrival at the other,
less the late less the early arrival at the last clock pin that the two
share (common-path credit). mac_rx_clk enters at the centre of the west edge.
Each clock port drives a buffer at its pin and then its scan clock mux,
from which the tree starts. Both are SLVT cells, since every flop's clock
passes them. Clock gates are leaf drivers of the tree (section 7.3).
SRAM clock pins hang on their domain's register tree about 30 ps ahead of
the registers that launch into them, tapped above any clock gate.
Hold is repaired on top of the constraints' 8 ps of hold uncertainty, to
4 ps more on placement wires after the tree, 3 ps on global routes, and 3
ps in func and 5 ps in shift on the extracted wires of the ECO stages.
Ends that meet the margin are not padded further, and the kit's delay cells
(HB1xp67 to HB4xp67) are allowed for hold repair alone.

Scan uses 16 chains, swapped and stitched by script after placement. The
flops are ordered along a space-filling curve over the core, one domain
after the other in a fixed order (mac_rx_clk, fab_clk, core_clk), and cut
into equal chains, so that chain 1 always holds the mac_rx_clk to fab_clk
join that the func constraints bound. A chain that crosses domains gets a
lock-up latch. scan_out carries data in
shift mode alone, and in func it is false-pathed. The first and the last
flop of every chain are chosen by rule, independent of the placement. The
first flop is behind no clock gate. The last flop

* is a core_clk flop, so scan_out is a core_clk output like the other
  outputs and no crossing reaches it;
* is behind no clock gate;
* is no synchronizer stage (neither the first stage, fed from another
  domain or an asynchronous input, nor the second, fed from the first);
* has an output that reaches no register or SRAM of another domain.

A chain whose last flop breaks the rule swaps it with the nearest flop
before it that keeps it. A chain without such a flop (chain 0 holds
mac_rx_clk flops alone) exchanges its last flop with the first such flop of
the next chain, behind a lock-up latch, so that every chain keeps its
length. A chain whose first flop is gated swaps it with the nearest
ungated flop of the same domain, in the chain or, where it has none, in
the nearest chain. Ungated ends keep every scan port timed in a timer that
stops at a held gate (section 7.3). At most 35% of the cells may be SLVT.

The block is one level with no hardened partition, so the sign-off command
times it flat: every register, SRAM pin and port in one netlist with the
parasitics extracted from the final layout, in each mode at each corner.
No timing view of a partition enters it.

The power grid has M1 and M2 rails, M5 and M6 straps and M7 straps that
carry the supply pins. For IR analysis each 64x64 two-clock SRAM draws
3 mW, each 256x64 SRAM 5 mW and each 256x128 SRAM 8 mW, and the static drop
must stay under 3% on each rail.

7.3 Clock gating
----------------

A register bank is a group of flops in one clock domain that load on the
same condition. A bank is clocked through a clock gate, in place of a hold
mux, when it meets every rule below.

* Its gate's enable is exactly the select of the bank's hold mux as the
  RTL writes it, stall, hold and synchronous reset terms included, and
  never a looser signal such as a beat's valid alone, which stays high
  while a section waits. No enable is registered a cycle ahead of its
  bank, because a stall or a credit of the same cycle would make it wrong.
* The enable's timing decides, not its depth. The gate copy's clock
  arrives one cell ahead of its flops and the gate asks its own setup
  time, so the enable has less time than the same signal at a D pin. A
  bank is gated on its exact select where the clock-gating setup check
  keeps at least 20 ps at the clock pin of every copy at the trial tree,
  in func at SS with OCV and the constraints' uncertainty.
* Where the exact select is later than that, the bank is split. Its select
  is the AND of a coarse term, which drives the gate, and a fine term,
  which stays on the hold mux below the gate. The coarse term is built by
  dropping the late terms from every branch of the RTL that loads the
  bank, so that it is high in every cycle in which any branch loads it. A
  queue entry, for example, loads as the next write position and as the
  one after it when a partial line and a new line go in together, and a
  write-back entry loads when it is valid and when it is the tail being
  written. Each split bank carries an RTL assertion, named with the suffix
  ``_coarse``, that the select implies the coarse term. Every bench run
  checks it, and ``make check-coarse`` proves each implication with every
  register and input free, since it is combinational over registers.
* The bank holds 8 or more flops, and the costing of section 7.4 pays for
  its copies.
* It is no synchronizer stage, Gray pointer register, reset synchronizer
  or lock-up latch, and no SRAM clock pin is gated. The first and last
  register of every scan chain are ungated flops (section 7.2).

Each bank has its own gate, pfe_clock_gate, with the test enable on
scan_en, so that in shift every gate is open and every flop shifts on
scan_clk. The following table lists the gates. The loads give the share of
the workload's cycles in which the bank loads (runs/census_1.2.txt), and
every enable is its bank's exact select, so no bank is split.

=====================  ==================================  =======  =====  ======================================  =====
Unit                   Gate                                Domain   Flops  Enable                                  Loads
=====================  ==================================  =======  =====  ======================================  =====
resync                 u_result_clock_gate                 core     1,235  window_valid                            0%
resync                 u_window_clock_gate                 core     579    judge                                   0%
resync                 u_pending_clock_gate                core     275    accept_owner and complete               0%
resync                 u_partial_clock_gate                core     248    accept_owner                            0%
resync                 u_scan_clock_gate                   core     83     owner_valid or take                     0%
resync                 u_skid_clock_gate                   core     279    output full and aligner holding         1.81%
resync candidate (2)   u_step_clock_gate                   core     67     start or step                           0%
resync candidate (2)   u_control_clock_gate                core     5      reset, start, active or check           0.06%
context                u_port_context_clock_gate           core     256    port_state is PORT_READ                 1.25%
context entry (4)      u_entry_clock_gate                  core     206    tail write or port merge                0.33%
context entry (4)      u_entry_late_clock_gate             core     57     tail write, completion or port merge    0.67%
context                u_next_clock_gate                   core     265    read grant or next context arriving     1.34%
context                u_reply_clock_gate                  core     40     PORT_READ or port start                 1.25%
aligner                u_skid_clock_gate                   core     279    empty, offered and not taken            1.94%
aligner                u_context_clock_gate                core     144    a segment opens                         1.34%
aligner                u_entry_clock_gate                  core     19     a segment opens or is chained           1.34%
aligner                u_beat_clock_gate                   core     269    open, chained or continued              58.2%
aligner                u_stage1_clock_gate                 core     802    emit, split or a held record settles    59.0%
aligner                u_stage2_clock_gate                 core     350    stage 1 leaves or splits                59.0%
aligner                u_stage3_clock_gate                 core     372    stage 2 fires                           59.0%
aligner                u_ring_clock_gate                   core     77     a first record leaves stage 1           1.34%
aligner                u_room_clock_gate                   core     74     ring load or a kept piece               2.36%
header                 u_held_clock_gate                   core     99     load, restart or capture                2.23%
header                 u_lookup_clock_gate                 core     59     decode_fire                             0.45%
tags                   u_read_word_clock_gate              core     32     reading                                 0%
tags                   u_staging_clock_gate                core     32     port_start, tag_write, low word         0.22%
placement queue (4)    u_queue_clock_gate                  core     370    flush or new line at the entry          0.60%
placement              u_partial_clock_gate                core     375    take and byte_run                       59.0%
placement              u_link_clock_gate                   core     368    send                                    59.0%
control                u_job_clock_gate                    core     45     start                                   1.75%
control                u_read_data_clock_gate              core     32     reset or a read returns                 1.81%
control                u_bound_beats_clock_gate            core     16     reset or its write                      0.06%
control                u_bound_cycles_clock_gate           core     24     reset or its write                      0.06%
ingress read           u_entry_clock_gate                  core     16     take                                    29.1%
ingress write (64)     u_sideband_clock_gate               mac_rx   17     write_now at the entry's pointer        1.16%
ahb                    u_write_data_clock_gate             fab      32     state is SEND                           3.5%
=====================  ==================================  =======  =====  ======================================  =====

The design has 110 gates with 10,522 of its 14,439 flops behind them. The
costing of section 7.4 takes every row of its table but three. The data
digest's banks (198 flops) load on selects that reach the unit only through
the aligner's deep stage logic, and they net 0.04 mW. The AHB request and
read data (49 flops on fab_clk) load on selects that come from the AHB
input ports. Their gates met setup but missed clock-gating hold by up to
199 ps in trial t3 (runs/r21), because the ports' minimum input delay is 0
while the gates' clock arrives 280 ps into the tree, and hold repair pads
D pins, not gate enables. These keep their hold muxes.

A gate is the last stage of the clock tree above its flops, in place of a
leaf buffer. Before the tree is built, each gate is cloned by region, one
copy for at most 32 of its flops spanning at most 70 um (width plus
height), at their centre, sized ICGx8DC. The tree
builder builds each domain's tree from its clock mux to the gate copies
and the ungated flops, and balances it against each copy's own delay to
its flops, so no buffer goes below a copy. A copy or leaf buffer whose
flops still come 15 ps or more before the domain's mean gets delay buffers
at its clock input, each kept only where it brings them nearer the mean. The enable is timed at the copy's clock pin with the clock-gating
setup and hold checks of the cell's Liberty, in func at SS and FF, by the
sign-off timing and by ``make check-gating``, which gives the worst copy of
each gate. The scanner's banks, idle together in the workload, keep their
leaf copies. A single gate higher in the scanner's subtree, in place of a
buffer of that level, is not built, because the trees stop at the gates
and such a gate would need a tree of its own below it.

7.4 Power
---------

The workload run of release 1.0 drew 137.37 mW at the typical corner, of
which the SRAMs take 108.0 mW (their Liberty models and the specification's
figures of 3, 5 and 8 mW each) and the standard cells and clock network
29.4 mW (runs/r12_census.rst). The following table splits the 29.4 mW.

==============  =======  =====
Class           Cells    mW
==============  =======  =====
Registers       14,450   15.77
Clock tree      588      5.92
Clock gates     9        0.00
Other logic     92,854   7.69
==============  =======  =====

A flop draws 1.02 uW of internal power, almost all on its clock pin, and
the leaf buffers add 0.33 uW a flop. A gated flop saves these 1.35 uW in
each cycle in which it holds, and its hold mux (0.087 um2) goes. A gate
copy costs its own clock pin and the tree's branch to it in every cycle.
In the first trial layout 211 copies added 1.2 mW to the clock network,
5.7 uW a copy. A copy of n flops that hold in a share h of the cycles
therefore gains when 1.35 n h exceeds 5.7 uW, which for 32 flops means a
hold share of 13% and for 16 flops 26%. Section 7.3 asks for half, which
leaves room for the estimate. By area a copy (0.70 um2 for ICGx8DC) pays
for itself from 8 flops on.

The census of release 1.0 (runs/census_1.0.txt) finds 10,119 ungated flops
in banks of 8 or more. The 5,644 of them that load in under 10% of the
cycles would save 7.5 mW, and all of them together 9.1 mW. Under the rules
of section 7.3 only five banks of 397 flops are added, which hold in about
99% of the cycles and save about 0.5 mW less 0.1 mW for their copies. The
scanner's nine gates, which drove idle subtrees in release 1.0, become
copies at the leaves, about 0.5 mW more. The expected change is therefore
close to zero, and the specification's power goal of 133.0 mW (29.4 mW cut
by 15%) and area goal of 13,500 um2 cannot be met by gating under these
rules. The banks that would meet them (the placement queue, the context
entries, the ingress sideband and the aligner's skid, about 4,300 flops
that load in 0.3 to 2% of the cycles) have enables of 6 to 60 levels.

The whole run of the RTL frozen in section 10 (r17, runs/r17_release.rst)
gated the scanner's skid register as well (279 flops loading in 1.81% of
the cycles) and repaired hold to its margin alone (section 7.2). Its
workload drew 136.57 mW: registers 15.06, clock tree 6.25, clock gates
0.09 and other logic 7.20 mW, against 15.77, 5.92, 0.00 and 7.69 mW in
release 1.0, so the standard cells and the clock network take 28.6 mW,
2.7% below release 1.0's 29.4 mW. Its standard-cell area came to 13,350.1
um2, 571 um2 below release 1.0, of which the hold buffers take 294.9 um2
against 701 um2. The area goal is met and the power goal is not. The
ingress sideband (1,088 flops on mac_rx_clk loading in 1.16% of the
cycles) was tried with its entry select kept predecoded, but synthesis
mapped the enable as five cell levels, so it keeps its hold muxes
(runs/r16_hold_repair.rst).

Release 1.2 gates by the costing of the following table, which is made
before its RTL change. Each bank of 8 or more flops that release 1.1 left
ungated (runs/census_1.1.txt) is costed at its own clock rate and at the
share of cycles in which its gate will be open. The model of the previous
paragraphs is scaled by what the layouts of release 1.1 measured: the
trial with the sideband and skid gates saved 0.49 mW where the model gave
0.74 mW, so a flop that holds behind a closed gate saves 0.89 uW a cycle
at 1 GHz (1.35 uW times 0.66) and a copy costs 3.8 uW (5.7 uW times 0.66).
A bank is gated where its saving clears its copies' cost twice, which for
copies of 32 flops means a closed share of 26%, whatever its load share.
Where the exact select is too late for the gate (section 7.3), the bank is
split and its open share is that of the coarse term. Those shares are
estimates until the census of the new RTL measures them.

=============  ===================================  ======  =====  ======  ======  ======  ======  =====
Unit           Registers                            Clock   Flops  Loads   Open    Copies  Gross   Net
                                                    (MHz)          (%)     (%)             (mW)    (mW)
=============  ===================================  ======  =====  ======  ======  ======  ======  =====
placement      queue entries 0 to 3                 1,000   1,480  0.60    25      48      0.99    0.81
placement      partial line                         1,000   375    59.0    59      12      0.14    0.09
placement      link register                        1,000   372    59.0    59      12      0.14    0.09
ingress write  sideband entries 0 to 63             390.6   1,088  1.16    1.2     64      0.38    0.28
context        write-back entries 0 to 3            1,000   1,056  0.33    10      36      0.85    0.71
context        next context                         1,000   265    1.34    5       9       0.23    0.19
context        port reply and setup connection      1,000   40     1.25    5       2       0.03    0.03
aligner        skid                                 1,000   280    1.94    10      9       0.23    0.19
aligner        connection image                     1,000   160    1.34    10      5       0.13    0.11
aligner        ring mask and base                   1,000   77     1.34    10      3       0.06    0.05
aligner        ring room and producer               1,000   74     2.36    10      3       0.06    0.05
header         held header words                    1,000   99     2.23    10      4       0.08    0.07
header         tag lookup wait                      1,000   59     0.45    5       2       0.05    0.04
aligner        stage 1 (two banks)                  1,000   723    59.0    65      23      0.23    0.14
aligner        stage 2                              1,000   347    59.0    65      11      0.11    0.07
aligner        stage 3                              1,000   369    59.0    59      12      0.14    0.09
aligner        beat count and data                  1,000   269    58.2    65      9       0.08    0.05
data digest    loop, current and checked            1,000   198    59.0    65      7       0.06    0.04
ahb            read data                            500     32     1.61    1.6     1       0.01    0.01
control        read data and bounds                 1,000   72     1.81    2       3       0.06    0.05
ingress read   entry registers                      1,000   16     29.1    29      1       0.01    0.01
Total                                                       7,451                  276     4.05    3.17
=============  ===================================  ======  =====  ======  ======  ======  ======  =====

The open shares of the split banks are set from their coarse terms. A
queue entry is open at the write pointer and the place after it while a
line can go in, two entries in four, and a write-back entry while it is
valid or is the tail being written. The beat stages are split on their
previous stage's valid, which is high in about 65% of the cycles.

The costed total of 3.17 mW does not clear the 3.56 mW that the power goal
asks of r17 (136.56 mW against 133.0 mW), and the costing carries an error
of about a third, as the trial of release 1.1 showed. Release 1.2 gates
every bank of the table and measures what the design reaches. The removed
hold muxes (about 7,400, 0.087 um2 each) and the idle scanner's subtree
are not counted in the table.

The whole run of the RTL frozen in section 10 (r22, runs/r22_release.rst)
gated 10,530 flops with 110 gates and 379 copies. Its workload drew 129.97
mW: registers 9.05, clock tree 4.60, clock gates 1.00 and other logic 7.34
mW, so the standard cells and the clock network take 22.0 mW, 6.6 mW below
release 1.1 where the costing gave 3.17 mW. The costing's scaling by
release 1.1's trial and its open shares were pessimistic, and the leaf
buffers that the copies replace were not counted. The power goal of 133.0
mW is met, and so is the area goal (13,317.2 um2).

8 Verification
==============

The reference model (tb/pfe_model.sv) processes the same byte streams as
the block, byte by byte, and gives the bytes that each ring and each host
buffer must hold and the PDU ends with their status. The testbench compares
the link against it at byte level, so the packing of runs into beats is
free as long as section 5.4 holds. Around a resynchronization, the model
accepts any resume point that section 5.2 allows.

9 Sizes
=======

The first synthesis of the full design, at the slow corner with registers
kept, gave the sizes in the following table. The second column is the
value of RESYNC_CHECKERS.

=======================================  ==========  ==========
Figure                                   4 checkers  2 checkers
=======================================  ==========  ==========
Cells, macros included                   89,429      85,056
Registers                                14,225      14,348
Standard-cell area (um2)                 11,090      10,451
Macro area in Liberty (um2)              7,338       7,338
=======================================  ==========  ==========

The joined run of section 3.2, added later for the latency bound, brought
the 2-checker netlist to 90,763 cells. The plan's estimate of 50,000 cells
is exceeded at every legal value.
RESYNC_CHECKERS is set to 2, the value that comes nearest to it, and the
scanner keeps its full function with two candidates. Most of the rest lies
in the 32 plausibility checkers with their registered results, the two
CRC32C matrices of the framer and one in each candidate, the 256-bit
rotators of the framer and placement, and the 256-bit beat registers of the
pipeline sections. The count is recorded against the specification's
ceiling of 100,000 cells.

The outline was derived once, at the RTL freeze, from the standard-cell
area of the netlist. With the cells and macros at 54% of the core less the
keep-out and a width of 1.5 times the height, the 2-checker netlist of run
r08 gave a core of 229.662 by 153.090 um (35,159 um2) and a keep-out of
30.51 um. The die adds a margin of 2.16 um on each side: 233.982 by
157.410 um, 36,831 um2.

From the freeze on, the outline is the contract with the chip and no
longer follows the netlist. The floorplan stage takes the die, the core and
the keep-out from the layout settings and prints the utilization that
results. The utilization must stay within one point of 54%, and the die
within the specification's bound of 36,832 um2. A later change that moves
the utilization further fails the floorplan's checks rather than the
outline.

10 RTL freeze
=============

The RTL in rtl/ is frozen at commit b9516ef, the last change of release
1.5. Each change of release 1.5 names in its commit message the failing
test that is its reason:

* e0ba2cd, lost_step counts every connection put out of step in a cycle,
  up to three (interface section 2.2);
* 38f47cc, a ring run that ends its PDU also joins the first 24 to 27
  bytes of an NVMe/TCP header of 28 or 128 bytes (sections 3.2 and 6.2).

Release 1.4 was frozen at 68633da. Its changes were:

* 785a391, e5aea09 and 994e39a, a candidate judges every header digest of
  back-to-back PDUs through its partner's matrix, and counts its first
  header among its three PDUs (section 5.2);
* 96b2845, the next context is read from the beat behind the scanner's
  output register (sections 5.3 and 6.2);
* 7174dc4, a consumer offset write answered from a copy in flight is also
  stored in the SRAMs, so that a core reset keeps it (sections 4.2 and
  5.3).

Release 1.3 was frozen at 4b18f2f. Its changes were:

* d3f6f20, a header error judged in the cycle of a segment's write-back
  is packed into the written-back context;
* 232d435, the out-of-step conversion of a stage-2 record is kept, so both
  pieces of a run that wraps at the ring's end are ring bytes;
* 84fc71d, an iSCSI header with TotalAHSLength above 32 is judged at the
  end of its BHS;
* 9344051, a ring of 2^24 bytes keeps one byte free (interface section
  2.3);
* 287e181, a FIFO reset before any beat since a core reset puts every
  connection after a loss;
* 03e9484 and dfb0b7c, the context read and AHB accesses take the newest
  copy at once (section 5.3);
* 2333db8, 04e30ac and 4b18f2f, the resume mark also takes the start
  predicted from the chunk being judged (section 5.2);
* 6051849, the FIFO's lower half is read ahead of the synchronized pointer
  (sections 5.1 and 6.2).

Release 1.2 was frozen at be11ecb, release 1.1 at 585f2c9 and release 1.0
at 805c48e, with one later change from the bench run
``+test=mac_reset_held``: at a FIFO reset with credits held, a segment
whose first beats had left the FIFO waited for the rest for ever. The
flush now marks the last beat kept, wherever it is between the FIFO and
the aligner, and section 3.1 states which segments are after the loss.

A later change to rtl/ needs a reason from a report, a review finding or a
failing test, named in its commit message, and is followed by a new layout
and sign-off run.
