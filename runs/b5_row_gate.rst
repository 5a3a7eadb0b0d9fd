B5: request buffer row writes from registered bits
===================================================

Sign-off of T14 after its hold ECO missed setup by 320.2 ps at SS at the request
buffer's row clock-gate enables (``g_row[N].u_row_gate``), and 3,133 ``entry_request``
inputs missed by up to 196 ps (own timing session on ``6_final.odb`` with
``6_eco.spef``, func mode, SS). Every such path started at the decoder's ``dec_hit``
registers and ran through the lane's list select, the lane rank, the room check and the
split into direct and stored lanes, about 1,050 ps of logic, into a gate clocked about
210 ps ahead of the launching register.

A lane's entry is taken from the pool for that request alone and stays its own until
the request leaves the buffer; a direct request keeps its entry in its head-queue slot.
Only a stored entry's row is read, by a refill. Every valid lane now writes the row of
its own entry, stored or direct, so the row gate's enable and the row data select need
only ``dec_valid`` and ``lane_entry``, both registers. The rows of direct lanes are
written and never read.

Rows check
----------

The change rests on one property: a refill reads only a row that was last written for
a stored lane. ``make req-buffer-rows`` (``scripts/req_buffer_rows.sh``) builds the
bench with a checker bound into the request buffer (``tb/own/req_buffer_rows.sv``) and
runs the bench's twelve tests. It fails if any refill reads a row last written for a
direct lane, if the lists together ever count more than the 64 entries, if a test does
not pass, or if no test refills at all.

.. list-table::
   :header-rows: 1

   * - Design
     - Tests
     - Result
   * - B5
     - all twelve
     - pass, 4,391 refills, none of a direct lane's row (``parse_full`` 1,834,
       ``partition_limits`` 1,120, ``resets`` 718); at most 64 requests listed
       (``parse_full``); ``reset_write`` and ``starvation`` store no lane
   * - before B5
     - workload, parse_full, partition_limits, resets
     - pass, 3,878 refills, lanes stored and direct exactly as with B5
   * - B5 with the list head never advanced on a refill
     - workload, hazards
     - fail, refills of rows written for direct lanes, and both tests fail
   * - B5 with a pop never taken off the list count
     - workload
     - fail, 99 cycles with more than 64 requests listed (up to 172), 11 refills of
       rows written for direct lanes, and the test fails

Lockstep simulation
-------------------

``make req-buffer-lockstep`` against the version before the change failed on all four
seeds (seed 1 at cycle 1,134 on ``lnk_miss_tag`` with ``lnk_miss_valid`` set, seed 4 on
``req_mode``), and the Icarus run of seed 21 at cycle 10,502. The cause lay in the
lockstep's stimulus, not in the design. It took the lanes' grant half a cycle after the
clock edge, when the pool had already moved on, so that a refused allocation could read
as granted and a lane then carried the entry of a request still in a list; in seed 1
the miss list counted 66 requests by cycle 821, and up to 68, with 64 entries in the
array. Its unconstrained phases also drove random lane valids, ``scan_en`` pulses and
commit with drop in one cycle, which the decoder, the functional modes and the flit
receiver never produce. The old row enable hid all of this, since both versions
corrupted the same rows; with B5 the lane writes the live request's row. Record B4's
runs, in which the longest list reached 127 requests, passed through such states too.

The lockstep now takes the grant at the clock edge, keeps ``scan_en`` low and never
commits and drops in one cycle (``tb/own/req_buffer_lockstep.sv``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Seed 1, 4 million cycles
     - pass, no mismatch, longest list 64, 1,792 phases (159 unconstrained)
   * - Seed 2, 4 million cycles
     - pass, no mismatch, longest list 64, 1,849 phases (168 unconstrained)
   * - B5 with lane 3 left out of the row write, seed 1
     - fail at cycle 62

Bench, coverage and mutants
---------------------------

``signoff run signoff/anantapur_hdm.toml --only lock,design,bench,coverage,mutants -j 3``
on the working tree with this change, on CPUs 12 to 14:

.. list-table::
   :header-rows: 1

   * - Figure
     - B4
     - B5
   * - Bench
     - 4,000 a kilocycle, latency 9, sustained 1,031
     - the same, 25 of 25 items
   * - Coverage of lines
     - 99.7% (1,157 of 1,161)
     - 99.7% (1,157 of 1,161)
   * - Coverage of branches
     - 99.1% (422 of 426)
     - 99.1% (422 of 426)
   * - Mutants
     - 28 of 30, 18 of 20 in control
     - 28 of 30, 18 of 20 in control

The mutants that survive are the request buffer's ``array_ctail[46]`` stuck at 0, one
data-mover row gate's clock inverted, ``refill_need[up]`` stuck at 0 in the refill
grant, and a constant bit in the partition issue unit's ``mc_write`` clear. Whether
these are the survivors of B4 was not compared.

Depth of the request buffer alone
---------------------------------

The request buffer alone, synthesized with the flow's hierarchical script at a 1,000 ps
target on ASAP7 at SS and timed in OpenSTA with an ideal clock, no wires and inputs at
0 ps (a scratch script, not in the repository). Record B4's absolute figures came from
another build and do not reproduce here, so only the two columns compare:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before B5
     - B5
   * - Latest row gate enable
     - 863 ps
     - 431 ps
   * - Latest ``entry_request`` input
     - 939 ps
     - 477 ps
   * - Latest slot data-gate enable
     - 714 ps
     - 737 ps
   * - Latest link gate enable
     - 814 ps
     - 815 ps
   * - Cells, registers, clock gates
     - 53,980, 7,856, 272
     - 54,284, 7,856, 272

The link gates now set the unit's latest enable.

Weaknesses
----------

- The property holds only while a lane is valid just when it was granted, the free map
  never holds an entry that a live request owns, and commit and drop never come in one
  cycle. None of the three is proved; the bench's tests and the rows check exercise
  them.
- A fault in the grant or the free map that the old enable tolerated on direct lanes
  now corrupts a stored request.
- Every request now writes a 49-bit array row, where before only stored requests did.
  The power this costs was not measured.

What was not run
----------------

The top has not been placed with this change alone: T16 (record T16) carries it
together with flow changes.
