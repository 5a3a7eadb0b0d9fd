B6: decoder list bits, write-buffer free rows and macro reads
=============================================================

B6 is an RTL change on the branch ``b6`` (commit a2b0182), made in a scratch worktree
with 3 threads on CPUs 12 to 14, for the setup misses that remain behind B5 in sign-off
of T14 after its hold ECO (own timing session on its routed database, func mode, SS).
T17, its first top run, failed legalization, and T17b, with the legalization fix below,
was routed on the branch. B6 was merged into ``main`` after T17b's route.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason (T14 ECO)
   * - decoder, request buffer, top
     - the decoder registers one-hot lane lists (nine bits a lane) in its last stage
       in place of ``dec_hit`` and ``dec_chan``; the request buffer places lanes list by
       list, with thermometer counts, so no lane compares its list with another's
     - slot data-gate enables -282.6 ps, link gates -182.0 ps, ``row_next`` -146.3 ps,
       all from ``dec_hit`` through the list select and the lane ranks
   * - write buffer
     - each bank keeps two free rows; a row is picked a cycle ahead from the registered
       map with its digits decoded, so the map's next value needs only registered clears
     - 496 ``free_map`` inputs at -286.7 ps, on the loop through the 256-wide search
   * - write buffer, data mover
     - the write bank is a register; the mover gives each bank's read from registered
       state, and the send's choice only selects at the end
     - macro ``addr_in`` -230.2 ps and ``ce_in`` -203.9 ps, from ``spare_valid`` through
       the mover

No stage is added on the request path. The request buffer matches B5 for every input
with one-hot lists, which the decoder always gives. The write buffer differs from B5 in
which row a beat takes, holds up to three free rows a bank out of the map, and after
reset offers its first spare a cycle later.

Depth of the units alone
------------------------

Yosys with the flow's script at a 1,000 ps target on ASAP7 RVT at SS, OpenSTA with an
ideal clock, no wires and inputs at 0 ps (scratch scripts, not in the repository):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - B5
     - B6
   * - Slot data-gate enable, from the decoder
     - 737 ps
     - 448 ps
   * - Link gate enable
     - 815 ps
     - 690 ps
   * - ``row_next`` input
     - 804 ps
     - 678 ps
   * - ``free_map`` input, worst / its own loop
     - 916 / 829 ps
     - 720 / 203 ps
   * - Macro ``addr_in`` / ``ce_in``
     - 938 / 933 ps
     - 804 / 791 ps
   * - Decoder list registers' input
     - 750 ps (``dec_chan``)
     - 804 ps (``dec_list``)
   * - Request buffer cells; write buffer registers
     - 54,284; 3,603
     - 56,233; 3,712

Verification
------------

``signoff run signoff/anantapur_hdm.toml --only lock,design,bench,coverage,mutants -j 3``
in the worktree: bench 25 of 25 (4,000 a kilocycle, latency 9, sustained 1,031),
coverage 99.68% of lines and 99.07% of branches, mutants 27 of 30 and 17 of 20 in
control. A new survivor, ``second_valid[0]`` stuck at 0, loses free rows of bank 0; no
bench test uses more than 63 of the 512 lines, so the bench does not see it. A new own
check on the branch, ``make wbuf-lines``, binds a checker into the write buffer that
fails if a line is in two places, if the lines do not add up to 512, or if a macro's
read differs from the mover's send; it passes all twelve tests (3,772 lines written)
and fails on that mutant and on a wrong-row read. The rows check of record B5 passes
with the same counts as B5. A lockstep of the new request buffer against B5's, through
a wrapper outside the repository, passed seeds 1 to 4 for a million cycles each.

T17
---

T17 placed B6 with T16c's settings (record T16), 3 threads on CPUs 12 to 14, with the
partition views of P3. Its second global placement converged (bus register region at
0.099, wire length 1.51 million um before legalization, routability inflation +19.6%),
but legalization failed (DPL-0036): 52 input port buffers at the west edge near y =
226 um could not be placed on sites.

Those buffers sat at x 0.034 um, west of the first site (1.08 um), beside the link
and configuration ports. The request buffer's fence covers the core's west edge from y
63.7 to 300.8 um, and with B6's netlist it is 99.6 um wide (96.6 um in T16c), so the
nearest legal site outside it lay beyond the legalizer's reach of 100 um. On the
branch, legalization now puts a cell left west of the rows into the fence that holds
its part of the edge (``legalization.tcl``, commit 409e4f1).

T17b
----

T17b went on from T17's placement with that fix, 3 threads on CPUs 12 to 14 through
global route, then 11 threads on CPUs 0-7 and 12-14 for detailed routing.

.. list-table:: T17b against T16c, slow corner unless named (``4_place_timing.rpt``, ``5_*_timing.rpt``, ``6_grt_*``)
   :header-rows: 1

   * - Figure
     - T16c (B5)
     - T17b (B6)
   * - core_clk setup WNS, placed
     - -60.0 ps (103 endpoints)
     - -0.1 ps (1); partition outputs -66.9 ps (6, scan outputs to the west edge)
   * - Legalized wire length (HPWL)
     - 1,710,544 um
     - 1,664,289 um
   * - core_clk after the tree, mean and skew
     - 636.3 ps, 142.9 ps
     - 625.1 ps, 109.3 ps
   * - Setup WNS after the tree and repair
     - -270.2 ps (slot data gates)
     - -166.8 ps on 1,095 endpoints (a cloned dispatch clock gate's enable; the write
       buffer's macro inputs from ``chan_open`` at -143.8 ps)
   * - Global-route overflow (router total)
     - 90 by area (315)
     - 3, all over the write buffer
   * - Setup WNS at global route
     - -273.3 ps (3,752 endpoints)
     - -242.0 ps (2,768)
   * - Hold WNS at global route, SS and FF
     - -213.5 ps and -224.6 ps
     - -64.5 ps and -73.2 ps
   * - Hold buffers after the tree
     - 3.72%
     - 2.83%

T17b was then routed with eight passes in 94 minutes and streamed from the routed
database (``make top-final TOP_FINAL_FROM=route``), without the hold ECO. T18, T16c's
placement routed with main's flow (record T18), is the comparison. Its cells are drawn in
``anantapur_hdm_t17b_route.png`` (``picture.py`` on the routed database).

.. list-table:: T17b and T18 as routed, slow corner unless named (``6_route_*``)
   :header-rows: 1

   * - Figure
     - T18 (B5)
     - T17b (B6)
   * - Router violations after eight passes
     - 7,425 (5,425 in the request buffer's fence, 1,984 at the bus gap)
     - 964 (40 in the request buffer's fence, 875 at the bus gap)
   * - Setup WNS
     - -334.3 ps on 6,739 endpoints (slot data gates)
     - -322.7 ps on 5,155 endpoints (``queue_read`` through the dispatch select's buffer
       chain to ``req_addr``)
   * - Hold WNS, SS and FF
     - -233.4 ps and -240.5 ps
     - -56.0 ps and -75.9 ps
   * - core_clk over both levels, SS
     - 636.9 to 932.2 ps, skew 295.2 ps
     - 631.5 to 775.4 ps, skew 144.0 ps
   * - Cells, SLVT share
     - 109,887, 15.6%
     - 111,549, 12.6%

Five BUFx2 and BUFx5 stages carry T17b's worst path's select from the dispatch queue's
read pointer to 137 loads before a wire of 188 ps reaches the register. The route
stage's SPEF still names the tree builder's clock gate clones with slashes (the branch
renames them only from its next tree), so the dispatch registers behind them are
timed without those nets' wires in this report.

Sign-off's timing checks then ran on T17b's final layout, through a copy of the
top's configuration that names ``main``'s partition views, which T17b was built against
(``signoff run ... --only timing,routing -j 3`` on CPUs 12 to 14; the copy is not in
the repository, and the routing check had not finished when the session ended). They
read setup -311.8 ps at SS on 5,123 of 35,051 endpoints, from ``queue_read`` to
``req_addr``; hold in func -192.2 ps at SS at the controller input ``mc5_ready``, with
2,227 endpoints missing at FF; hold in shift -340.5 ps at SS, from the configuration
registers into the decoder's shift select registers; and 100 pins over the slew limit
at SS (T18: 160). T17b has had no hold repair.

Whole sign-off of T17b
----------------------

The whole sign-off then ran on T17b's final layout from a worktree of ``main`` at the
merge (B6's RTL, bench and configuration), whose build folder links T17b's top build and
a copy of P3's partition build (``signoff run signoff/anantapur_hdm.toml --record -j 3``,
CPUs 8 to 11, run ``t17b_whole``, 3 hours). It ended SIGNOFF FAIL with 20 checks passed.

.. list-table:: Whole sign-off, T18 (B5) and T17b (B6), both as routed without hold repair
   :header-rows: 1

   * - Check
     - T18
     - T17b
   * - size
     - 81,739 cells
     - 84,207 cells
   * - slack, setup at SS
     - -334.3 ps
     - -311.8 ps on 5,123 endpoints
   * - slack, hold in func and in shift
     - -240.5 ps at FF, -264.1 ps at SS
     - -192.2 ps at SS (controller inputs), -131.3 ps at FF; -340.5 ps at SS in shift
   * - clocks
     - port skew 55.2 ps, clock-pin slew 285.4 ps on 713 pins
     - port skew 68.1 ps on 88 registers, clock-pin slew 94.7 ps on 551 pins
   * - electrical, signal slew at SS
     - 160 pins
     - 100 pins
   * - routing
     - 7,415 markers
     - 968 markers (306 shorts)
   * - drc
     - 12 rules, 582 markers
     - 8 rules, 77 markers
   * - lvs
     - 268 shorts
     - 90 shorts
   * - ir
     - pass
     - error: no feed point on a strap
   * - power
     - 432.2 mW
     - 431.6 mW

The ir check stopped because the configuration's feed points had been written from T18's
power grid, and T17b's die is 3.0 um wider (373.2 um), which moves the M9 straps. The points are
now written from T19's grid. Almost every routing, DRC and LVS marker lies at the bus
register's gap (x 264 to 295 um), and 40 routing markers lie inside the request
buffer's fence near (51, 162) um.

The own checks ran on the same layout from the same worktree: ``make four-state``
passes on the netlist, ``make scan-shift`` passes (19 chains, 20,449 shifts), ``make
slvt-share`` passes (12.6% of 111,549 cells) and ``make floorplan-widths`` passes (11.61
um channels). ``make flat-timing`` (with ``TOP_SPEF`` naming the route stage's SPEF)
fails: setup -311.8 ps at SS and hold -75.9 ps at FF on core_clk, core_clk 697.4 ps at
SS with 142.7 ps of skew over both levels, ch_clk 96.5 ps of skew. Flat hold on every
ch_clk is +5.0 ps at FF, where sign-off's top run reads -192.2 ps at the controller
inputs, since it counts their budgets from the bare ch_clk edge. ``make hold-record``
(with ``SPEF`` naming the same file) fails on the misses before any repair, with hold
buffers at 2.83% of the cell area.

Open
----

- ``make req-buffer-lockstep`` on the branch no longer builds, since its testbench
  drives ``dec_hit`` and ``dec_chan``.
- The four-state and scan shift checks and ``make ci`` were not run on the branch.
- The testbench's held-writes test (``make held-writes`` on ``main``) shows that the 64
  request credits keep at most 64 of the 512 lines in use, so no test from the ports
  can take the buffer near full, and the survivor above stays out of the bench's reach.
