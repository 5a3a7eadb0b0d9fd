=================================
Anantapur-HDM ports and registers
=================================

The top ``anantapur_hdm`` receives flits from the link partner on its west
edge, is configured over AXI4-Lite on the same edge and drives eight DRAM
controller ports, channels 0 to 3 on the north edge and 4 to 7 on the south
edge. Each controller port is the outer port of one copy of the partition
``hdm_channel``. Flit and header layouts, the address mapping, the pipeline
and the reset handshake are given in the specification, and this document
refers to its sections by name.

All inputs are sampled and all outputs change at the rising edge of the
clock named for them. The resets are synchronous and active low.

Top ports
=========

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - 500 MHz, core_clk divided by 2 with rising edges aligned
   * - ``ch_clk0`` to ``ch_clk7``
     - in
     - 1 each
     -
     - 800 MHz clock of channel N, asynchronous to the others. The reset
       handshake holds for any ch_clk from 500 MHz to 1 GHz.
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Core reset
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - Configuration reset
   * - ``ch_rst_n0`` to ``ch_rst_n7``
     - in
     - 1 each
     - ch_clkN
     - Channel reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - Both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``
     - in
     - 19
     - scan_clk
     - Chain inputs, bit 2N partition N core side, 2N+1 partition N
       channel side, 16 and 17 top core_clk, 18 top cfg_clk
   * - ``scan_out``
     - out
     - 19
     - scan_clk
     - Chain outputs, same order, tied low before scan insertion

.. list-table:: Link
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_flit_ready``
     - out
     - 1
     - core_clk
     - Block out of reset and accepting beats. Low during a core reset, and
       rises at the fifth core_clk edge that samples ``core_rst_n`` high.
       While it is high, beats are not refused.
   * - ``lnk_flit_valid``
     - in
     - 1
     - core_clk
     - A beat is present
   * - ``lnk_flit_sof``
     - in
     - 1
     - core_clk
     - The beat is beat 0 of a flit
   * - ``lnk_flit_data``
     - in
     - 512
     - core_clk
     - The beat, slot s in bits [128s+127:128s]
   * - ``lnk_flit_hdr``
     - in
     - 16
     - core_clk
     - Flit header, valid with ``lnk_flit_sof``
   * - ``lnk_flit_crc``
     - in
     - 32
     - core_clk
     - CRC-32 of the flit, valid with beat 3
   * - ``lnk_crd_req``
     - out
     - 4
     - core_clk
     - Request credits returned in this cycle, 0 to 9
   * - ``lnk_crd_data``
     - out
     - 2
     - core_clk
     - Data credits returned in this cycle, 0 to 3
   * - ``lnk_replay_req``
     - out
     - 1
     - core_clk
     - One-cycle pulse, replay from ``lnk_replay_seq``
   * - ``lnk_replay_seq``
     - out
     - 8
     - core_clk
     - Expected sequence number, set with each ``lnk_replay_req`` and held
       until the next, 0 after a core reset
   * - ``lnk_miss_valid``
     - out
     - 1
     - core_clk
     - One cycle for each request that leaves unserved, at most one a cycle
   * - ``lnk_miss_tag``
     - out
     - 16
     - core_clk
     - Its tag, valid with ``lnk_miss_valid``
   * - ``lnk_miss_write``
     - out
     - 1
     - core_clk
     - 1 when it was an RwD
   * - ``lnk_miss_error``
     - out
     - 1
     - core_clk
     - 0 when it hit no decoder, 1 when its channel was closed

.. list-table:: Configuration (AXI4-Lite slave, no protection ports)
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - cfg_clk
     - Write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - cfg_clk
     - Byte address, bits 1:0 ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - cfg_clk
     - Write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - cfg_clk
     - Write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - cfg_clk
     - Write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg_clk
     - Always OKAY (0)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - cfg_clk
     - Read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - cfg_clk
     - Byte address, bits 1:0 ignored
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - cfg_clk
     - Read data handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - cfg_clk
     - Read data, response always OKAY (0)

.. list-table:: Controller port of channel N (N = 0 to 7)
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mcN_valid``
     - out
     - 1
     - ch_clkN
     - A transfer is offered, held with its payload until accepted
   * - ``mcN_ready``
     - in
     - 1
     - ch_clkN
     - The controller accepts. A transfer happens when both are high.
   * - ``mcN_write``
     - out
     - 1
     - ch_clkN
     - 1 for a write half, 0 for a read
   * - ``mcN_last``
     - out
     - 1
     - ch_clkN
     - 1 on a read and on the second half of a write
   * - ``mcN_tag``
     - out
     - 16
     - ch_clkN
     - Tag of the request
   * - ``mcN_rank``
     - out
     - 1
     - ch_clkN
     - Rank
   * - ``mcN_bg``
     - out
     - 3
     - ch_clkN
     - Bank group
   * - ``mcN_bank``
     - out
     - 2
     - ch_clkN
     - Bank
   * - ``mcN_row``
     - out
     - 17
     - ch_clkN
     - Row
   * - ``mcN_col``
     - out
     - 7
     - ch_clkN
     - 64-byte burst index within the row
   * - ``mcN_wdata``
     - out
     - 256
     - ch_clkN
     - Bytes 0 to 31 of the line, then 32 to 63, no meaning on a read
   * - ``mcN_wecc``
     - out
     - 10
     - ch_clkN
     - SEC-DED (266,256) check bits of ``mcN_wdata``, no meaning on a read

A read is one transfer and a write two consecutive transfers with the same
tag and address, as described in the specification, section Controller
transfers, which also defines the check bits.

Partition ports
===============

``hdm_channel`` has no parameter override at instantiation and no
configuration ports. MATCH_DEPTH (32 planned, 16 to 32 accepted) and
WRITE_AGE_LIMIT (64) are fixed in the partition.

.. list-table:: hdm_channel
   :header-rows: 1
   :widths: 22 6 7 10 8 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - inner
     - The top's muxed core clock (scan_clk in shift mode)
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - inner
     - The top's registered core reset
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - inner
     - A request, at most one a cycle, sent only against a queue credit
       (and a staging credit for a write)
   * - ``req_write``
     - in
     - 1
     - core_clk
     - inner
     - 1 for an RwD
   * - ``req_tag``
     - in
     - 16
     - core_clk
     - inner
     - Tag
   * - ``req_addr``
     - in
     - 30
     - core_clk
     - inner
     - Channel line address A
   * - ``req_mode``
     - in
     - 2
     - core_clk
     - inner
     - Decomposition mode sampled at decode
   * - ``req_crd``
     - out
     - 1
     - core_clk
     - inner
     - One pulse for each queue entry popped
   * - ``req_drop``
     - out
     - 1
     - core_clk
     - inner
     - One pulse for each request discarded while ``chan_up`` is low
   * - ``wd_valid``
     - in
     - 1
     - core_clk
     - inner
     - The line on ``wd_data`` is for this channel, at most one line in two
       cycles
   * - ``wd_data``
     - in
     - 512
     - core_clk
     - inner
     - Broadcast bus, shared by all partitions
   * - ``wd_crd``
     - out
     - 1
     - core_clk
     - inner
     - One pulse for each staging line freed
   * - ``chan_up``
     - out
     - 1
     - core_clk
     - inner
     - Core side open, the top may dispatch
   * - ``ch_clk``
     - in
     - 1
     -
     - outer
     - Channel clock
   * - ``ch_rst_n``
     - in
     - 1
     - ch_clk
     - outer
     - Channel reset
   * - ``mc_*``
     - in, out
     - 316
     - ch_clk
     - outer
     - As ``mcN_*`` of the top, same names without N
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - The top's muxed core clock, as on ``core_clk`` (scan_clk in shift mode);
       the partition's own mux passes it to the channel side in shift mode only
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     -
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan_clk
     -
     - Bit 0 core-side chain, bit 1 channel-side chain, ``scan_out`` tied
       low before scan insertion

The top has at most 128 requests and 32 write lines of one partition
outstanding against its credits. The n-th line with ``wd_valid`` belongs to
the n-th write sent on ``req_*`` and may come in the cycle of that request or
later.

Registers
=========

Registers are 32 bits wide at word-aligned byte addresses. Unused bits read
0. A write to an undefined address or to a read-only register is ignored and
a read of an undefined address returns 0, both with an OKAY response. Bytes
whose ``s_axil_wstrb`` bit is 0 keep their value, and the commit and lock
fields of DEC_CTRL act only in a write with ``s_axil_wstrb[1]`` set.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x48444D31
     - Block identifier
   * - 0x004
     - DECOMP_MODE
     - RW
     - 0
     - [1:0] decomposition mode, sampled with each request at decode
   * - 0x008
     - REPLAY_TIMEOUT
     - RW
     - 512
     - [15:0] replay timer in core cycles. Values below 64 act as 64 and
       values above 960 act as 960, so that no sequence number can alias
       between two replay requests. The register reads back as written.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [7:0] ``chan_up`` of each partition, [8] replay wait (WAIT state).
       The top opens channel N 8 core cycles after bit N rises, before a
       flit sent after the read can reach it.
   * - 0x010
     - FLITS_COMMITTED
     - RO
     - 0
     - Flits committed, empty flits included
   * - 0x014
     - FLITS_DROPPED
     - RO
     - 0
     - Flits dropped, each counted once
   * - 0x018
     - REPLAYS_SENT
     - RO
     - 0
     - ``lnk_replay_req`` pulses
   * - 0x01C
     - MISSES
     - RO
     - 0
     - Requests sent on the miss port with ``lnk_miss_error`` 0
   * - 0x020
     - CHANNEL_ERRORS
     - RO
     - 0
     - Requests sent on the miss port with ``lnk_miss_error`` 1
   * - 0x024
     - DISCARDS
     - RO
     - 0
     - ``req_drop`` pulses of all partitions
   * - 0x100 + 0x20n
     - DEC_BASE n
     - RW
     - 0
     - [23:0] base in 256 MB units
   * - 0x104 + 0x20n
     - DEC_SIZE n
     - RW
     - 0
     - [23:0] size in 256 MB units
   * - 0x108 + 0x20n
     - DEC_DPA_BASE n
     - RW
     - 0
     - [10:0] DPA base in 256 MB units
   * - 0x10C + 0x20n
     - DEC_CTRL n
     - RW
     - 0
     - [2:0] iw code, [6:4] ig code, [8] commit (reads as last written),
       [9] committed (RO), [10] lock, [11] error (RO)

The decoder registers, DECOMP_MODE and REPLAY_TIMEOUT are in the cfg_clk
domain and are cleared by a configuration reset. The counters (32 bits,
wrapping) and STATUS are in the core_clk domain, are cleared by a core reset
and read 0 during it. The commit, uncommit and lock rules are those of the
specification, section HDM decoders.

The slave may take a write and a read at the same time. Address and data of
a write may arrive in either order, and ready and response timing is free. A
read in the cycle in which the same register is written returns the old or
the new value, and a counter returns its value at some cycle of the read. A
write to a decoder or to DECOMP_MODE applies to each request whose beat is
registered at the link port after ``s_axil_bvalid`` of that write is high,
and to no request whose beat was decoded before the write's address and data
were both accepted. A request between the two sees either state.

Link partner rules
==================

The testbench's link model must keep these rules, and a partner that breaks
them is outside this specification. Bit errors on the link are not a breach
of them, since the CRC check and replay exist to handle them.

1. After a core reset it holds 64 request credits and 512 data credits and
   starts with sequence number 0 once ``lnk_flit_ready`` is high.
2. It presents a beat only while ``lnk_flit_ready`` is high. A flit is four
   beats in order, ``lnk_flit_sof`` on beat 0, and idle cycles may come
   between beats.
3. For each new flit it spends one request credit for each Req or RwD header
   and one data credit for each data beat, and it sends a flit only within
   its credits. A replayed flit uses the credits of its first sending.
4. It adds ``lnk_crd_req`` and ``lnk_crd_data`` to its credits in each cycle.
5. On ``lnk_replay_req`` it sends again, in order and unchanged, the flits
   from ``lnk_replay_seq`` on, and may then go on with new flits.
6. Before the first flit of each replay it leaves at least one idle cycle
   after the last beat of the previous flit. A flit whose beat 0 directly
   follows a dropped flit's beat 3 is dropped with it.
7. REPLAY_TIMEOUT is set above its round trip from ``lnk_replay_req`` to the
   first replayed beat.
8. When it has no request to send it keeps sending empty flits, at least one
   in every REPLAY_TIMEOUT cycles. The block has no acknowledgement and its
   replay timer runs only after a drop, so a lost last flit is noticed only
   when a later flit arrives with the next sequence number.

Controller rules
================

1. A transfer takes place at a ch_clk edge at which ``mcN_valid`` and
   ``mcN_ready`` are both high. ``mcN_ready`` may be high with no transfer
   offered and may change in any cycle.
2. The controller accepts each offered transfer within 64 ch_clk cycles. A
   core reset's drain of the channel side relies on this bound.
3. It takes the two halves of a write as one write, in the order accepted.
4. It is reset with ``ch_rst_nN``, since a transfer cut by that reset is
   abandoned on both sides.

Ports in reset
==============

No port accepts a transfer while the logic behind it is in reset. The first
access after each reset ends is served as in normal operation, except that
after a core reset a request for a channel that is not yet open is answered
with error 1.

.. list-table:: Port behaviour by reset
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Core reset
     - Configuration reset
     - Reset of channel N
   * - ``lnk_flit_*``
     - Ignored while ``lnk_flit_ready`` is low. A flit that starts in the
       first cycle with it high is taken, with sequence number 0.
     - Not affected
     - Not affected
   * - ``lnk_crd_*``, ``lnk_replay_*``, ``lnk_miss_*``
     - 0 during the reset. Requests dispatched to a channel that is not yet
       open leave on the miss port with error 1.
     - Not affected. Requests decoded after it are misses.
     - Channel N's committed requests leave on the miss port with error 1
       until N opens again
   * - ``s_axil_*``
     - Not affected. Counters and STATUS read 0.
     - No handshake. ``bvalid`` and ``rvalid`` low.
     - Not affected. STATUS[N] reads 0.
   * - ``mcN_*``
     - Every transfer already issued completes (the one offered and up to
       three requests behind it, with both halves of each write), then
       ``mcN_valid`` stays low until N opens and is sent a request
     - Not affected
     - ``mcN_valid`` low from the second ch_clk edge of the reset until N
       opens and is sent a request
   * - Partition ``req_*``, ``wd_*``
     - ``chan_up`` low. A request that the top's dispatch register presents
       in the first cycle of the reset is written into the queue, then
       issued before the drain or cleared by the handshake. Requests
       presented while the partition's registered reset is low are ignored.
       Neither pulses ``req_drop``. Lines that still arrive are discarded.
     - Not affected
     - ``chan_up`` low in partition N. Requests and lines that still arrive
       are discarded, and each request pulses ``req_drop``.

Meeting points
==============

The table gives the outcome wherever two requests meet on one address or
resource, or states that the order is free. "Before" means accepted earlier
on the controller port. Requests to one line always share a channel, because
the channel is a function of the line.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Write, then read of the same DRAM location, in one flit or in
       different flits
     - Both halves of the write are accepted before the read is offered.
       The read returns the written data.
   * - Read, then write of the same location
     - The read is accepted before the write
   * - Write, then write of the same location
     - In request order
   * - Read, then read of the same location
     - In request order
   * - Reads and writes of different locations in one channel
     - Reads keep their request order, and so do writes. A write does not
       pass an older read. A read may pass an older write, and that order
       is free.
   * - Requests of different channels
     - Order free
   * - One line under two decomposition modes
     - Order is kept by DRAM location (rank, bank group, bank, row, column),
       whatever the line address and mode. One line decomposed under two
       modes reaches two locations, whose order is free.
   * - Many requests of one flit for one channel
     - Queued one a cycle in request order, the m-th at E(4+m), or at
       E(5+m) when the channel's requests are in beat 3 (the specification,
       section Pipeline and latency)
   * - Two requests with one tag
     - No check. Each is handled alone.
   * - Data beat and mover read on one write-buffer bank in one cycle
     - The beat is written and the mover's read waits one cycle. No data is
       lost and the ports see only a later bus cycle.
   * - One write-buffer line
     - Reused only after it is freed (read for the bus, its RwD sent on the
       miss port, discarded for a closed channel, or its flit dropped). A
       data credit does not return before the read of its line.
   * - Misses and channel errors on the miss port
     - One a cycle. Misses leave in request order, and the errors of one
       channel in request order. Order between misses and errors, and between
       channels, is free.
   * - A miss in a dropped flit
     - Not sent. Once its replay commits, sent once and counted once in
       MISSES.
   * - A flit whose beat 0 directly follows a dropped flit's beat 3, or
       that aborted an incomplete flit
     - Dropped, with no further replay request in WAIT
   * - A decoder written while requests use it
     - A request sees the decoder committed with its current fields or
       uncommitted, not half-written. Overlapping decoders resolve to the
       lowest number. Timing window as in section Registers.
   * - DECOMP_MODE written in traffic
     - Each request uses the mode sampled at its decode
   * - A request for channel N when N goes down
     - One of these, and only one: accepted on ``mcN``, sent on the miss
       port with error 1, discarded with ``req_drop`` (counted in
       DISCARDS), or lost from the partition's queue when the handshake
       clears it. A write lost to a reset is not performed, and a later read
       of its location returns the data from before it.
   * - Credits of one partition
     - At most 128 queue entries and 32 staging lines outstanding. Credits
       are set again to 128 and 32 when the channel reopens.
