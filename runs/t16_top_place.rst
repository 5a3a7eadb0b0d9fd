T16: top with the row-write change and T15's repair settings
=============================================================

T16 is the first top built from the request buffer's row-write change (record B5). It
keeps T14's floorplan and takes over from T15 the settings that do not change the
floorplan (record T15):

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - placement
     - ``scan_mode`` let go for the port buffers and the electrical repair
     - in T14 the port drove both clock muxes' selects and all partitions unbuffered
       (1.687 ns of slew at SS in sign-off's electrical check)
   * - tree
     - a repeater every 60 um on the wire from a macro's clock tap to its buffer; the
       cloned dispatch clock gates and their nets renamed without slashes (from T16b)
     - partition 3 hung on a tap 205 um away and was clocked 130 ps after the top's
       mean once routed; the SPEF readers took the clones' names for hierarchy
   * - global route
     - electrical repair with a slew margin of 30% and a capacitance margin of 20%
     - the repair saw no slew miss, and sign-off found 1,087 on the routed layout
   * - ECO
     - electrical repair on the extracted parasitics ahead of the hold repair
     - as above, after routing

Placement with cell-free strip mouths
-------------------------------------

The first try also kept the strips' heights cell-free for 8.64 um west of the first
pair, as T15 did, where T14's routing left 929 of its 1,896 markers after the ECO (x 164
to 176 um). Its second global placement diverged (GPL-0305) after 4,180 iterations, with
the bus register region at an overflow of 0.15 and its density penalty at 1.4e33, as in
T15's four tries. The bins are shared by every region, so that region, 10.8 um wide,
has bins of 0.042 um, a fifth of a cell, and at a density of 0.5 it holds 519 um2 for
297 um2 of registers before routability inflation.

The second try stopped that pass at an overflow of 0.15 and its routability loop at a
congestion metric of 1.20, as T15's fifth try did. It converged, but the routability
loop ended after six rounds, and the request buffer's region then spread its cells
while its overflow fell from 0.26 to 0.15, with its wire length growing from 1.33 to
2.38 million um within 80 iterations:

.. list-table:: Placement, slow corner, ideal clocks (``4_place_timing.rpt``, legalizer's log)
   :header-rows: 1

   * - Figure
     - T14
     - T16, second try
   * - core_clk setup WNS
     - -1.2 ps (3 endpoints)
     - -849.6 ps (4,209 endpoints, -815.1 ns)
   * - Write-buffer group setup WNS
     - +6.0 ps
     - -256.3 ps (72)
   * - Legalized wire length (HPWL)
     - 1,654,443 um
     - 2,624,428 um
   * - Request-buffer fence
     - 37.2%
     - 39.4%

Its worst path runs through the refill grant of the request buffer, over wire buffers
strung across the fence. Such a placement says nothing about the row-write change or
the routing at the mouths, so the tree stage was stopped. T15's 20% longer wires, which
its record could not explain, most likely came from the same stopped pass.

T16b and T16c
-------------

Two placements then ran side by side with 4 threads each: T16b on ``main`` (CPUs 0 to
3) without the cell-free mouths and with T14's placement settings, and T16c on the
branch ``t16c`` (commit e909a68, CPUs 4 to 7) with the mouths and with routability inflation held to
1.5 times a cell's area, so that the bus register region's cells fit it.

T16b's pass also failed to converge: its request buffer region spread while its
overflow fell from 0.19 to 0.12, with the wire length growing from 1.65 to 2.98 million
um, until the placer detected a divergence (GPL-0323) and went back to its snapshot of
iteration 1,576, at an overflow of 0.19. T16c's pass converged with the bus register
region at 0.099 and its density penalty at 2.5e6, as T14's did, after eight routability
rounds. From ``4_place_timing.rpt``, ``4_place_utilization.rpt`` and the legalizer's
log:

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - T14
     - T16b
     - T16c
   * - Strip mouths / inflation limit
     - rows / none
     - rows / none
     - cell-free / 1.5
   * - Routability inflation, timing-driven growth
     - +13.2%, +3.3%
     - +10.6%, +4.2%
     - +5.8%, +3.1%
   * - core_clk setup WNS
     - -1.2 ps (3 endpoints)
     - -65.7 ps (563, -8.5 ns)
     - -60.0 ps (103, -1.0 ns)
   * - Link outputs setup WNS
     - -39.5 ps
     - -78.4 ps
     - -136.2 ps
   * - Partition outputs setup WNS
     - -57.4 ps
     - -88.7 ps
     - -84.4 ps
   * - Write-buffer group setup WNS
     - +6.0 ps
     - -2.2 ps
     - +27.3 ps
   * - Legalized wire length (HPWL)
     - 1,654,443 um
     - 1,761,924 um
     - 1,710,544 um
   * - Cells, request-buffer fence
     - 110,132, 37.2%
     - 111,570, 37.5%
     - 108,769, 36.2%
   * - Global placement, legalization
     - 34, 10 minutes (8 threads)
     - 42, 11 minutes (4 threads)
     - 46, 12 minutes (4 threads)

The worst core_clk paths of T16c start at the refill grant (``grant_list_q`` to
``grant_valid_q`` and ``array_head``) and at ``queue_read`` into ``req_addr``; the row
gates, which have ideal clocks here, are no longer among them. The flow on ``main``
takes T16c's settings (mouths and inflation limit) together with the tree stage's
renaming of cloned gates, which T16c's branch does not have.

Tree and global route
---------------------

Both ran the tree, electrical repair and global-route stages with 4 threads (``make
top-grt``); from ``5_cts_clocks.rpt``, ``5_repair_timing.rpt``, ``5_repair_paths.rpt``,
``6_grt_timing.rpt``, ``6_grt_overflow.csv`` and the router's log:

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T16b
     - T16c
   * - core_clk mean and skew over both levels, SS, estimated wires
     - 650.5 ps, 136.6 ps
     - 628.4 ps, 115.3 ps
     - 636.3 ps, 142.9 ps
   * - Partitions' taps against the top's mean, SS
     - +20.5 to +57.8 ps
     - -13.5 to +18.1 ps
     - -12.9 to +23.3 ps
   * - Hold buffers after the tree
     - 5,006 (3.19%)
     - 5,735 (3.58%)
     - 5,819 (3.72%)
   * - core_clk setup after repair, SS, func paths
     - -245.5 ps
     - -243.7 ps
     - -270.2 ps
   * - Global-route overflow by area (router's total)
     - 80 (374)
     - 118 (332)
     - 90 (315)
   * - Overflowed tiles at the west mouth / at the bus gap and pair 2
     - 6 / 62
     - 6 / 112
     - 0 / 85
   * - core_clk setup at global route, SS
     - -264.4 ps
     - -281.7 ps (3,417 endpoints)
     - -273.3 ps (3,752 endpoints)
   * - core_clk hold at global route, SS / FF
     - -123.3 / -102.0 ps
     - -105.6 / -112.9 ps (1,804 at FF)
     - -213.5 / -224.6 ps (1,939 at FF)

The repeaters on the long macro clock wires bring the partitions within about 20 ps of
the top's mean, where T14 clocked them up to 58 ps late. The row clock gates no longer
limit setup: after the tree the worst paths in both runs run from the decoder's
``dec_chan`` registers through the list select and lane ranks into the slot data-gate
enables (``g_queue[N].g_slot[M].u_data_gate``), and at T16c's tree a cloned dispatch gate's
enable driven by a BUFx2 over a long wire (993 ps of slew) read -329.6 ps until the
electrical repair. B6 (record B6) shortens the slot data-gate paths. The cell-free mouths
remove the global route's overflow at the west mouth; the overflow that is left lies over
the third pair and the bus register's gap, as in T14. T16c's hold at global route is
about 110 ps worse than T16b's at every corner; its worst paths were not read.

.. figure:: anantapur_hdm_t16c_grt_overflow.png

   T16c's overflowed global-route tiles (magenta), over the third pair and the bus
   register's gap; partitions and macros outlined. T16b's map is
   ``anantapur_hdm_t16b_grt_overflow.png``. Both are drawn by ``flow/anantapur_hdm/picture.py
   heat-map`` from the run's ``6_grt_overflow.csv``.

What was not run
----------------

Neither T16b nor T16c was routed: at 4 threads the route stage would take about four
hours. Sign-off and the own checks did not run on them. T16c's branch lacks the tree
stage's renaming of cloned gates, which ``main`` has. T14, T16b and T16c placed with
different thread counts (8, 4, 4), which changes a placement in itself.
