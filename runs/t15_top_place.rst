T15: taller strips and a cell-free west mouth (not adopted)
===========================================================

T15 is an experiment on T14's floorplan, aimed at the markers that T14's routing left
at the mouths of the strips above and below the write buffer (record "T14 ECO: hold
repair on the routed top"). It ran in a scratch worktree of the repository on the
branch ``t15`` (commits 21005cf and b4192d8) with its own build folder, 8 threads on CPUs 0 to 7, from the floorplan
(``make top-grt``), with the partition views of P3 and T14's synthesis. Its placement
came out worse than T14's, so the flow on ``main`` stays T14's.

Changes
-------

Against T14, the branch changes five flow scripts of the top:

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - floorplan
     - strips of 20 um above and below the macros (16 um), die 366.8 by 372.6 um
       (369.8 by 364.5 um); the strips' heights cell-free for 8.64 um west of the first
       pair
     - T14's route stage left about 1,500 of its 3,554 markers at the west mouth and
       about 1,230 at the bus register's gap, within 4 um of the macros' west edges and
       8 um of their top and bottom; its global route overflowed on M4 there (287 of 374)
   * - place
     - ``scan_mode`` let go for the port buffers and the electrical repair; the second
       global placement stops at an overflow of 0.15 and a routability metric of 1.20
     - the port drove both clock muxes' selects and all partitions unbuffered (1.687 ns
       of slew); the second pass diverged four times (below)
   * - tree
     - a repeater every 60 um on the wire from a macro's clock tap to its buffer, and
       25 ps more in the tap estimate for each
     - partition 3 hung on a tap 205 um away and was clocked 130 ps after the top's mean
       once routed
   * - global route
     - electrical repair with a slew margin of 30% and a capacitance margin of 20%
     - the repair saw no slew miss, and sign-off found 1,087 on the routed layout
   * - ECO
     - electrical repair on the extracted parasitics ahead of the hold repair
     - as above, after routing; this stage has not run on T15

Placement
---------

The second, routability-driven pass of the global placer diverged four times
(GPL-0305). In each, the bus register's region stayed at an overflow of 0.12 to 0.17,
above the pass's target of 0.10, and its density penalty grew until it passed 1e33:

.. list-table::
   :header-rows: 1

   * - Try
     - Floorplan and pass
     - Bus region at the end
   * - 1
     - strips' heights of the bus register's gap also cell-free
     - iteration 4,100, overflow 0.160
   * - 2
     - only the gap's last 3.0 um cell-free
     - 3,840, 0.149
   * - 3
     - as 2, penalty factor at most 1.03
     - 7,880, 0.166
   * - 4
     - bus gap as T14, routability loop stopped at a metric of 1.20
     - 3,320, 0.126
   * - 5
     - as 4, pass stopped at an overflow of 0.15
     - 1,590, 0.151, penalty 1.2e4 (converged)

T14's pass had ended with that region at 0.102 and its penalty at 1.6e6. Try 5 placed in
46 minutes and legalized in 13 (``4_place_timing.rpt``, ``4_place_utilization.rpt``):

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - T14
     - T15
   * - core_clk setup WNS
     - -1.2 ps (3 endpoints)
     - -123.9 ps (1,712 endpoints, TNS -64.0 ns)
   * - Link outputs, partition outputs
     - -39.5 ps, -57.4 ps
     - -116.3 ps, -142.9 ps
   * - Write-buffer group
     - +6.0 ps
     - -102.2 ps (60 endpoints)
   * - Legalized wire length (HPWL)
     - 1,654,443 um
     - 1,982,207 um
   * - Request-buffer band, spine west region
     - 37.2%, 46.2%
     - 38.5%, 46.3%
   * - Cells
     - 110,132
     - 113,570

The worst path runs inside the request buffer (``grant_list_q[0]`` to
``array_head[24]``), with buffers of 70 to 100 ps on long wires. The run does not
separate the causes of the 20% longer wires: the taller spine and die, the cell-free
mouth, and the pass's earlier stop all changed together. After the placement, the
``scan_mode`` port drives a BUFx6f, and a BUFx24 repeater at the west edge drives the
eight partitions' pins; that net's slew was not timed.

Tree
----

The first tree stage stopped with EST-0104 (inconsistent parasitics state): the
repeaters were inserted with ``insert_buffer`` right after the macro buffers had been
made and connected in the database, before the parasitics were estimated again. They
now go in after that estimate (commit b4192d8). The second tree stage put 1 to 3
repeaters on the nine wires over 60 um (3 over 205 um to partition 3, 3 over 202 um to
partition 7). On placement estimates (``5_cts_clocks.rpt``) the partitions' flops sit
-12.2 to +13.4 ps from the top's mean at SS, where T14's tree stage had +20.5 to +57.8
ps (and +130.3 ps for partition 3 once routed and extracted):

.. code-block:: text

   corner clock       mean ps   min ps   max ps  skew ps
   slow   core_clk      641.2    589.6    734.0    144.4
   u_chan3   core_clk slow      467.0    613.2    653.9    633.5       -7.6
   u_chan7   core_clk slow      462.5    608.7    649.4    629.0      -12.2

The stage's hold repair began at -159.5 ps (``u_hdm_decode/dec_line[81]`` scan input)
and had not ended when the run stopped.

Open
----

- The tree stage's hold repair, global route and routing of T15 did not run to an end,
  so neither the strip mouths' markers nor the repeaters' effect on routed clock arrival
  is judged.
- The bus register's region sits at the edge of the global placer's convergence in
  T14 and T15 alike; a narrow fence of 10.8 um in 256 bins does not reach the pass's
  target.
- The other changes (port buffer, tree repeaters, repair margins, electrical repair in
  the ECO) are untested through routing and stay on the branch with the floorplan.
