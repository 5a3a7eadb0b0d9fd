===========================
Anantapur-HDM specification
===========================

Anantapur-HDM is the CXL.mem request decoder and HDM address mapper of a CXL
memory expander controller. It takes M2S Req and RwD headers out of 256-byte
link flits, checks the CRC and sequence number of each flit, maps each request
of a clean flit through eight HDM decoders to a device physical address (DPA)
and one of eight DRAM channels, and queues it in that channel's partition,
which issues it to the channel's DRAM controller. Write data waits in a shared
write buffer and reaches the channels on one broadcast bus. The controller has
one such block per x8 link.

The block is built in ASAP7 for a 1.0 GHz core clock at the SS corner (0.63 V,
100 C). The top level, ``anantapur_hdm``, places eight copies of the hardened
partition ``hdm_channel``, one per channel. The first synthesis gives 90,263
cells for the top's own logic and 12,023 for each partition, and the design
has 48 SRAM macros.

Design
======

A flit arrives as four 512-bit beats of four 16-byte slots. ``flit_rx``
registers each beat at the west edge and computes the CRC-32 in two stages.
``slot_unpack`` parses the four slots of a header beat. Each Req or RwD
header takes a request-buffer entry and each data beat a write-buffer line as
its beat arrives, and only if one is free. ``hdm_decode`` compares
each request with the eight decoders, removes the interleave bits, forms the
DPA and hashes it to a channel. Two cycles after the last beat the flit either
commits or is dropped. Once it commits, ``req_buffer`` sends each channel its
requests in order, one a cycle, and ``wbuf`` moves the line of each dispatched
write onto the broadcast bus.

In the partition the core side splits the channel line address into rank, bank
group, bank, row and column, writes the request into a 128-entry queue and
moves write lines into a 32-line staging queue. The channel side runs on the
channel's clock. It issues reads ahead of writes, holds a read behind any
queued write to the same location, and sends each write as two 256-bit halves
with SEC-DED check bits. Requests that hit no decoder, or whose channel is
down, are answered on the miss port. Credits go back to the link partner as
requests and lines leave the top.

.. list-table:: Units
   :header-rows: 1
   :widths: 10 18 72

   * - Level
     - Unit
     - Function
   * - top
     - ``flit_rx``
     - Port registers, beat count, CRC-32, sequence check, commit or drop,
       replay request and timer
   * - top
     - ``slot_unpack``
     - Four slot parsers, parse checks, entry and line requests
   * - top
     - ``hdm_decode``
     - Four lanes against eight decoders in two stages, interleave removal,
       DPA, channel hash
   * - top
     - ``req_buffer``
     - 64 entries in one data array, a list per channel and a miss list,
       eight dispatch ports, miss port, request credits, partition credits,
       channel open state
   * - top
     - ``wbuf``
     - 512-line write buffer in two banks, free lists, data mover,
       broadcast bus register, data credits
   * - top
     - ``cfg_regs``
     - AXI4-Lite slave, decoder registers, mode, timeout, status and counters
   * - partition
     - ``chan_ingress``
     - Input register, decomposition, queue write, two-line ingress buffer,
       staging writes, credit pulses
   * - partition
     - ``req_queue``
     - Two-clock FIFO of 128 entries of 64 bits around one 128x64 macro
   * - partition
     - ``wstage_queue``
     - Two-clock FIFO of 32 lines around four 64x64 macros
   * - partition
     - ``match_table``
     - MATCH_DEPTH pending writes, compared with each read
   * - partition
     - ``chan_issue``
     - Pop, issue arbitration, staging read, SEC-DED encoder, two-entry
       output slice
   * - partition
     - ``chan_reset``
     - Reset handshake between the core and channel sides
   * - both
     - wrappers
     - ``sram_1p_256x128``, ``sram_2c_128x64``, ``sram_2c_64x64``,
       ``clock_gate``, ``clock_mux``, ``sync_2ff``

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 8 10 18 44

   * - Macro
     - Count
     - Level
     - Size (um)
     - Use and clocks
   * - fakeram_256x128
     - 8
     - top
     - 16.72 x 84
     - Write buffer, 512 lines of 512 bits, core_clk
   * - fakeregfile_128x64
     - 8
     - partition
     - 8.36 x 33.6
     - Request queue, write on core_clk, read on ch_clk
   * - fakeregfile_64x64
     - 32
     - partition
     - 8.36 x 28
     - Staging, 64 rows of 256 bits over four macros, write on core_clk,
       read on ch_clk

The macros have typical timing views only. Their outputs settle 218 ps after
the clock with the 10% derate applied, and their pins, on the left edge on M4,
need about 50 ps of hold. Timing figures that depend on them are estimates.
The read data of a macro holds until its next read.

Flit format
===========

The header of a flit is on ``lnk_flit_hdr`` with the beat that has
``lnk_flit_sof`` (beat 0). The CRC is on ``lnk_flit_crc`` with beat 3. Slot s
of a beat is ``lnk_flit_data[128s+127:128s]``.

.. list-table:: Flit header
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Values
   * - 15:8
     - Sequence number
     - 0 for the first flit after a core reset, then one more (modulo 256)
       for each new flit
   * - 7:4
     - Beat kinds
     - Bit b describes beat b, 0 for a header beat and 1 for a data beat.
       Beat 0 of a request flit must be a header beat.
   * - 3:0
     - Flit kind
     - 4'h1 request flit, 4'h0 empty flit, any other value a parse error

An empty flit is sequenced and CRC-checked and commits like a request flit.
Its slots are not read and its beat kinds are not checked.

.. list-table:: Header slot
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Values
   * - 1:0
     - Slot kind
     - 0 empty, 1 Req (M2S Req), 2 RwD (M2S RwD), 3 parse error
   * - 5:2
     - Opcode
     - 4'h1 (MemRd for a Req, MemWr for an RwD). Any other value in a Req
       or RwD is a parse error.
   * - 21:6
     - Tag
     - Returned on the controller port or the miss port
   * - 67:22
     - Address
     - Host physical address bits 51:6 (the line address)
   * - 127:68
     - Reserved
     - Ignored, covered by the CRC

The other bits of an empty slot are ignored. Requests are ordered by beat and
then by slot, slot 0 first. The ordering rules in this specification refer to
that request order and to the order of flits.

A data beat carries the 64 bytes of the oldest RwD of the same flit whose data
has not yet come, byte k in ``lnk_flit_data[8k+7:8k]``. Because beat 0 is a
header beat, a flit carries at most three writes.

The CRC is the IEEE 802.3 CRC-32 (reflected, polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over 258 bytes in this order:
``hdr[7:0]``, ``hdr[15:8]``, then bytes 0 to 63 of beat 0, beat 1, beat 2 and
beat 3.

These are parse errors:

* a flit kind other than 4'h0 and 4'h1
* a request flit whose beat 0 is marked as a data beat
* a slot of kind 3, or a Req or RwD whose opcode is not 4'h1
* a data beat with no earlier RwD of the flit still without data
* a fourth RwD in one flit
* at beat 3, a number of RwD headers that differs from the number of data
  beats

A beat with ``lnk_flit_sof`` starts a flit. A beat without it while no flit is
open is ignored. A beat with ``lnk_flit_sof`` while a flit is still incomplete
aborts that flit, which is dropped as a parse error, and starts a new one.

A flit commits when its CRC matches, its sequence number is the expected one,
its flit kind is legal, its parse is clean and the entries and lines that it
needed were free when their beats arrived. Any other flit is dropped.

HDM decoders
============

The eight decoders, numbered 0 to 7, are written over AXI4-Lite on cfg_clk.
Their addresses are given in Ports and registers, section Registers.

.. list-table:: Decoder fields
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - base
     - 24
     - First 256 MB unit (host physical address bits 51:28)
   * - size
     - 24
     - Number of 256 MB units
   * - iw
     - 3
     - Interleave ways, code 0 to 4 for 1, 2, 4, 8 or 16 ways
   * - ig
     - 3
     - Interleave granularity, code 0 to 6 for 2^(8+ig) bytes (256 B to 16 kB)
   * - dpa_base
     - 11
     - DPA of the decoder's first byte, in 256 MB units
   * - commit, committed, lock, error
     - 1 each
     - Control and status, below

A write of 1 to ``commit`` in DEC_CTRL of an uncommitted, unlocked decoder
commits it when all of these hold, using the iw and ig that DEC_CTRL holds
after that write:

* size is not 0
* size is a multiple of the number of ways
* base + size is at most 2^24
* dpa_base + size / ways is at most 2048
* iw is at most 4 and ig is at most 6

The decoder then reads committed 1 and error 0. If any check fails, committed
stays 0 and error becomes 1.

While a decoder is committed, writes to its DEC_BASE, DEC_SIZE and
DEC_DPA_BASE and to the iw and ig fields are ignored. A write of 0 to
``commit`` uncommits it and leaves error, iw and ig as they were. A write with
``lock`` 1 sets lock when the decoder is committed after that write, so the
write that commits may also lock. Once lock is set, writes to that decoder's
four registers are ignored until a configuration reset, which uncommits all
decoders and clears their fields.

Because the fields of a decoder can change only while it is uncommitted, a
request never sees a half-written decoder. A request decoded in the cycle in
which a committed bit changes sees either the old or the new state.

Address mapping
===============

Decoder hit
-----------

Let hpa be the 52-bit host physical address of a request, with bits 5:0
zero. Decoder n hits when it is committed and base <= hpa[51:28] < base +
size. The lowest-numbered hitting decoder is used. A request that no decoder
hits is a miss and leaves on the miss port once its flit commits.

Interleave removal and DPA
--------------------------

With w the iw code (log2 of the ways) and g = 8 + ig, the hit decoder gives::

    offset  = hpa - base * 2^28
    dpa_off = { offset[51:g+w], offset[g-1:0] }
    DPA     = dpa_base * 2^28 + dpa_off            (39 bits, 512 GB)

The w bits offset[g+w-1:g] select the device in the interleave set and are
removed without a check, so requests that differ only in those bits reach the
same DPA. The commit rules keep the DPA below 2^39.

Channel hash
------------

The DPA line address is L = DPA[38:6] (33 bits). The channel is the XOR of
its eleven 3-bit groups, L[2:0] ^ L[5:3] ^ ... ^ L[32:30], and the channel
line address is A = L[32:3] (30 bits, 64 GB a channel). L[2:0] can be
recovered from the channel and A, so the map is one to one.

Bank and row decomposition
--------------------------

The partition splits A into rank (1 bit), bank group (3), bank (2), row (17)
and column (7) by the decomposition mode of the request. The mode is
DECOMP_MODE sampled with the request's beat in the second decode stage and
carried with it to the partition on ``req_mode``, so a change of DECOMP_MODE
applies from a request boundary and cannot split one request.

.. list-table:: Decomposition modes
   :header-rows: 1
   :widths: 8 16 16 16 16 16 12

   * - Mode
     - row
     - rank
     - bank
     - bank group
     - column
     - Order, MSB first
   * - 0
     - A[29:13]
     - A[12]
     - A[11:10]
     - A[9:7]
     - A[6:0]
     - row, rank, bank, bg, col
   * - 1
     - A[29:13]
     - A[12]
     - A[11:10]
     - A[2:0]
     - A[9:3]
     - row, rank, bank, col, bg
   * - 2
     - A[29:13]
     - A[0]
     - A[12:11]
     - A[10:8]
     - A[7:1]
     - row, bank, bg, col, rank
   * - 3
     - as mode 1
     - as mode 1
     - mode 1 bank ^ row[4:3]
     - mode 1 bg ^ row[2:0]
     - as mode 1
     - mode 1 with XOR

The column is the 64-byte burst index within the row.

Example
-------

Decoder 0 has base 0x4, size 0x8, iw 1 (two ways), ig 2 (1 kB) and dpa_base
0x10. A request to hpa 0x5234_5F40 (address field 0x148_D17D) gives offset
0x1234_5F40, dpa_off 0x91A_2F40 and DPA 0x1_091A_2F40. Then L = 0x424_68BD,
the channel is 6 and A = 0x84_8D17, which mode 0 splits into row 0x424, rank
0, bank 3, bank group 2 and column 23. The address 0x5234_5B40, which
differs only in the removed bit 10, reaches the same line.

Pipeline and latency
====================

Any beat is registered in the port registers at edge P0. At P1 it is unpacked,
its requests are compared with the decoders, its CRC partial sum is formed and
its entries or line are allocated. At P2 the interleave bits are removed and
the channel is hashed, and at P3 each decoded request is written into its
entry. In the table below, E0 is the core_clk edge at which beat 3 of a flit
is registered at P0. The write line stages are the earliest, with the mover
idle and its bank free.

.. list-table:: Pipeline from the last beat
   :header-rows: 1
   :widths: 8 56 36

   * - Edge
     - Flit and requests
     - Write lines
   * - E0
     - Beat 3 in the port registers
     -
   * - E1
     - Beat 3 unpacked and compared with the decoders, CRC partial sum,
       entries and lines allocated
     -
   * - E2
     - Interleave removal, DPA and hash, CRC compared, sequence checked,
       commit or drop registered
     -
   * - E3
     - Requests of beat 3 written in the request buffer, dispatch register
       loaded with the first request of each channel
     - Write-buffer read of the dispatched write's line
   * - E4
     - Partition input register, request credit returned
     - Macro data registered
   * - E5
     - First request of each channel written in its request queue
     - Broadcast bus register at mid-spine
   * - E6
     - Second request of a channel queued
     - Partition ingress buffer
   * - E7
     - Third request of a channel queued
     - Staging write of bytes 0 to 31
   * - E8
     - Fourth request of a channel queued
     - Staging write of bytes 32 to 63

Requests of beats 0 to 2 are decoded before E2 and wait in the request buffer
for the commit. When all of a channel's requests are in beat 3, the first is
loaded into the dispatch register at E4, and they run one edge later than the
table shows. Reads and writes take the same path to the request queue, so no
request overtakes another of its channel on the way. A write's line follows on
the bus, and the channel side issues the write only once the staging pointer
shows its line, so the line is not on the latency path.

The latency target is nine core cycles from the last beat of a flit to its
requests written in the channel queues, for an uncontended flit. A flit is
uncontended when at most four of its requests go to any one channel, the
partition has queue credits and, for a write, staging credits, and no earlier
request of the same channel is still waiting. The m-th request of the flit for
one channel is then queued at E(4+m), or at E(5+m) when the channel's
requests are in beat 3, so an uncontended flit is queued by E9.

.. list-table:: Queue time of the last request of a channel
   :header-rows: 1
   :widths: 40 30 30

   * - Requests of the flit for one channel (m)
     - Queued at
     - Cycles after beat 3
   * - 1 to 4
     - E5 to E8, or E6 to E9 when all are in beat 3
     - 5 to 8, or 6 to 9
   * - 5
     - E9
     - 9
   * - 6
     - E10
     - 10
   * - 8
     - E12
     - 12
   * - 16
     - E20
     - 20

Each earlier request of the same channel still waiting at E3 delays the flit's
requests for that channel by one cycle, and so does each cycle in which the
channel has no queue credit. A request that waits in the array reaches its
head queue through the two refill ports and can leave later than this.

Credits, commit and replay
==========================

Credits
-------

Request credits stand for the 64 request-buffer entries and data credits for
the 512 write-buffer lines. After a core reset the link partner holds 64
request credits and 512 data credits. It spends one request credit for each
Req or RwD header and one data credit for each data beat of a newly sent
flit, and a replayed flit uses the credits of its first sending.

A request credit returns on ``lnk_crd_req`` in the cycle after the request is
dispatched to its partition or leaves on the miss port, up to nine a cycle. A
data credit returns on ``lnk_crd_data`` when the line of a committed write is
freed, which happens when the line is read for the broadcast bus, when its RwD
leaves on the miss port as a miss or a channel error, or when the mover
discards it for a closed channel. These are at most one each a cycle, so up to
three credits return in one cycle. A dropped flit frees its entries and lines
and returns no credits, since its replay needs them again.

Entries and lines are allocated at P1 against the free counts. If the requests
of a header beat do not all fit, none is taken, and a data beat that finds no
free line takes none. In either case the flit fails and allocates nothing
more. A flit that the partner sends within its credits always fits.

The top also holds, for each partition, 128 queue credits and 32 staging
credits. A read is dispatched with a queue credit and a write needs one of
each. Each pulse on ``req_crd`` or ``wd_crd`` returns one.

Commit and drop
---------------

The decision on a flit is registered at E2 as one pulse, commit or drop,
never both. A commit applies to the oldest undecided flit, so flits commit in
the order they arrive. A decision in cycle t covers all entries and lines
allocated before cycle t that are still undecided. The first allocation of the
next flit, at E2 or later, belongs to that flit. A flit aborted by a new
``lnk_flit_sof`` is dropped in the cycle in which the new beat 0 is at P1.

When a flit is dropped, the flit whose beat 0 was registered at the port
before the drop decision is dropped as well. This is the flit whose beat 0
follows the dropped flit's beat 3 in the next cycle, and always the flit whose
``lnk_flit_sof`` aborted an incomplete one. Its replay covers it. The link
partner therefore leaves at least one idle cycle before the first flit of a
replay (Ports and registers, section Link partner rules), or the replayed flit
would be dropped with the flit before it.

Replay
------

``flit_rx`` holds the expected sequence number, 0 after a core reset and
incremented on each commit, and is in one of two states, RUN and WAIT.

* In RUN, the first drop sends a one-cycle ``lnk_replay_req``, registered
  with the drop decision at E2, with ``lnk_replay_seq`` set to the expected
  number, and ``flit_rx`` enters WAIT.
* In WAIT, any flit other than a clean one that carries the expected number
  is dropped without a further request. A clean flit with the expected number
  commits and returns ``flit_rx`` to RUN.
* In WAIT, a timer counts core cycles from entry and restarts at each
  request. When it reaches or passes REPLAY_TIMEOUT, ``lnk_replay_req``
  pulses again with the same number, and then every REPLAY_TIMEOUT cycles. A
  write or a configuration reset may lower REPLAY_TIMEOUT below the running
  count, and the request then comes at once. REPLAY_TIMEOUT must exceed the
  link round trip.

Values of REPLAY_TIMEOUT below 64 act as 64 and values above 960 as 960. The
upper bound keeps sequence numbers from aliasing. A partner that sends back to
back in WAIT sends REPLAY_TIMEOUT / 4 flits between two replay requests, and
these must stay within the 256 flits that the numbers tell apart. At 960 the
bound leaves 64 cycles for variation in the partner's reaction to
``lnk_replay_req``.

FLITS_COMMITTED counts each commit, FLITS_DROPPED each dropped flit once and
REPLAYS_SENT each ``lnk_replay_req`` pulse.

Request buffer and write buffer
===============================

The request buffer keeps its 64 entries (tag, write, hit, channel, channel
line address, mode and write-buffer line) in one data array, linked into a
list for each channel and a miss list in request order. An entry is held until
its flit is decided. Each cycle, each open channel with a queue credit, and
for a write a staging credit, dispatches the oldest committed request of its
list once it is in the list's head queue. The miss list sends its oldest
committed request to the miss port, and requests of a closed channel leave
there too, one request a cycle in all. Dispatch of a write pushes its channel
and line onto the data mover.

Free entries reach allocation through a pool, a queue of up to eight entries
that a find-first-four picker refills from the free map one cycle ahead. The
refill depends only on the pool's registered count, so the picker's depth
ends at the pool's registers. A beat's requests take the first entries of the
pool, and its flit fails when the pool holds fewer than the beat needs.

Each list feeds its dispatch register from a head queue of four requests. A
request goes straight into its list's head queue while that queue has room and
none of the list's requests waits in the array, and otherwise into the array
behind the list's tail. Two refill ports each move the oldest stored request
of one list into its head queue every cycle, granted a cycle ahead from
registered state. A refilled request is read from the array in the cycle of
its grant and written into its head slot a cycle later. The slot is counted at
once, and the list dispatches nothing while its head slot is still being
filled. With two-deep head queues (run A1) the workload run fell to 2,442
requests a kilocycle and the latency run to 12 cycles, so the queues are four
deep.

The partitions' ``chan_up`` and credit pulses are registered where they enter the
request buffer. Credits therefore count one cycle late, and a channel going
down is seen one cycle later, when a request already dispatched to it is
discarded and counted by the partition.

The write buffer holds 512 lines of 512 bits in two banks of 256 (bank = line
bit 0, row = line[8:1]). A bank is four 256x128 macros side by side, and each
bank keeps a free list. A data beat is written into a free line of either bank
that has one. The mover keeps a FIFO of 32 line indices for each
channel, with the head line of each held in a register of its own, and reads
one line a cycle from the buffer. When that read needs the
bank being written by a data beat in the same cycle, the read waits one cycle.
The mover sends any one partition at most one line every two core cycles and
serves other channels in between. Each channel's lines leave in its request
order. The line passes the macro output register and the bus register at
mid-spine, which drives ``wd_data[511:0]`` to all partitions with one
``wd_valid`` bit for each.

Partition
=========

Core side
---------

The core side takes one request a core cycle on ``req_*`` into its input
register, splits the address by ``req_mode`` and writes a 64-bit entry (tag
16, write 1, rank 1, bank group 3, bank 2, row 17, column 7, the remaining 17
bits zero) into the request queue. A line on ``wd_data`` with ``wd_valid``
enters a two-line ingress buffer and is written into staging 256 bits a
cycle, bytes 0 to 31 first, so a line takes two core cycles. Staging holds 32
lines as 64 rows of 256 bits over four 64x64 macros, line i in rows 2i and
2i+1. Lines arrive in the order of the channel's writes, so the n-th write
popped on the channel side owns the n-th staged line.

Channel side and issue
----------------------

The channel side pops at most one entry a ch_clk cycle. A read issues from
the head of the queue. A write moves from the head into the match table,
which has MATCH_DEPTH entries (32, the largest of the accepted 16 to 32) and drains
oldest first. A write in the table can issue only once its line is staged, as
the staging write pointer shows.

A read at the head is compared with all valid entries of the match table on
rank, bank group, bank, row and column, which identify one DRAM location
whatever the mode. It waits at the head while any entry matches. Reads have
priority, and the oldest write in the table issues instead when any of these
holds:

a. the read at the head matches a write in the table
b. the table holds MATCH_DEPTH - 4 valid entries or more
c. no read waits at the head
d. the oldest write has been in the table for WRITE_AGE_LIMIT (64) ch_clk
   cycles or more

When the oldest write's line is not yet staged, the write cannot issue, and a
read at the head goes on unless it matches a write in the table.

These rules give the following order on the controller port. Reads keep their
request order, and so do writes. A write does not pass an older read. A read
passes an older write only when they go to different DRAM locations. Under any
stream of reads, a write whose line is staged leaves the match table within
WRITE_AGE_LIMIT + 2 x MATCH_DEPTH + 8 ch_clk cycles of entering it, not
counting cycles in which an offered transfer waits for ``mc_ready``.

Controller transfers
--------------------

Transfers leave through a two-entry output register slice. ``mc_valid``
stays high, with the payload stable, until ``mc_ready`` is high at a ch_clk
edge. A read is one transfer with ``mc_write`` 0 and ``mc_last`` 1, and its
``mc_wdata`` and ``mc_wecc`` carry no meaning. A write is two consecutive
transfers with ``mc_write`` 1 and the same tag and address, bytes 0 to 31 with
``mc_last`` 0 and then bytes 32 to 63 with ``mc_last`` 1, with nothing between
them.

``mc_wecc`` is the SEC-DED (266,256) check of each half. Data bits d[255:0]
occupy, in order, the codeword positions 1 to 265 that are not powers of two
(d[0] at 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9). Check bit c[i], for i
from 0 to 8, is the XOR of the data bits at positions whose index has bit i
set. c[9] is the XOR of all 256 data bits and c[8:0]. ``mc_wecc`` = c[9:0].

Credit return
-------------

``req_crd`` pulses once for each entry popped from the queue and ``wd_crd``
once for each staging line freed, which is when both halves of its write have
entered the output slice. The read pointers cross to core_clk as Gray codes,
and the core side turns their movement into at most one pulse of each kind a
core cycle. No credit pulse is sent for an entry written before ``chan_up``
last rose, and none while ``chan_up`` is low except in its first low cycle,
where the credit register may still hold a pulse loaded on the same edge. The
top reloads every credit when the channel opens again, so that pulse has no
effect.

Channel close and reopen
========================

``chan_up`` is high while the partition's core side is open. While it is low
outside a core reset, the core side discards the requests and lines it
receives, and ``req_drop`` pulses once for each discarded request (DISCARDS
counts them).

The top closes channel N in the cycle it sees ``chan_up`` of partition N fall.
While N is closed, nothing is dispatched to it, its credits are not counted,
its committed requests leave on the miss port with ``lnk_miss_error`` 1
(CHANNEL_ERRORS counts them), and the mover discards its
lines one a cycle and returns their data credits. N opens again when
``chan_up`` is high, the mover holds no line of N and 8 core cycles have
passed since ``chan_up`` rose. Its queue credits are then set to 128 and its
staging credits to 32. The other channels run on throughout.

Requests already in a partition's queue at a core or channel reset are lost
without a ``req_drop`` pulse or a count, because the reset handshake clears
the queue. The host relies on its own timeout for them.

Resets
======

The resets are synchronous and active low, and each is registered once, at
the level that uses it, before it acts. ``core_rst_n`` is registered at the top
and again in each partition. ``cfg_rst_n`` is registered at the top.
``ch_rst_nN`` is registered in partition N, since the top has no ch_clk
logic. A clock must run during its reset.

Core reset
----------

A core reset alone clears the top's core_clk logic and the core sides of all
partitions. Flits in flight, the request buffer, the write buffer, the mover,
all credits and the counters are cleared, the expected sequence number becomes
0 and ``flit_rx`` enters RUN. ``lnk_flit_ready`` is low during the reset and
rises at the fifth core_clk edge that samples ``core_rst_n`` high, and the
link partner starts again with 64 request and 512 data credits. The decoders,
DECOMP_MODE and REPLAY_TIMEOUT keep their values.

Each partition's core side enters DOWN, drops ``chan_up`` and starts the reset
handshake. The channel side stops popping and issuing and completes every
transfer already issued, which is the one offered on its controller port and
up to three requests behind it (the output slice's second entry and the encode
and issue stages), with both halves of each write. It then clears its queue
read pointers and match table. The drain takes up to five transfers, each
within the controller's 64 cycles, which sets the time the channel stays
closed. All channels are closed at the top after a core reset and open as
described in Channel close and reopen, so requests dispatched in the first
cycles after a core reset are answered with ``lnk_miss_error`` 1 until STATUS
shows the channel up. A channel opens at the earliest 24 core cycles after the
core reset ends (16 cycles closed and the top's 8), and with an idle
controller the synchronizers of the handshake bring this to about 28.

Configuration reset
-------------------

A configuration reset alone uncommits all decoders, clears their fields, lock
and error, sets DECOMP_MODE to 0 and REPLAY_TIMEOUT to 512, and returns the
AXI4-Lite slave to idle, so that no transfer is accepted while it lasts. A
request decoded after it is a miss, and one decoded in the cycle it takes
effect sees the old or the new decoders. Requests already decoded keep their
mapping. Counters and traffic are not affected.

Channel reset
-------------

A reset of channel N alone forces partition N's channel side into DOWN at
once. Its output slice, read pointers, match table and issue state are
cleared and ``mcN_valid`` goes low. A transfer cut by the reset is abandoned,
which is why the controller must be reset with it. The core side sees the
channel side go down through a synchronizer, enters DOWN, drops ``chan_up``
and clears its queue write pointers and ingress buffer. Channel N is then
closed at the top until the handshake ends. The other channels and the link
continue.

Reset handshake
---------------

The core and channel sides of a partition clear their ends of the two
two-clock queues in turn, so that neither sees the other's stale pointer. The
core side sends ``core_down`` and ``core_ack`` to the channel side, and the
channel side sends ``ch_down`` back, each through ``sync_2ff``. The core-side
state is the pair {``core_down``, ``core_ack``}, and ``chan_up`` is the
inverse of ``core_down``.

.. list-table:: Core side (core_clk)
   :header-rows: 1
   :widths: 16 48 36

   * - State
     - Action
     - Leaves when
   * - UP (00)
     - ``chan_up`` 1
     - Core reset or synchronized ``ch_down`` is 1 (to DOWN)
   * - DOWN (10)
     - ``chan_up`` 0, waits for the channel side. A core reset holds the core
       side here.
     - Synchronized ``ch_down`` is 1 (to ACKED)
   * - ACKED (11)
     - ``chan_up`` 0, clears the queue write pointers and the ingress buffer
     - Synchronized ``ch_down`` is 0 and ``core_down`` has been 1 for 16
       core cycles, counted from its rise or from the end of a core reset (to
       RELEASE). Core reset (to DOWN).
   * - RELEASE (01)
     - ``chan_up`` 1
     - 4 core cycles have passed (to UP). Core reset or synchronized
       ``ch_down`` is 1 (to DOWN).

.. list-table:: Channel side (ch_clk)
   :header-rows: 1
   :widths: 16 48 36

   * - State
     - Action
     - Leaves when
   * - RUN
     - Pops and issues
     - Synchronized ``core_down`` is 1 (to DRAIN)
   * - DRAIN
     - Stops popping and issuing, completes every transfer already issued
       (the one offered and up to three requests behind it), with both
       halves of each write
     - Nothing left to complete (to DOWN)
   * - DOWN
     - ``ch_down`` 1, match table and issue state cleared. The read pointers
       are cleared from 3 ch_clk cycles after ``ch_down`` rises.
     - ``ch_rst_n`` high and synchronized ``core_ack`` is 1 (to WAIT_UP)
   * - WAIT_UP
     - ``ch_down`` 0
     - Synchronized ``core_down`` is 0 (to RUN). Synchronized ``core_down``
       is 1 and ``core_ack`` is 0 (to DOWN).

A channel reset asserted in any state sends the channel side to DOWN. The
core-side write pointers are cleared only by the handshake and not by
``core_rst_n`` directly.

In the release step ``core_down`` falls first and ``core_ack`` 4 core cycles
later, so that the channel side, whose two synchronizers may see the bits a
cycle apart, sees ``core_down`` fall and returns to RUN instead of taking a
falling ``core_ack`` for a core reset during the handshake. ``chan_up`` rises
as ``core_down`` falls, at the start of the release, and the top then waits
its own 8 cycles before it dispatches.

The channel side goes back from WAIT_UP to DOWN because ``core_down`` without
``core_ack`` arises only from a core reset during the handshake, after which
the core side waits for ``ch_down`` again and both sides would otherwise wait
for good.

The read pointers are cleared 3 cycles after ``ch_down`` rises because the
core side must have closed by then, or it would count the pointer jump as
freed entries and the top would write over entries not yet read.

Minimum lengths
---------------

A reset held for its minimum length clears what it must clear, from any
state and in any cycle of a transfer between clocks. ``core_down`` and
``ch_down`` are levels held until the other side has answered, so the
handshake does not depend on how long a reset lasts beyond its minimum. The
minimums, the 16 cycles closed, the release and the delay of the read-pointer
clear are needed together. With the resets, the time closed and the release
cut to 3, 3 and 1 cycles and the clock ratio free, the channel side can clear
its read pointers before the core side has closed (Protocol models, section
Read pointers cleared at once).

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum
     - What it covers
   * - core_rst_n
     - 16 core_clk cycles
     - Two reset registers (top and partition), the ten stages E0 to E9 so
       that registers without reset are flushed while ``lnk_flit_ready`` is
       low, and three cycles for the core-side synchronizers to settle (15)
   * - cfg_rst_n
     - 8 cfg_clk cycles
     - The reset register, the slave's address, data and response stages and
       the two decode stages that read the decoders (one cfg_clk cycle), with
       margin (6 needed)
   * - ch_rst_nN
     - 16 ch_clk cycles
     - The reset register, the two-entry output slice and three cycles for
       each channel-side synchronizer (``core_down``, ``core_ack``, Gray write
       pointers) to settle, with margin for the controller's reset

Rates
=====

A x8 link at 64 GT/s carries 64 GB/s, one 256-byte flit every 4 ns, which is
one 64-byte beat a core cycle. A flit of four header beats carries 16 reads,
so the peak rate is four requests a core cycle. A flit carries at most three
writes, 0.75 lines a cycle. Dispatch can send eight requests a cycle, one to
each partition, and a partition pops one request a ch_clk cycle, 0.8 a ns,
against an average of 0.5 a ns at the peak rate.

Four requests a cycle is a burst rate. An entry is held from its beat's
arrival to its dispatch and the credit then travels to the partner and back
with a new header, so by Little's law 64 entries hold four a cycle while this
loop is at most 64 / 4 = 16 core cycles. The workload's link model reuses a
credit 4 cycles after its return. A request waits on average 4.5 cycles from
its beat to the commit and dispatch, and about one cycle more behind other
requests of its channel (16 random reads over eight channels). With the
cycle from dispatch to the credit, the 4 cycles of reuse and one cycle into
the port registers the loop is about 12 cycles, within the 16.

The sustained read rate is bounded by the link's response path, one 64-byte
read a ns at 64 GB/s, and 64 credits hold that rate for a credit loop of up to
64 / 1 = 64 ns. The workload run must show at least 3,960 requests a thousand
cycles (99% of the peak), and a second run with a 64-cycle credit loop
reports the sustained rate.

The mover reads one line a core cycle, above the 0.75 a cycle that the link
can bring. One partition takes a line every two core cycles, the rate at
which its staging is written, and a write takes two ch_clk transfers, so a
channel issues at most 0.4 writes a ns.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 12 28 44

   * - Clock
     - Period
     - Source and relation
     - Clocks and tree target
   * - core_clk
     - 1.000 ns
     - Link PLL, west edge
     - Top and partition core sides, 600 ps insertion and 100 ps skew over
       both levels
   * - cfg_clk
     - 2.000 ns
     - core_clk divided by 2, rising edges aligned, west edge
     - AXI4-Lite and the configuration registers, balanced to core_clk
   * - ch_clk0 to ch_clk7
     - 1.250 ns
     - Memory PLL through controller N, outer edge of partition N,
       asynchronous to the other clocks. The reset handshake holds for any
       ch_clk from 500 MHz to 1 GHz.
     - Channel side of partition N, 350 ps insertion and 80 ps skew
   * - scan_clk
     - 10.000 ns
     - West edge
     - All flops in shift mode

Setup uncertainty is 3% of each period (30, 60, 37.5 and 300 ps) and hold
uncertainty 8 ps, with 5% on-chip variation. core_clk and cfg_clk are created
on their ports with a common origin and timed together, so the paths between
them are synchronous 2:1 paths and not crossings. Timing is closed at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C) for setup and hold, and at TT (0.70 V, 25
C) for hold.

The modes are ``func`` and ``shift``. In shift mode ``scan_mode`` and
``scan_en`` are 1, each ``clock_mux`` selects scan_clk and only scan_clk is
defined. The top muxes core_clk and cfg_clk near their roots, and each
partition receives the top's muxed core_clk on its ``core_clk`` port and muxes
its ``ch_clk`` itself. The partition's ``scan_clk`` port takes the same muxed
core_clk from the same tree branch, so that in shift mode its core and channel
sides are clocked from one branch, as the partition's own shift timing
assumes. The clock gates are ICGx1_ASAP7_75t_R cells behind
``clock_gate`` with SE on ``scan_en``, used on the port registers, the bus
register, the line buffers, the dispatch registers and the entry arrays.

Only these signals cross between asynchronous clocks, each through
``sync_2ff``: the Gray read and write pointers of ``req_queue`` and
``wstage_queue``, and ``core_down``, ``core_ack`` and ``ch_down`` of the
reset handshake.

.. list-table:: Port budgets (external delay, each way)
   :header-rows: 1
   :widths: 30 16 16 38

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``lnk_*``
     - core_clk
     - 650 ps
     - West edge of the top
   * - ``core_rst_n``
     - core_clk
     - 500 ps
     - West edge of the top
   * - ``s_axil_*``
     - cfg_clk
     - 800 ps
     - West edge of the top
   * - ``cfg_rst_n``
     - cfg_clk
     - 1000 ps
     - West edge of the top
   * - ``mcN_*``, ``ch_rst_nN``
     - ch_clkN
     - 45% (562.5 ps)
     - North edge for N = 0 to 3, south for 4 to 7
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 3.0 ns
     - Top, shift mode
   * - ``req_*``, ``wd_*``, ``core_rst_n``, and ``req_crd``, ``req_drop``,
       ``wd_crd``, ``chan_up``
     - core_clk
     - 400 ps
     - Partition inner edge. Dispatch and bus registers lie up to about
       150 um away, and the top's credit counters take the rest of the cycle.
   * - ``mc_*``, ``ch_rst_n``
     - ch_clk
     - 50% (625 ps)
     - Partition outer edge, leaving 5% for the top's buffers in the edge
       strip
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 4.0 ns
     - Partition, shift mode, leaving 1 ns for the top's wiring

``scan_mode`` and ``scan_en`` are constant in each mode and are not timed.

The budgets of the controller ports and the channel-side scan ports count from
the ch_clk register nearest the mean arrival, which a flat run sees. The top's
own flow sees the partitions as Liberty views, whose ch_clk arcs include the
partition's tree, and no ch_clk register, so its budgets would count from the
bare clock edge: T10's hold repair then put about 580 ps of buffers on each
``mcN_ready``. From run T13 the top's tree, repair, routing and ECO stages
move these budgets by the routed partition's mean ch_clk register arrival
(320.3 ps at SS, 192.8 ps at FF, measured on record P3's layout with the
views' constraints; 192.7 ps on P2's), late by the slow figure and early by the fast one. The
slow corner's setup and the fast corner's hold then match flat timing: on
T10's database after its tree, which carries those buffers, the top's hold at
``mc0_ready`` read +206.6 ps at FF instead of +13.9 ps, where flat timing of
T7a, with its own such buffers, read +191.3 ps (record T10). One budget serves every corner, so the
inputs' hold at SS is read 127.6 ps stricter than flat and an output's setup at FF
less strictly. In run T13 the tree stage's hold repair still put two delay cells on
each ``mcN_ready`` for that reason, against five in T10. Sign-off times the whole
layout flat.

Floorplan
=========

Die and spine
-------------

The RTL is frozen (section RTL freeze), and with it the floorplan. The
partitions' 53% starting utilization gives their 57.9 by 113.9 um outline,
and the die follows from it and from the top's first synthesis. The die grows
west until the top's synthesized logic fits at a density of 0.42, and from run
T14 until the request buffer fits its band at 0.32 (below). The density
was 0.55 up to run T6, for a die of 316.7 by 358.6 um. In T6 the spine's west
region was placed at 59%, because scan, buffers and repair add about a fifth
to the synthesized area, and detailed routing did not converge there (record
T6). From run T7 to T12 the die was 336.1 by 358.6 um. From run T13 the
routing strips above and below the write-buffer macros are 16 um tall instead
of 13 um, and the die was 333.9 by 364.5 um. From run T14 the request buffer
lies in a band of 237.1 um centred on the spine instead of over the die's
height, and the die is 369.8 by 364.5 um, which is larger than the planned
290 by 380 um. The remaining figures in this section are those of run T1
unless a run is named.

The die is 369.8 by 364.5 um (T14). A spine 116.1 um tall runs west to east
through the middle from y = 124.2 um. Its height is the 84 um of the
write-buffer macros plus strips of 16 um above and below them, which carry
east-west tracks and hold no cells. Over the macros, M1 to M4 are blocked, and
84 um gives 1,312 M6 tracks at the 0.064 um pitch, which is about the number
of nets that cross the write buffer. The strips add about 500 M6 tracks and
the M2 and M4 tracks that the macros block. With strips of 13 um, the global
route of T11's placement overflowed by 1,261, nearly all of it by one track a
tile over the two macros beside the bus register region, about 30 tracks short
across each column there (record T10); the taller strips add about 350
east-west tracks on M2, M4 and M6.

From the west edge, the spine holds the port registers, CRC, unpack,
decoders and configuration registers in a west region 171.0 um wide (T14), and
the west column, 96.1 um wide from the core's edge to the partitions, holds
the request buffer (T14). The write buffer stands from
x = 172.1 to 359.9 um (T14) as four facing pairs of macros (bank 0 in MY,
bank 1 in R0), each pair around a logic channel. The broadcast bus register
region lies between the second and third pairs at x = 260.6 um, and the
dispatch registers of partitions 2, 3, 6 and 7 lie east of the write buffer.
Each of the two regions also holds the inverters and buffers between its
registers and the partition pins. The request buffer is held in a fence west
of the partitions, and the write buffer's own logic is left to the placer,
which puts it in the logic channels and in the west region beside the first
pair (run T11). With the write buffer fenced west of the macros instead, every
macro's data nets crossed the spine, and the global route overflowed over the
macros and across the partitions (run T10).

The request buffer's nets leave its fence eastward through the spine, since
the partitions leave the top nothing below M7. With the fence over the die's
height at 60.3 um wide (T13), the first detailed routing pass left 86% of its
markers inside the fence, most of them within 40 um of the spine's edges
(record T13). From run T14 the fence is a band centred on the spine that
reaches 60 um beside partitions 0 and 4 (y = 63.7 to 300.8 um), and the die
grows west until the request buffer fills it at a density of 0.32 (x = 1.1 to
97.2 um). The west column above and below the band has no rows for cells, only
a stub at the core's edge that its end cap fills.

Partitions 0 to 3 sit north of the spine from west to east in R0 and
partitions 4 to 7 south of it in MX, so that each outer edge faces its
controller. Gaps between partitions are 11.6 um, within the limit of 12 um.
The height is two partitions of 113.9 um, the spine and a strip of 10.3 um at
the north and south edges for the port buffers of ``mcN_*`` (364.5 um).
The gaps and the margin east of the partitions have no rows, and the edge
strips hold only the port buffers, because the partitions block M1 to M6 and
a cell placed beside them could reach the spine only over M7.

Partition size
--------------

The partition is 57.9 by 113.9 um with five macros.

.. list-table:: Partition size (run P1, MATCH_DEPTH 32)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Cells after synthesis, with the five macros
     - 12,023
   * - Flip-flops
     - 4,227
   * - Cells after placement repair
     - 13,327, 14.6% SLVT
   * - Cell area after placement
     - 3,829 um2
   * - Utilization at the floorplan
     - 53.9%
   * - Utilization after placement
     - 61.4%
   * - Core
     - 57.9 x 113.9 um

Partition layout
----------------

The macros have their pins on the left edge on M4, so they stand in two
columns on the vertical centre line and face one channel of 10.0 um. The
west column, in MY, holds the 128x64 macro and one 64x64 macro (61.6 um
tall), and the east column, in R0, the other three 64x64 macros (84 um). The
columns are centred vertically. The core side lies along the inner band and
the flanks, and the match table, issue logic and output slice along the outer
band, next to ``mc_*``.

The inner edge carries 576 pins (50 for ``req_*``, 513 for ``wd_*``, four
outputs, core_clk, core_rst_n and seven scan pins), which take about 48% of
the 1,206 M5 tracks along 57.9 um. The outer edge carries 318 (``mc_*``,
ch_clk and ch_rst_n). Partitions route on M2 to M6.

Top pins
--------

The west edge carries 748 pins (562 flit inputs, 35 link outputs, 106
AXI4-Lite pins, 41 scan pins and four clock and reset pins) on M4 and M6
within the spine's 110.2 um. Each channel's 318 pins lie on the north or south
edge above or below partition N, on M5 and M7. The top routes signals on M2
to M7 and crosses partitions on M7.

Power grid and IR drop
======================

M8 and M9 carry power at the top in wide straps. The partitions bring VDD and
VSS out on M6 straps, which the top's grid reaches through stacked vias. VDD
and VSS bumps form a checkerboard on a 25 um pitch, so the nearest bump of the
same rail is 25 x 1.41 = 35 um away, and each bump feeds the grid over its
pad's footprint. Those feed points are the top's power sources for sign-off.

The static drop limit of 2.5% per rail is shared as 2.0% at the top, from the
bumps to the partition pins, and 0.5% inside a partition, because the drops of
the two levels add. The assumed powers are 3 mW for each two-clock macro and 5
mW for each 256x128 macro, 160 mW for the 48 macros, and the logic's power
comes from the activity of the workload run. At about 3 W/mm2 in a partition,
bumps 50 um apart with point feeds would have given about 2.7% at the top
alone, which is why the pitch is 25 um. An early drop analysis on the placed
floorplan, with these macro powers, checks the split before routing.

Test
====

Scan is full. ASAP7 SDFH flip-flops are swapped in after the floorplan and the
chains are stitched by placement. No chain mixes functional clock domains.
The chain lengths come from scan insertion.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 78

   * - Chain
     - Flops
   * - 2N (N = 0 to 7)
     - Partition N, core side (functional clock core_clk)
   * - 2N + 1
     - Partition N, channel side (ch_clkN)
   * - 16 and 17
     - Top, core_clk
   * - 18
     - Top, cfg_clk

All 19 chains are brought to ``scan_in[18:0]`` and ``scan_out[18:0]`` at the
west edge. In the RTL ``scan_out`` is tied low.

Cell count
==========

The first synthesis gives 12,023 cells for a partition, with its five macros,
and 90,263 for the top's own logic. MATCH_DEPTH is 32, the largest accepted
value, and the partition still comes out at about 55% of the 22,000 cells
first estimated, so that estimate was high. The top is 2.4 times its planned
38,000 cells, mainly in the request buffer, whose allocation, linked lists
and eight dispatch ports are built from wide flat multiplexers. After the
head queues and the timing fixes, run T3 gives 91,547 cells (request buffer
50,153), and the sign-off counts 80,358 without buffers and ties against at
most 57,000. The top's size is open (run A1).

.. list-table:: Partition (run P1, MATCH_DEPTH 32)
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Note
   * - ``match_table``
     - 5,349
     -
   * - ``chan_issue``
     - 3,603
     - SEC-DED encoder 551
   * - ``chan_ingress``
     - 2,388
     -
   * - ``req_queue``
     - 341
     -
   * - ``wstage_queue``
     - 248
     -
   * - ``chan_reset``
     - 89
     -
   * - Total, with the five macros
     - 12,023
     - 4,227 flip-flops

.. list-table:: Top (run T1)
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Area (um2)
   * - ``req_buffer``
     - 51,745
     - 7,045
   * - ``wbuf``, with the data mover
     - 15,763
     - 2,145
   * - ``hdm_decode``
     - 8,303
     - 1,039
   * - ``cfg_regs``
     - 6,886
     - 811
   * - ``flit_rx``
     - 6,383
     - 986
   * - ``slot_unpack``
     - 1,171
     - 189
   * - Total
     - 90,263
     - 12,215

Verification
============

The reference model covers decoding, interleave removal, the hash, the
decomposition, CRC-32 and SEC-DED. The self-checking testbench drives the
link, AXI4-Lite and eight controller ports and is written from this
specification and Ports and registers. Two Murphi models run under ``make
model``. ``flit_commit`` covers the flit commit, replay and credit exchange at
message level, and ``partition`` covers the queue, match table, staging and
reset handshake cycle by cycle. Both pass. Their sizes, what they leave out
and the findings that changed this specification are given in Protocol
models.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Content
     - Figure, goal and result (run B1)
   * - test=workload
     - Random flits at peak rate, credits reused 4 cycles after return,
       activity for power
     - req_per_kcycle, at least 3,960, measured 4,000
   * - test=latency
     - Uncontended flits of reads, writes and both, four requests to one
       channel, and the worst uncontended flit
     - flit_latency_cycles, at most 9, measured 9
   * - test=sustained
     - Credit loop of 64 cycles
     - sustained rate, reported, 1,031 requests a thousand cycles
   * - test=crc_replay
     - Each link fault alone, errors in replayed flits at several
       REPLAY_TIMEOUT values, bursts, misses in failed flits, 200 misses in a
       row, and REPLAY_TIMEOUT lowered below the running timer in WAIT by a
       write and by a configuration reset
     -
   * - test=parse_full
     - Parse errors with both buffers near full
     -
   * - test=hazards
     - The cases of one line, channel and bank listed in Ports and
       registers, section Meeting points
     -
   * - test=resets
     - First access after each reset, each reset alone and all together at
       minimum length in mid-traffic
     -
   * - test=reset_write
     - A core or channel reset stepped across the two transfers of a write,
       with the controller ready and stalled
     -
   * - test=config
     - Register rules, decoder commit rules, lock, every mode, mode changes
       while writes wait
     -
   * - test=starvation
     - Continuous reads against pending writes, write age bound, single
       writes meeting the match table at several fill levels
     -
   * - test=partition_limits
     - Write-then-read pairs of one line through all 32 match-table
       entries, every staging line filled behind stalled controllers, 128
       requests taken by each stalled channel in turn, the match table
       filled with 32 writes behind reads in the output slice, its oldest
       write in each entry in turn
     -
   * - test=review
     - Mover spacing, data credits of missed and dropped writes, a closed
       channel reopened, the mode carried with a request
     -

Run B1 made the first eleven runs in 26.9 to 28.6 s of CPU, with 99.4% of
lines and 99.0% of branches covered and 27 of 30 mutants killed (19 of 20 in
control logic). Run B3 made all twelve in 14.0 s at the top and 17.8 s for the
partition's draw, with 27 of 30 of the partition's mutants killed (19 of 20 in
control logic). No port shows the cycle in which a request is written into a
channel queue, so the latency figure is the arrival of the flit's last request
credit plus one cycle, since the credit comes a cycle after the dispatch
register is loaded and the queue write two cycles after it. test=latency
builds the worst uncontended flit, with four reads each to channels 0, 1 and 2
in beats 0 to 2 and four reads to channel 5 in beat 3. Its queues are written
at E5 to E8 and E6 to E9, and its last credit comes at E8, so the figure is 9.

The bench takes at most twelve runs, so the testbench's thirteenth test,
``test=held_writes``, runs as an own check (``make held-writes``, seeds 1 to
3). It holds writes behind stalled controllers until the link runs out of
request credits, releases every controller in the same cycle, keeps the
buffer busy behind slow controllers and holds writes behind queues full of
reads. Each partition may hold 33 lines read for the bus and not yet taken by
its controller, 32 in staging and one write in the output slice, since a
staging line is freed only when both halves of its write have entered the
slice (section Credit return). The stalled partitions hold 264 lines on
every seed, and held 272 before the fourth change under the freeze (section
RTL freeze). The test also shows that the 64 request credits bound the
lines in use: at most 64 of the 512 are taken in any phase, so a data beat
never finds a bank without a free line, and the buffer's handling of that
case cannot be reached from the ports.

Run P2 took the partition through its clock tree, routing and GDS with no
routing violation. It met setup at every corner and missed hold by 7.9 ps at
FF on ch_clk in func mode and by up to 169.8 ps in shift mode. The partition's
ECO stage (run P3) repairs hold of both modes on the routed layout in one
session, in shift mode with scan_en left free, and routes the changed nets
again; the partition then meets hold in both modes at every corner (+5.0 ps at
FF), with hold buffers at 8.12% of its cell area. Run T3 placed the
top with its scan chains within 49.0 ps of the core_clk period at the slow
corner. Run T5 kept the top's logic out of the partition gaps and edge strips,
which brought the global route's overflow from 323,948 to 9,269, and built the
top's clock tree (core_clk 637.1 ps, 152.7 ps skew over both levels at SS). The
top's remaining overflow, its setup after the tree (-307.6 ps) and its detailed
routing are open.

RTL freeze
==========

The RTL under ``rtl/`` is frozen as of the change that registers refilled
requests after the array read (runs T3 and T5 are built from it). From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and names it. The landing checks run the bench, coverage (at
least 90% of lines and branches) and the mutants at both levels on every
change.

Six such changes have been made since. Run T13 missed setup after its tree by
457.9 ps at the request buffer's clock-gate enables, behind about 1,200 ps of
logic from the list and queue counters (record T13). The request buffer now
keeps three registers a list, loaded from the next counts: whether the list
has requests in the array, the room in its head queue for a lane of each rank,
and its queue's write slot. A lane's direct write then selects registered
bits, and the links between stored lanes no longer wait for the split between
direct and stored lanes. The ports behave as before on every cycle; a lockstep
simulation of the two versions compared every output on every cycle (record
B4), though its stimulus then took the lanes' grant half a cycle late and drove
the buffer into inconsistent states, which record B5 corrected. In the request buffer synthesized alone with ideal wires, the latest
gate enable arrives 712 ps after the clock instead of 1,062 ps, for 63 more
registers and 2.5% more cells.

A second change followed from sign-off of T14 after its hold ECO, which missed
setup by 320.2 ps at the request buffer's row clock-gate enables, from the
decoder's ``dec_hit`` through the lane's list select, rank and room check. Every
valid lane now writes the array row of its own entry, stored or direct: the
entry is the request's own until it leaves, and only a stored entry's row is
read, so the rows of direct lanes are written and never read. The row gate's
enable then needs only registered bits. A checker bound into the bench shows in
every test that no refill reads a row last written for a direct lane and that
the lists never count more requests than there are entries, and the corrected
lockstep compares the two versions on every cycle (record B5).

A third change followed from the same sign-off, whose other setup misses started
at the decoder's ``dec_hit`` and ``dec_chan`` (slot data-gate enables -282.6 ps)
and in the write buffer's free-line search (the free map's inputs -286.7 ps) and
mover (macro address -230.2 ps). The decoder now registers a one-hot list
for each lane, and the request buffer places lanes list by list with
thermometer counts, so that no lane compares its list with another's. Each
write-buffer bank keeps two free rows, picked a cycle ahead from the
registered map, the write bank is a register, and the mover forms each bank's
read from registered state. No stage is added on the request path. A beat may
take a different row than before, up to three free rows a bank stay out of
the map, and after a core reset the first free row is offered a cycle later.
The bench, coverage and mutants pass as before, a checker bound into the write
buffer (``make wbuf-lines``) shows in every test that each line is in exactly
one place and that each macro reads the line the mover sends, and the top
routed with it leaves 964 router violations where the previous RTL left 7,425
(record B6).

The fourth change follows from the testbench's ``held_writes`` test, which
failed on every seed with 272 lines held by stalled partitions against 264.
The staging queue freed a line once its write's second half was read from
staging, while that half still waited in the issue and encode registers, so
its credit came back two writes early. The queue now keeps a freed pointer
of its own, moved when a write's second half enters the output slice, and
returns credits from it (section Credit return). The read pointer still
selects the next line to read. The test passes on seeds 1 to 3 with 264
lines, and the bench, coverage and mutants pass as before (record B7).

The fifth makes the replay timer fire when it stands at or past REPLAY_TIMEOUT
rather than only when it equals it, because a write or a configuration reset
can lower the limit below the running count (section Replay). ``test=crc_replay``
lowers it both ways in WAIT and fails on the earlier RTL (record B8).

The sixth feeds each partition's ``scan_clk`` port from the top's muxed core
clock instead of the ``scan_clk`` port, after flat timing of run T20 missed
shift hold by 105.7 ps at FF on 131 paths inside the partitions, from their
core-side pointers into their channel-side synchronizers. The top then
reached each partition's two clock pins over branches that shared no cell,
whose on-chip variation and offset counted against each other, while the
partition's own shift timing clocks both pins from one edge. Both pins now
hang on the partition's one leaf of the core_clk tree (record B9). In shift
mode the muxed core clock is scan_clk, and in functional mode the partition's
mux passes ch_clk, so no port behaves differently.

Two items were open at the freeze and would be such changes. The top's size
misses the sign-off's bar (80,358 cells against at most 57,000, record A1),
and the data mover's spacing of one line a partition every two core cycles
has no check of its own.
