B4: request buffer with registered list flags
=============================================

Run T13 missed setup after its tree by 457.9 ps at the request buffer's clock-gate
enables (``g_queue[N].g_slot[M].u_data_gate``), and by 249 to 370 ps at its row, link
and write-line gates, at ``entry_request`` and at ``row_next``. Nearly every such path
starts at ``list_count`` or ``queue_count`` and runs through the compare of the two
counts, the select by the lane's list, the room check and the slot decode (record
T13). ``rtl/top/req_buffer.sv`` now keeps three registers a list, each loaded from the
next counts: ``array_filled``, ``queue_room`` (room for a lane of each rank) and
``queue_write`` (the write slot). A pop takes one request from the list and its head
queue alike, so it leaves the filled flag and the write slot unchanged and only picks
between two room values. The links between stored lanes are found from the lane
ranks, so only the link behind a stored lane waits for the split between direct and
stored lanes.

Lockstep simulation
-------------------

``make req-buffer-lockstep REF=FILE`` builds the new module and an earlier
``req_buffer.sv`` (renamed ``req_buffer_ref``) into one Verilator model, drives both
with the same random inputs and compares every output, ``alloc_ok`` included, on every
cycle. The inputs change in phases of 200 to 4,200 cycles with different rates of
allocation, writes, misses, commits, drops, line attaches, credit returns, channels
going down and busy movers; one phase in ten is unconstrained, with commit and drop
together, random resets and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Seeds 1 to 4, 4 million cycles each
     - pass, no mismatch
   * - Seed 11, 300,000 cycles, against the committed version before the change
     - pass
   * - Icarus, four-state, seed 21, 60,000 cycles
     - pass
   * - ``array_filled`` of list 3 inverted
     - fail at cycle 1,114
   * - the wrap case of the list count removed
     - fail at cycle 126,281
   * - the tail link taken from rank 1 instead of rank 0
     - fail at cycle 63

Each 4-million-cycle seed wrote the array in about 370,000 cycles, refilled in 350,000
to 370,000 and stored lanes for lack of room in 42,000 to 44,000, and the longest list
reached 127 requests. The equivalence rests on properties that the bench and the
lockstep runs exercise but that were not proved: a queue never holds more than its
depth, a pop needs a request in the queue, and a list never gets a direct write and a
refill grant in the same cycle.

Bench, coverage and mutants
---------------------------

``signoff run signoff/anantapur_hdm.toml --only lock,design,bench,coverage,mutants -j 2``
on a copy of the repository with this change, on CPUs 12 to 14:

.. list-table::
   :header-rows: 1

   * - Figure
     - B3
     - B4
   * - Bench
     - 4,000 a kilocycle, latency 9, sustained 1,031
     - the same
   * - Coverage of lines
     - 99.6%
     - 99.7% (1,157 of 1,161)
   * - Coverage of branches
     - 99.3%
     - 99.1% (422 of 426)
   * - Mutants
     - 28 of 30, 18 of 20 in control
     - 28 of 30, 18 of 20, the same survivors

The new branch that is never taken is the wrap case (``wrapped``): ``flit_rx`` never
raises ``flit_drop`` in the cycle of ``flit_commit``, so a pop with no committed
request cannot meet both. It is kept so that the module matches the old one for every
input. The lock check could not run in that copy, which has no lock to compare.

Depth of the request buffer alone
---------------------------------

The request buffer alone, synthesized by Yosys with the flow's ABC script at a 1,000 ps
target on the ASAP7 RVT libraries at SS and timed in OpenSTA with an ideal clock, no
wires and inputs at 0 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - B4
   * - Cells, registers, clock gates
     - 50,167, 7,793, 272
     - 51,421, 7,856, 272
   * - Latest slot data-gate enable
     - 992 ps
     - 553 ps
   * - Latest row / link gate enable
     - 1,058 / 1,062 ps
     - 697 / 712 ps
   * - Latest ``entry_request`` / ``row_next`` / ``held_request`` input
     - 1,112 / 1,082 / 1,010 ps
     - 755 / 733 / 572 ps
   * - Worst register to register
     - -298.2 ps (``fill_list`` to ``list_count``)
     - -283.4 ps (``queue_read`` to ``queue_count``)

The new registers' inputs arrive at 1,196 to 1,268 ps, no later than ``queue_count``
(1,276 ps). The pop paths into the counts and the free map, through ``dispatch_go``
and ``miss_go``, are unchanged and remain the worst at about -280 ps with ideal wires,
as are the dispatch gates (-249 ps in T13). The mapping varies by tens of picoseconds
between syntheses of the same logic, so small differences mean little. No placed run
has been made with this change; the top's next run is the first.
