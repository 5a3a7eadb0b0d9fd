===========================
Anantapur-HDM design review
===========================

The architecture plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Each row below is a
fault shown by such a case or by a model, with the fix now in the
specification and the test or run that covers it. Rows R1 to R13 come from the
first review, rows S1 to S6 from the second, made on the fixed plan, and rows
M1 to M5 from the Murphi models (Protocol models, section Findings). No
requirement was eased.

A bench run is named by its plusarg (test=NAME), and its figures are those of
run B1. ``make model`` runs the models. Where a row says that a model fails
with a rule taken out, that run belongs to ``make -C model/murphi
counterexamples``, which fails unless each of its runs stops with its expected
error. Runs P1 and T1 place the partition and the top, runs T2 and T3 place
the top again after changes to its RTL, and run A1 sizes the request buffer.
Run P2 routes the partition, and run R9 analyses the static drop of that
layout. A row marked open has been measured and does not meet its goal, and a
check marked not run yet has no result.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An RwD in slot 0 and a read of the same line in slot 1, both for
       channel 2. The write travelled with its line, one stage slower, so
       both reached the partition's single queue write port in one cycle and
       the read could be queued first and return stale data.
     - serious
     - Reads and writes take the same path and timing to the request queue.
       The line follows through a two-line ingress buffer into staging, and
       the channel side issues a write only when the staging pointer shows
       its line.
     - test=hazards, a write and a read of one line in adjacent slots of a
       flit and across two flits, and many collisions on a few lines.
       ``make model``, partition, checking that a read returns the newest
       value written before it (passes, and fails without the match hold).
   * - R2
     - A read in beat 0 that hit no decoder left on the miss port before the
       CRC was known. The flit failed CRC, the replay missed again, and the
       host saw two misses for one tag. Misses also kept their credits, so 64
       of them, after a configuration reset, stopped the link.
     - serious
     - A miss keeps its entry until its flit commits, then leaves on the miss
       port, one a cycle, and returns its credit as it leaves. An RwD miss
       frees its line.
     - test=crc_replay, a miss in beat 0 of a flit that fails and again in
       its replay, and 200 misses with no decoder committed. ``make model``,
       flit_commit, checking that no request leaves twice or before its flit
       commits (passes, and fails when misses leave undecided entries).
   * - R3
     - With 60 of 64 entries in use, a bit error in the beat kinds turned
       three data beats into twelve headers, and allocation ran past the free
       entries before the CRC result, overwriting committed requests.
     - serious
     - Entries and lines are taken only against the free counts. A flit that
       needs more than is free, or whose data beats do not match its RwD
       headers, fails like a CRC error.
     - test=parse_full, each parse error with the request buffer filled
       through a slow channel, and beats that meet exactly as many free
       entries as they need. ``make model``, flit_commit with a corrupt parse
       (passes).
   * - R4
     - Flit 10 failed CRC with flits 11 to 17 in flight. A replay request
       for each dropped flit restarted the sender eight times. With a single
       request, a replayed flit 10 that failed again left the block waiting
       for good.
     - serious
     - One replay request on entering the wait, silent drops while waiting,
       and a replay timer longer than the link round trip that asks again.
       The partner's rules are stated.
     - test=crc_replay, a replayed flit that fails again at REPLAY_TIMEOUT
       10, 100 and 5000, and bursts of errors in flits and their replays.
       ``make model``, flit_commit, checking that each flit commits once and
       in order and that every run can finish (passes).
   * - R5
     - A core reset reached a channel side one ch_clk cycle after the
       controller took the first half of a write. The second half was not
       sent, and the next transfer completed the old write with the wrong
       data, which per-half check bits cannot detect.
     - serious
     - On a core reset the channel side stops popping and issuing, completes
       every transfer already issued (the one offered and up to three
       requests behind it, with both halves of each write) and then clears.
       The reset handshake keeps ``chan_up`` low until this is done, relying
       on the controller's 64-cycle acceptance bound.
     - test=reset_write, a core reset stepped cycle by cycle across the
       offer of a write with ``mc_ready`` high, and every second cycle with
       the controller stalled. ``make model``, partition reset run (passes,
       and fails when the drain does not wait for the second half).
   * - R6
     - 64 request credits sustain four requests a ns only for a credit loop
       of 16 ns, and a link round trip is longer.
     - serious, partly accepted
     - Four a cycle is a burst rate, held by 64 entries for a loop of about
       16 core cycles. Sustained reads are bounded by the link's response
       path, about one 64-byte read a ns, which 64 credits hold up to a 64 ns
       loop. The workload's link model reuses a credit four cycles after its
       return.
     - test=workload, 4,000 requests a thousand cycles against at least
       3,960. test=sustained, 1,031 a thousand cycles with a 64-cycle credit
       loop.
   * - R7
     - Five reads of a flit for one channel, about a third of random 16-read
       flits, or three writes for one channel, were queued at E10 or E11.
     - serious
     - With R1 the k-th request for a channel is queued at E(4+k), or at
       E(5+k) when the channel's requests are in beat 3. An uncontended flit
       is defined and the figures beyond it are listed.
     - test=latency, 9 cycles against at most 9, taken from the flit's last
       request credit because no port shows the queue write
   * - R8
     - Five macros, 41.8 um wide in all with their pins on the left edge and
       M1 to M4 blocked, could not all face one central channel in the middle
       40 um of a 60 by 120 um partition.
     - serious
     - Two macro columns on the centre line face one channel of about 10 um.
       The west column (MY) holds the 128x64 and one 64x64 macro, the east
       column (R0) three 64x64 macros.
     - CI floorplan check (``make floorplan-check``), which passes on run P1
       and fails on a copy with one staging macro flipped to MY. Placement
       congestion map of the partition (run P1), hottest in the macro channel
       and along the south edge, with one global-route overflow on M3. The
       routed partition (run P2) ends global routing with no overflow and
       detailed routing with no violation.
   * - R9
     - At about 3 W/mm2 in a partition, bumps 50 um apart on each rail with
       point feeds gave about 2.7% drop at the top alone, against a planned
       share of 1.75%.
     - serious
     - Bump checkerboard on a 25 um pitch (35 um between bumps of a rail),
       each bump fed over its footprint, wide M8 and M9 straps, and a split
       of 2.0% at the top and 0.5% in a partition.
     - Static drop of the routed partition (``make ir-routed-hdm_channel``,
       run R9), fed where the top's M7 straps cross its M6 supply pins:
       4.24 mV (0.67%) on VDD and 4.09 mV (0.65%) on VSS at the worst strap
       position, against 0.5%, so the row is open. The routed drop of the
       top (``make ir-routed-anantapur_hdm``, run T14, before its hold ECO) is
       18.6 mV (2.95%) on VDD and 22.1 mV (3.51%) on VSS against 2.0%, worst
       in the link receiver, and 2.949% and 3.512% when fed at the sign-off
       configuration's points on the straps' centre lines; sign-off's ir
       check reads 1.61% and 1.76% on the same layout (record "T14: top
       routed from the band floorplan"), and the gap has not been traced. Not run yet: the early drop analysis of the placed
       top (``make top-ir-early``). The partition's whole sign-off run after P2 passed its IR
       check with 0.299% on VDD and 0.283% on VSS, fed over all 42 pin
       shapes of each net on M6, which is kinder than the crossings above.
   * - R10
     - Eight 64-to-1 read ports of about 60 bits come to about 13,000 cells,
       with 3,840 storage flops, against 19,000 cells planned for the whole
       top.
     - serious (estimate)
     - The eight ports stay, since four a cycle with order kept per channel
       needs them, as linked lists over one data array. The top's size is
       derived again unit by unit from the first synthesis, and the spine's
       west region is sized from it.
     - First synthesis, cell count by unit (runs P1 and T1), with the
       specification corrected from it. The request buffer is 51,745 cells,
       four times this estimate, and the top's 90,263 exceed the planned
       38,000, so the row is open. With head queues and two refill ports in
       place of eight array ports the buffer is 48,400 cells (runs T2 and
       A1). The sign-off counts 78,718 cells at the top in run T2 and 80,358
       in run T3, after three RTL fixes, against at most 57,000.
   * - R11
     - With one channel held in reset, the shared buffer filled with its
       requests and the other seven channels stopped. Requests already in
       the dispatch pipeline reached a core side in reset.
     - minor
     - While ``chan_up`` is low, the channel's requests are answered with an
       error on the miss port. Requests already in the dispatch pipeline are
       discarded and counted.
     - test=resets, a channel reset in mid-traffic while the other channels
       keep at least 80% of their rate, and the first requests after it
       opens
   * - R12
     - With bank 1 full of lines for a stalled channel and the bus reading
       bank 0, an arriving data beat had no line in the bank it was allowed.
     - minor
     - A data beat goes to either bank with a free line, and the bus read
       yields that cycle on a conflict.
     - test=hazards, a slow channel holding its lines in the write buffer
       while the writes of the other channels finish
   * - R13
     - The bus register sat at mid-spine in the pipeline but east of the
       write buffer in the floorplan, and about 1,300 nets had to cross the
       write buffer on 1,312 M6 tracks.
     - minor
     - The bus register sits at mid-spine between the second and third macro
       pairs, the spine is about 110 um tall, and the strips over the macros
       hold no cells.
     - Global-route congestion of the top (run T1), 10,406 congested tiles,
       the worst around the request buffer and between the write-buffer pairs,
       so the row is open. The global-route map of run T5 (record T5) shows
       7,777 of its 9,269 overflow horizontally over the two macros beside the
       bus register region. With less of each layer held back, 239 remain,
       in one column of tiles at the region's east edge. The global route of
       run T14 after its tree overflows by 80 by area (374 in the router's
       total), 73 of it over the write buffer in two columns of tiles at the gap
       between the second and third macro pairs, with its map in the record
       "T14: top routed from the band floorplan", so the row is open.
   * - S1
     - The mover could send one partition a line every cycle, while staging
       takes two cycles a line, so the third line in a row found the two-line
       ingress buffer full.
     - serious
     - The mover sends any one partition at most one line every two core
       cycles and serves other channels in between.
     - Handled by the data mover, which skips a channel it sent to in the
       cycle before. test=review, runs of writes to one channel with other
       channels in between. test=hazards, back-to-back flits of three writes
       to one channel and long write bursts. Both check the data, but the
       spacing itself cannot be seen at the ports and is not checked.
   * - S2
     - Under a steady stream of reads, a write that no read matched, in a
       table below its high-water mark, never issued.
     - serious
     - A write that has waited WRITE_AGE_LIMIT (64 ch_clk cycles) in the
       match table issues ahead of reads.
     - Handled by the match table's age bound. test=starvation, lone writes
       behind a read stream in every channel, issued after 64 cycles and not
       before. ``make model``, partition traffic run (passes, and fails
       without the age condition).
   * - S3
     - Data credits returned only for lines sent on the bus. A committed RwD
       that missed, or met a closed channel, freed its line without a credit,
       so 512 of them stopped the link.
     - serious
     - A data credit returns whenever a committed write's line is freed, on
       the bus, by a miss, by a channel error or by a discard. A dropped
       flit's lines return none.
     - Handled. test=review, three RwD misses returning three data credits,
       a dropped flit returning none before its replay commits, and writes to
       a closed channel. Each drain of the bench checks that all 64 request
       and 512 data credits are back. ``make model``, flit_commit, checking
       that credits are conserved (passes, and fails when a dispatch keeps
       its credit).
   * - S4
     - A channel's credits were reloaded when ``chan_up`` rose while the
       mover still held lines of writes lost in the reset. Those lines then
       reached the reopened partition as the data of its next writes.
     - serious
     - The channel stays closed until ``chan_up`` is high, the mover holds no
       line of it (its lines are discarded with their credits returned) and 8
       cycles have passed. Then 128 queue and 32 staging credits are set.
     - Handled. test=review, a channel held in reset while its writes wait
       behind a slow controller, answered with errors, then reopened and sent
       reads and writes.
   * - S5
     - A reset cleared one side of a two-clock queue while the other side
       kept its pointer, so the channel side saw the pointer difference as a
       queue of stale entries and issued them.
     - serious
     - A reset handshake. The channel side drains and clears its read side,
       then the core side clears its write side, and the channel reopens only
       when both have answered. The core-side write pointers are cleared only
       by the handshake.
     - Handled by ``chan_reset``. test=resets, each reset alone and all
       together at their minimum lengths in traffic. test=reset_write, core
       and channel resets stepped across a write. ``make model``, partition
       reset run (passes).
   * - S6
     - The decomposition mode reached the partitions over configuration paths
       at a time unrelated to the requests, so a request's bank and row
       depended on when it reached the partition, and each partition needed
       cfg_clk paths across the level boundary.
     - minor
     - DECOMP_MODE is sampled with each request at decode and travels with it
       on ``req_mode``. The partition has no configuration ports.
     - Handled. test=config, mode changes while writes wait in a slow
       channel. test=review, a write keeping the mode of its decode while
       later requests use the new one.
   * - M1
     - Flit 0 failed its CRC check, and flit 1, already started, was dropped
       with it. A partner sending back to back resent flit 0 directly behind
       flit 1, whose own drop in WAIT took flit 0 with it, so every replay
       failed in the same way.
     - serious
     - The link partner leaves at least one idle cycle before the first flit
       of each replay (Ports and registers, section Link partner rules, rule
       6), as the specification already required.
     - ``make model``, flit_commit (passes, and fails without the idle
       cycle). test=crc_replay, bursts of CRC errors in back-to-back flits,
       with idle cycles before each replayed flit.
   * - M2
     - The last flit of a burst was lost and the partner sent nothing after
       it. With no acknowledgement and the replay timer running only in
       WAIT, the block waited in RUN for good and the flit's requests were
       never served.
     - serious
     - The partner sends empty flits whenever it has nothing else to send,
       at least one in every REPLAY_TIMEOUT cycles (Ports and registers,
       section Link partner rules, rule 8), so the next sequence number shows
       the loss.
     - ``make model``, flit_commit with empty flits (passes, and deadlocks
       without them). test=crc_replay, a lost and a truncated flit followed
       by later flits. A lost last flit followed only by empty flits has no
       bench test yet.
   * - M3
     - In WAIT the partner resends from the expected flit after each replay
       request and keeps sending. With REPLAY_TIMEOUT above 1024 it sent
       the flit 256 after the expected one before the next request, and that
       flit arrived clean with the expected number and committed in its
       place. At 1024, then the reset value, the margin was nil.
     - serious
     - The replay timer is held to 64 to 960 cycles, which leaves 64 cycles
       for variation in the partner's reaction, and REPLAY_TIMEOUT resets to
       512.
     - ``make model``, flit_commit (passes, and fails with a window wider
       than the numbering). test=crc_replay, a replayed flit that fails again
       at REPLAY_TIMEOUT 10 and 5000, the request repeated after 64 and 960
       cycles. Aliasing itself is checked only by the model.
   * - M4
     - A core reset after the acknowledgement and before the channel side
       saw ``core_down`` fall restarted the core side, which waited for
       ``ch_down``, while the channel side waited in WAIT_UP for
       ``core_down`` to fall. ``chan_up`` stayed low for good.
     - serious
     - The core side steps through {``core_down``, ``core_ack``} = 00, 10,
       11, 01, 00, one bit a step, with a release of 4 core cycles in which
       ``chan_up`` is already high. The channel side goes back from WAIT_UP
       to DOWN when it sees ``core_down`` without ``core_ack``. Both are in
       ``chan_reset``.
     - ``make model``, partition reset run (passes, and fails without the
       return to DOWN). test=resets and test=reset_write, single core and
       channel resets. A second core reset during the handshake has no bench
       test yet.
   * - M5
     - With the read pointers cleared in the cycle the channel side entered
       DOWN, the core side, still open, saw them jump and counted freed
       entries, and the top wrote over queue entries not yet read.
     - serious
     - The channel side clears its read pointers 3 ch_clk cycles after
       ``ch_down`` rises, when the core side has closed. This is in
       ``chan_reset``.
     - ``make model``, partition reset run (passes, and fails with the
       pointers cleared at once). test=resets, channel resets in
       mid-traffic.
