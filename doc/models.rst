===============
Protocol models
===============

Two Murphi models check the rules that order and own requests before the
RTL is trusted with them. ``flit_commit`` follows the flit commit, replay and
credit exchange between the link partner and the block as messages.
``partition`` follows one partition's request queue, match table, staging
queue and reset handshake clock edge by clock edge. Both are small copies of
the design, at the smallest size at which requests collide, and every state
that such a copy can reach is explored. ``make model`` runs them with rumur,
compiles the generated verifier with ``cc -O2 -mcx16`` and runs it on four
threads. Its output lies in ``build/murphi``. ``make -C model/murphi
counterexamples`` repeats every counterexample listed below, together with
broken copies of the models that show each check can fail, and fails unless
each of those runs stops with its expected error.

Flit commit and replay
======================

The model holds a link partner, a lossy link in each direction and the
block's ``flit_rx``, request buffer and write buffer. The partner sends each
new flit within its request and data credits, keeps it for replay, rewinds on
``lnk_replay_req`` to the flit named by ``lnk_replay_seq`` and resends from
there without spending credits again. A flit is one message, but the block
holds two undecided flits, the one being built and the one awaiting its
decision, so a drop can reach the flit that follows. Entries and lines are
taken as a flit arrives and only against the free counts. A committed read
or write that hits is dispatched and returns its request credit, and a
write's line is later freed by the mover, which returns its data credit. A
miss, or a hit answered with an error because its channel closed, leaves on
the miss port with its request credit and, for an RwD, its data credit. The
link may damage a flit's CRC or its beat kinds, or lose the flit altogether
(a lost ``lnk_flit_sof``).

The replay timer is not counted in cycles. Because REPLAY_TIMEOUT exceeds the
link round trip, the timer is allowed to run out only when no replay request
is in flight and the copy of the expected flit sent after the partner's
rewind has come back and failed.

.. list-table:: Size
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Block
   * - Flits in a run
     - 4
     - unbounded
   * - Sequence numbers
     - modulo 3
     - modulo 256
   * - Flits outstanding past the expected one
     - at most 3
     - at most 256
   * - Request slots a flit
     - 2
     - 12
   * - Request credits and entries
     - 2
     - 64
   * - Data credits and lines
     - 2
     - 512
   * - Flits on the link
     - 2
     - about the round trip
   * - Link errors in a run
     - 2
     - unbounded

The model checks that every flit commits exactly once and in order, that no
request leaves before its flit commits or leaves twice (a miss in a flit that
fails and is replayed included), and that request and data credits are
conserved. The conserved sum is the partner's credits, the credits on their
way back, the entries and lines of committed requests, and the requests and
data beats of flits sent and not yet committed. A message that its receiver
cannot expect is an error, namely a credit beyond the partner's initial count,
a replay request for any flit other than the oldest uncommitted one, a second
replay request in flight, or a copy of a committed flit. No state may be
stuck, and from every state a run must be able to end with all flits
committed, all requests gone and all credits back at the partner.

The model leaves out beats and their timing, the CRC itself, per-channel
order and the eight dispatch ports, the rate of the miss port, the counters,
a core reset and the timing of a channel's closure. A closed channel is
stood for by letting any hit be answered with an error and any line be
discarded.

Partition
=========

The core side writes requests into the queue and lines into staging against
the top's credits, a write's line coming later than its request and in write
order. The channel side pops one entry a cycle. A write moves into the match
table, and a read is compared with every table entry and held at the head
while any matches. The oldest write issues, once its line is staged, when the
head read is held, when the table has reached its high-water mark, when no
read waits, or when it has aged to the bound. Otherwise a free read issues. A
write is two transfers into the two-entry output slice with nothing between
them, and its staging line is freed after the second. The controller accepts
the oldest offered transfer whenever it chooses and applies transfers in that
order to a memory of one-bit values.

The model runs twice. The traffic run has no resets, lets either clock run at
any rate, and lets each side see the other's pointer at once. Because both
pointers only move forward and each side reads only the other's pointer and
the slots it covers, a synchronizer delay merely reorders edges that the run
already explores. The reset run adds core and channel resets of their minimum
length and the handshake of the specification, section Reset handshake, in
the form given under Findings. There every crossing goes through two stages,
the two bits of the core-side state may be seen a cycle apart, and the clocks
keep their ratio (no two ch_clk edges without a core_clk edge between them and
no three core_clk edges without a ch_clk edge). The handshake keeps its own
figures, 16 cycles of reset, 16 cycles in DOWN, 4 cycles of release and the
top's 8 cycles before it reopens a channel.

.. list-table:: Size
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Traffic run
     - Reset run
     - Block
   * - Line addresses
     - 2
     - 1
     - 2\ :sup:`30`
   * - Request queue entries
     - 3
     - 2
     - 128
   * - Match table entries, high-water mark
     - 2, 2
     - 2, 2
     - 32, 28
   * - Staging lines
     - 2
     - 2
     - 32
   * - Write age bound (ch_clk cycles)
     - 2
     - 1
     - 64
   * - Data values written
     - 0, 1
     - 1
     - any
   * - Resets in a run
     - none
     - 2
     - any

The model checks that a read returns the newest value written before it in
request order, that each write issues with its own staging line, that no
transfer comes between the halves of a write and no second half without its
first, that no queue entry or staging line is overwritten before it is read,
that the channel side never pops an entry or reads a line that the core side
has cleared, and that the oldest staged write is passed over in at most as
many cycles as the age bound while reads keep coming. In the traffic run no
state may be stuck or only repeat itself. In the reset run the clock ratio
counters change on every edge, so a bound stands in for that check: once both
resets have ended and no transfer is left, both sides must be running again
within 48 ch_clk cycles. After a reset, reads are checked only on lines
written since, because a write in flight at the reset may or may not have
reached the memory.

The model leaves out the bank and row decomposition (a line address stands
for rank, bank group, bank, row and column), SEC-DED, the two-line ingress
buffer and the half-line writes into staging (a line enters staging in one
core cycle and its pointer moves after it), Gray coding (a pointer is sampled
old or new), the pulse form of the credits (the top's credits follow the
pointers it sees) and the controller's acceptance bound.

Results
=======

.. list-table:: Runs on four threads
   :header-rows: 1
   :widths: 22 18 22 14 24

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - flit_commit
     - 2,868,563
     - 12,383,662
     - 130
     - no error
   * - partition, traffic
     - 17,179,872
     - 274,877,952
     - 135
     - no error
   * - partition, reset
     - 5,777,594
     - 48,681,941
     - 37
     - no error

Times were taken on a shared, fully loaded machine, and ``make model`` took
about five and a half minutes in all. The time of ``flit_commit`` is mostly
its liveness pass.

Findings
========

Replay after a stale flit
-------------------------

A drop also discards the flit whose beat 0 followed the dropped flit's beat 3
(the specification, section Commit and drop). In WAIT that flit may be the
replayed expected flit. In the model flit 0 fails its CRC check and is dropped
with a replay request for 0, and flit 1, already started, is dropped with it.
The partner resends flit 0 directly behind flit 1, whose own silent drop in
WAIT then takes flit 0 with it. A partner that sends back to back finishes the flit in
progress when the request reaches it and then starts the replay, so without
a gap every replay after the first error would be lost in the same way. The
idle cycle that the link partner leaves before each replay (Ports and
registers, section Link partner rules) is what prevents this, and the model
assumes it. Test: a CRC error while the partner sends back to back, with the
gap of one idle cycle before the replayed flit.

Last flit lost
--------------

There is no acknowledgement, and the replay timer runs only in WAIT. If the
last flit of a burst is lost, or its last beat is, and the partner sends
nothing after it, the block waits in RUN for good and the flit's requests are
never served. The model finds this with flits 0 to 2 committed and flit 3
lost. It assumes that the partner sends empty flits whenever it has nothing
else to send, so the next flit's sequence number shows the loss, and this
must be added to the link partner rules. Test: the ``lnk_flit_sof`` of the
last flit of a burst dropped, then empty flits, giving one replay and every
request served.

Sequence numbers in WAIT
------------------------

A sequence number names a flit only while at most 256 flits, the expected one
included, have been sent from the expected one on. In WAIT the partner resends
from the expected flit after each replay request and keeps sending while the
block drops everything. With back-to-back flits it sends REPLAY_TIMEOUT / 4
flits between two requests. Above 1024 cycles flit e + 256 is sent before the
next request arrives, reaches the block with the number of e and commits in
its place. At 1024, the reset value, the margin is nil, and a partner that
reacts one cycle later to the second request than to the first already sends
flit e + 256. The model, with numbers modulo 3 and four flits outstanding,
makes the replay request name two flits at once. The design now holds the timer to at most 960 cycles, which leaves 64 cycles for
variation in the partner's reaction to ``lnk_replay_req``, and resets it to 512. Test: a second CRC error on the replayed flit with
REPLAY_TIMEOUT at its largest value and the partner sending empty flits, with
no flit committed out of order.

Core reset during the handshake
-------------------------------

With the handshake as first stated, the core side leaves DOWN only after it
has acknowledged, and the channel side leaves WAIT_UP only when core_down
falls. A core reset after the acknowledgement and before the channel side has
seen core_down fall restarts the core side, which waits for ch_down, while the
channel side waits in WAIT_UP. In the model a core reset takes the partition
through DRAIN and DOWN to the acknowledgement, a second core reset follows
while the channel side enters WAIT_UP, and ``chan_up`` stays low for good. The
rule the model passes with, and that ``chan_reset`` implements, has two parts.
The core side steps through the states {core_down, core_ack} = 00, 10, 11, 01,
00, one bit a step, so that core_down falls four cycles before core_ack (the
release step) and ``chan_up`` rises with it. The channel side goes back from
WAIT_UP to DOWN when core_ack is 0 while core_down is 1, which only a core
reset in mid-handshake produces. Test: a core or channel reset, then a core
reset in each core cycle from the acknowledgement to the first request after
``chan_up`` rises, with traffic resuming.

Read pointers cleared at once
-----------------------------

If the channel side clears its read pointers in the cycle it enters DOWN, the
core side can see them jump to zero while it is still open, and the top's
count of free queue entries jumps with them. In the model the top then writes
over queue entries that the channel side has not read. The model clears the
read pointers three ch_clk cycles after ch_down rises, as ``chan_reset``
does, by which time the core side has closed and no longer counts freed
entries.

This margin, like the rest of the handshake, rests on its cycle figures. With
the reset, DOWN and release lengths cut to 3, 3 and 1 cycles and the clock
ratio left free, the channel side clears its read pointers before the core
side has closed, and the same failure follows.

Decisions
=========

These points are not fixed elsewhere and the models take them as stated.

* A write leaves the match table when its first half enters the output slice.
  A write popped in one cycle is compared with the head read from the next.
  A pop into the table sees the table as it was at the start of the cycle.
* No read waits means the queue head is empty or a write. The high-water mark
  and the age bound let the oldest staged write issue ahead of a free read.
* The output slice takes a transfer when it held fewer than two at the start
  of the cycle, and the controller applies transfers in the order it accepts
  them.
* The core side leaves DOWN only after it has cleared its pointers and
  acknowledged in the same stay in DOWN.
* Requests in the queue when a reset begins are lost without ``req_drop`` and
  without a count, since DISCARDS counts only the dispatch pipeline.
* While DOWN, the core side returns no credits, and its copy of the read
  pointers follows the synchronized values, because the top reloads 128 queue
  and 32 staging credits when it reopens the channel.
