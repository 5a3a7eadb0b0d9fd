P5: partition tree and ECO routing (unfinished)
===============================================

P5 went on from P4 (record P4) on the branch ``part`` (commit 2706554), in a scratch
worktree with 4 threads on CPUs 8 to 11, aiming at a final layout of the partition that
keeps P4's clean clock and signal slew, with hold buffers under 8% and an ECO whose
routing converges. It produced no routed database: the route stage, run twice with P4's
tree, ended with 2 and then 3 violations after 40 passes (M3 spacing between a clock net
and the supply), where P4 had routed clean after 37. So there is no ECO, final layout,
view or sign-off run, and the flow on ``main`` stays P3's.

Hold buffers
------------

Three tree variants were judged at global route, each stopped there:

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold buffers at global route
     - Signal slew over 320 ps at global route
   * - P4 (leaves over 10 registers or 20 um split)
     - 8.76% (P4 itself: 8.69%)
     - none
   * - every leaf of the small trees split alike
     - 9.48%
     - 7 pins
   * - as above, with a fanout limit of 8 in the tree builder
     - 9.30%
     - 6 pins
   * - leaves over 12 registers or 20 um split
     - 9.36%
     - 12 pins

The split does not change ch_clk skew at the tree stage (80.4 ps between trees, each
tree spread over 10 to 25 ps). On P4's routed block the spread inside the small trees
grows to 40 to 100 ps, from the tree's own nets above the split buffers: one leaf net of
``pending_writes/gen_entry[3]`` crosses the entry with 44 fF of routed wire, about three
times its half perimeter, and adds 121 ps. The hold misses at global route sit on exactly
those registers (worst -75 ps at ``gen_entry[3].fields[17]/SI``). Repeaters or a second
level on such nets at the tree stage, or a routing rule that keeps them short, were not
tried.

ECO routing
-----------

DRT-1231 (a pin without an access point) is not caused by the ECO's cells. A scratch
session on the route stage's own database, with no ECO, stopped on the same pin as P4's
ECO (``pending_writes/gen_entry[11].fields[17]$_DFF_P_/D``), with or without a fresh
``pin_access``. With every signal net's wires destroyed and the guides kept, the router
got past it and stood at 13 violations after 27 passes (53 minutes), when it was stopped.
The ECO stage on the branch now falls back to that full route when its incremental route
stops or leaves violations; that has not run inside the stage.

Not run
-------

Sign-off (whole or in part), the hold record and the own checks: there is no final
layout from P5.
