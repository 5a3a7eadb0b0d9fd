T13: top with taller routing strips
===================================

T13 is the top on T11's floorplan with two changes: the routing strips above and below
the write-buffer macros are 16 um tall instead of 13 um, and the tree, repair,
routing and ECO stages count the controller ports' budgets from the partition's mean
ch_clk register arrival (specification, sections Clocks and modes, and Die and spine).
It ran from the floorplan on, with 8 threads on CPUs 0 to 7 (``make top-legalize``,
``make top-repair``, ``make top-final``), on the same synthesized netlist as T11.

Floorplan and placement
-----------------------

The die is 333.9 by 364.5 um (T11: 336.1 by 358.6 um). The spine is 116.1 um tall from
y = 124.2 um; since the die grows west only as far as the logic needs at a density of
0.42 over the die's height, the taller spine makes it 2.2 um narrower. The request
buffer's fence runs from x = 1.1 to 61.3 um, the write buffer from x = 136.2 to
324.0 um, the bus register region lies at x = 224.7 um.

Global placement and its repair took 65 minutes (T11: 47), legalization 9 minutes.

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - T11
     - T13
   * - core_clk setup WNS
     - -173.9 ps
     - -180.8 ps (3,253 endpoints, -107.3 ns TNS)
   * - Link outputs setup WNS
     - -116.6 ps
     - -142.3 ps (``lnk_miss_tag``)
   * - Write-buffer group setup WNS
     - (not recorded)
     - -73.0 ps
   * - Spine west region
     - 51.0%
     - 49.0%
   * - Pair channels
     - 42 to 60%
     - 38 to 50%
   * - Request-buffer fence
     - 40.1%
     - 40.8%

The worst paths are again inside the request buffer (``grant_list_q`` to
``grant_valid_q`` and ``array_head``) and from it to the link outputs.

.. image:: anantapur_hdm_t13_placed.png

Global-route probe
------------------

The probe of record T10 (the global-route stage's router, settings and overflow report
on the legalized placement, without the tree) ran on T13's placement with 7 threads:

.. code-block:: text

   Layer  Resource   Demand   Usage   Overflow
   M2      1871856   686853  36.69%   34
   M3      2366002  1177185  49.75%   72
   M4      1730284   665318  38.45%   42
   M5      2166739   931284  42.98%   30
   M6      1671366   536465  32.10%   20
   M7      1667795   338369  20.29%   32
   Total  11474042  4335474  37.79%  230

   area               direction     tiles  overflow  no_capacity
   over_partitions    horizontal       23        27           23
   over_partitions    vertical         33        36           33
   beside_partitions  horizontal       10        18            9
   beside_partitions  vertical         43        54            0
   write_buffer       horizontal       24        24            0
   write_buffer       vertical          1         1            0
   spine              horizontal       14        27            0
   spine              vertical         29        43            4

The overflow fell from 1,261 (T11) to 230, under the stage's limit of 500, and over the
write buffer from 1,222 to 25. What is left lies at the inner corners of partitions 0
and 4, where the request buffer's fence meets the spine, and in a few tiles over the
third pair. The router's total wire length fell from 3,043,899 um to 2,794,556 um.

Clock tree and repair
---------------------

The tree stage took 92 minutes, most of it in hold repair, and electrical repair 7.

.. list-table:: Tree and repair, slow corner unless named
   :header-rows: 1

   * - Figure
     - T10
     - T13
   * - core_clk insertion, mean over the top's flops
     - 745.1 ps
     - 680.1 ps
   * - core_clk skew over the top's flops (SS / FF)
     - 186.2 / 127.8 ps
     - 135.8 / 108.2 ps
   * - core_clk skew over both levels (SS)
     - 186.2 ps
     - 145.0 ps (615.6 to 760.6 ps)
   * - Setup WNS after the tree's hold repair
     - -490.3 ps
     - -572.2 ps (7,649 endpoints)
   * - Setup WNS after electrical repair
     - -327.9 ps (6,134 endpoints, -616.3 ns)
     - -457.9 ps (7,669 endpoints, -772.0 ns)
   * - ch_clk setup WNS after repair
     - (not recorded)
     - +114.7 ps
   * - Hold WNS at FF after the tree's repair
     - -16.1 ps
     - -28.0 ps (195 endpoints)
   * - Hold buffers
     - 5,711 (3.60%)
     - 7,643 (4.66%)

The worst paths end again at the request buffer's clock-gate enables
(``g_queue[N].g_slot[M].u_data_gate``). The gates are clocked at about 547 ps and the
counters that launch the enables at about 774 ps, and the enable logic, spread over the
fence's full height, takes about 1,200 ps, the last gate of it driving 36.2 fF with a
slew of 570 ps before electrical repair:

.. code-block:: text

    773.9 ^ u_req_buffer/list_count[0]$_SDFF_PN0_/CLK
   1929.1 ^ u_req_buffer/_84256_/Y (OR3x1_ASAP7_75t_R)   slew 570.2
   2048.3 ^ u_req_buffer/g_queue[7].g_slot[3].u_data_gate/icg/ENA   data arrival
   1546.6 ^ u_req_buffer/g_queue[7].g_slot[3].u_data_gate/icg/CLK   (next edge)
   -572.2   slack (VIOLATED)

With the controller budgets counted from the partition's mean arrival, the ch_clk
groups meet setup by 114.7 ps and more after repair. The controller inputs still get
fewer hold buffers than before: each ``mcN_ready`` carries two delay cells (HB4xp67)
around its input buffer and ``ch_rst_n0`` one, against five on ``mc0_ready`` in T10. One
budget serves every corner, so the slow corner's hold is counted from the fast corner's
mean (192.7 ps, against 320.3 ps at SS) and is 127.6 ps stricter there than flat timing;
hold repair at SS then adds these cells. Views whose ch_clk arcs are moved per corner
would remove that, and change the top's inputs from synthesis on.

Global routing
--------------

The global route after the tree overflowed by 139 after 15 passes (the router's own
total 383), under the stage's limit of 500, so the stage went on to electrical repair
and detailed routing. It took 36 minutes.

.. code-block:: text

   Layer  Resource   Demand   Usage   Overflow
   M2      1870763   713858  38.16%   19
   M3      2366002  1203443  50.86%   19
   M4      1730284   744497  43.03%  201
   M5      2166739  1057614  48.81%   56
   M6      1671366   643139  38.48%   45
   M7      1667795   408443  24.49%   43
   Total  11472949  4770994  41.58%  383

   area               direction     tiles  overflow  no_capacity
   over_partitions    horizontal        3         3            3
   over_partitions    vertical          5         5            5
   beside_partitions  horizontal        5         7            4
   beside_partitions  vertical         15        23            0
   write_buffer       horizontal       27        27            0
   write_buffer       vertical          1         1            0
   spine              horizontal       28        48            0
   spine              vertical         15        25            1

The map shows the tiles that overflow: a few at the inner corners of partitions 0
and 4, where the request buffer's fence meets the spine, and two short rows over the
third pair's macros. Over the write buffer 28 tiles overflow by one track each
(T10: 7,412 over 2,964 tiles horizontally).

.. image:: anantapur_hdm_t13_grt_overflow.png

Electrical repair at global route
---------------------------------

The stage then repairs electrical rules on global-route parasitics: 1,394 buffers and
259 resized cells on 815 nets. Each buffer that the resizer inserts makes the router
check the whole grid again, so the repair took about 55 minutes on one thread, and the
stage 101 minutes in all.

.. list-table:: After global routing and repair, func mode, global-route parasitics, worst slack (ps)
   :header-rows: 1

   * - Clock
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - core_clk
     - -1,277.1 (8,265 endpoints)
     - -734.8 (597)
     - -690.9 (2,539)
   * - cfg_clk
     - -211.4 (6)
     - -10.2
     - -14.0
   * - ch_clk0 to ch_clk7
     - +105.6 or better
     - +2.8 or better
     - +63.0 or better

Both misses come from a few routes that take long detours at the east edge of the
request buffer's fence, next to partition 4 and below the spine (x 50 to 58 um, y 89
to 127 um). Read in sta on ``6_grt.odb``, the worst hold path is captured through the
gated clock net of ``g_queue[2].g_slot[2]``, whose buffer stands at y = 126.9 um and
whose 13 registers lie at y = 65 to 85 um; the router took the net about 385 um round,
so it carries 105.5 fF and the registers see a clock slew of 2,038 ps and 678 ps of
wire delay. Of 3,326 clock nets, five are routed over three times their pin span; all
five are gated request-buffer clocks at that edge. The worst setup path ends at a
request-buffer clock-gate enable behind an OR5 whose output stage takes 521 ps; where
that net runs was not traced. The
fence runs the full height of the die, while the request buffer's nets leave it
eastward only through the spine, since the partitions leave the top nothing below M7.
So its nets crowd the fence's east edge next to the inner corners of partitions 0 and
4, which is also where the probe and the stage found most of the overflow outside the
write buffer.

Detailed routing
----------------

Detailed routing started from ``6_grt.odb`` with 8 threads. Its first pass took 36
minutes and 25 GB, and left 320,442 violations (T6's second pass on the old die left
137,378), mostly end-of-line keep-out, shorts and spacing on M2 to M5:

.. code-block:: text

   Viol/Layer      M2     M3     M4     M5     M6     M7
   Short        25780  31389  11827  13798   3946   1854
   eolKeepOut   44866  34552  28878  15549   3467   1101
   EOL           9777  10992   4641   2723    542    334
   Metal Spac.   6626  18911   4311   2731    846    384
   CutSpcTbl (V3 7378, V4 7833, V5 1241, V6 1163)

A second run from the same database reached 307,217 violations at a fifth of its
second pass after about 40 minutes and was stopped, since the pass was taking longer
than the first; whether the count falls in later passes is not known.

Where the first pass leaves its violations
------------------------------------------

A probe ran the route stage's router on ``6_grt.odb`` for its first pass alone, with
the same 8 threads, and wrote its report (``detailed_route -droute_end_iter 0
-output_drc``). It counted the same 320,442 violations; its report lists 65,740 markers
with a box. Counted by where a marker's centre lies:

.. list-table::
   :header-rows: 1

   * - Area
     - Markers
     - Most common
   * - Request buffer's fence (x below 61.3 um)
     - 56,771 (86%)
     - shorts 9,673, cut spacing 9,330, end of line 9,132, end-of-line keep-out 9,039
   * - Spine's west region
     - 6,466
     - rechecks 2,680, metal spacing 1,207
   * - Write buffer, its channels and the bus register region
     - 2,313
     - rechecks 1,285
   * - Edge strips, over and between the partitions, dispatch region
     - 190
     -

In the fence they lie on M3 (16,328), M2 (12,055), M4 (6,320), M5 (5,556) and the vias
between, 92,228 of their sources are request-buffer nets and 4,910 clock nets. The map
counts them by 10 um tile (blue few, green about 500, red about 1,000 and magenta more):
they cover the whole fence, thickest within about 40 um of the spine's edges beside
partitions 0 and 4, where the request buffer's nets turn east into the spine. The
picture was drawn from the report by ``flow/anantapur_hdm/picture.py markers``.

.. image:: anantapur_hdm_t13_route_markers.png

So the fence's wiring, not the write buffer or the partitions' pins, stops the router:
the request buffer is a tall column 60.3 um wide whose nets all leave through its
middle third. Run T14 replaces it by a wider band centred on the spine
(specification, section Die and spine).

What was not run
----------------

Detailed routing of T13 ran one pass of its 40 (above) and was stopped. The ECO's hold repair, the final layout and sign-off have not run
on T13. The figures above come from the stages' own reports (``5_cts_timing.rpt``,
``5_repair_timing.rpt``, ``6_grt_timing.rpt``) and from sta on ``6_grt.odb`` with the
slow corner alone; flat timing across the partitions was not run.
