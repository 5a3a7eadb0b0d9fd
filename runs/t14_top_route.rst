T14: top routed from the band floorplan
=======================================

This record takes T14 (record "T14: request buffer in a band centred on the spine") from
its repaired tree through global and detailed routing. Global routing ran with 8 threads
on CPUs 0 to 7 (``make top-grt``), detailed routing with 12 threads on CPUs 0 to 11
(``make top-route``).

Global route
------------

The stage took 26 minutes (T13: about 100), 14 of them in the router's 15 passes. Its
electrical repair found 201 slew misses and fixed them with 65 buffers and 72 resized
cells in a few minutes, where T13's took about 55. Overflow is counted by area
(``6_grt_overflow.rpt``):

.. code-block:: text

   area               direction     tiles  overflow  no_capacity
   over_partitions    horizontal        1         1            1
   write_buffer       horizontal       59        70            0
   write_buffer       vertical          2         3            0
   spine              horizontal        5         5            0
   spine              vertical          1         1            0

The total is 80 by area (374 in the router's total, 287 of it on M4), under the stage's
limit of 500 (T13: 139 and 383). The request buffer's band has none. What is left lies
in two columns of tiles in the strips above and below the write buffer, at the gap
between its second and third macro pairs, where the bus register's nets cross:

.. image:: anantapur_hdm_t14_grt_overflow.png

Wire length is 2,258,366 um over 112,921 nets.

Timing on global-route parasitics
---------------------------------

From ``6_grt_timing.rpt``, func mode with scan_en held at 0:

.. list-table:: After global routing and electrical repair
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk setup WNS
     - -264.4 ps (6,255 endpoints)
     - +44.7 ps
     - +113.3 ps
   * - core_clk hold WNS
     - -123.3 ps (569 endpoints)
     - -107.3 ps (804)
     - -102.0 ps (1,714)
   * - cfg_clk setup / hold WNS
     - -99.8 ps / +2.1 ps
     - +161.1 ps / -3.6 ps
     - +304.5 ps / -10.2 ps
   * - ch_clk setup / hold WNS
     - +229.6 ps / +0.6 ps
     - +276.3 ps / +40.4 ps
     - +298.2 ps / +61.6 ps

Hold buffers are 5,006 (3.19%), all from the tree stage.

The hold misses were sorted by endpoint in a probe session on the same database
(3 threads, CPUs 12 to 14). At FF, 556 of the 1,714 are data inputs of the link
receiver (``u_flit_rx``), 307 its scan inputs, 349 scan inputs in the request buffer and
363 in the write buffer. The worst, ``lnk_flit_hdr[7]`` into ``u_flit_rx/port_hdr_q[7]``,
is captured by a register behind the link receiver's port clock gate at 785.9 ps at SS,
while the port budget's reference register (``u_req_buffer/entry_request[1129]``) is
clocked at 611.1 ps. The gate's subtree ends in a leaf buffer that adds 109.9 ps
(``clkbuf_leaf_18_u_flit_rx/port_clk``), and its driver carries 14 loads on 77 fF.

``repair_timing -hold`` on these parasitics, at all three corners as the ECO stage runs
it, took 18 minutes in the probe, added 1,438 buffers (4.07% in all) and left -47.6 ps
on 3.3 ns of TNS (RSZ-0066). The path above keeps -47.6 ps of hold at FF with only
+27.9 ps of setup at SS, so a delay cell on it would break setup; the cause is the
link receiver's late port clock, which belongs to the tree stage.

Detailed route
--------------

The first attempt had the stage's 40 passes and was stopped after its eleventh, because
its passes had grown longer again (9.2 minutes for the eleventh) with 2,608 violations
left, and 40 passes would have run for about three more hours. The stage then ran
again from the same global route with ``TOP_ROUTE_PASSES=8`` (passes 0 to 8) at the
same thread count, which repeated the first run's counts pass for pass:

.. list-table:: Violations after each pass, 12 threads
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 111,472
     - 44,624
     - 42,871
     - 9,592
     - 5,963
     - 4,924
     - 4,346
     - 4,028
     - 3,554
     - 3,102
     - 2,608
   * - Minutes
     - 17
     - 18
     - 12.7
     - 10.9
     - 8.2
     - 6.5
     - 5.5
     - 5.5
     - 6.1
     - 6.8
     - 9.2

Passes 9 and 10 are from the stopped attempt. T13's first pass left 320,442. The stage
took 98 minutes and left 3,554 violations (``6_route_drc.rpt``), spread over M2 to M6:

.. code-block:: text

   Viol/Layer      M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
   CutSpcTbl        0    0    0    0  139    0   87    0   39    0   14    0
   EOL              0   78    0   92    0   73    0   39    0   16    0    3
   Metal Spacing    7   70    0  130    0   60    0   33    0   18    0    3
   Short            0  370   32  251    7  283    9   99    4  179    2    7
   eolKeepOut       0  297    0  290    0  464    0  216    0  126    0   12

Wire length is 2,024,670 um. The block has 109,528 cells at 60.3% of the core, 12.5% of
them SLVT.

Timing on extracted parasitics
------------------------------

From ``6_route_timing.rpt`` and ``6_route_clocks.rpt``, func mode with scan_en held at
0, before any hold repair on the routed layout:

.. list-table:: After detailed routing, extracted
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk setup WNS
     - -317.3 ps (7,081 endpoints, -475.7 ns)
     - +3.2 ps
     - +77.0 ps
   * - core_clk hold WNS
     - -100.4 ps (523)
     - -81.1 ps (746)
     - -78.8 ps (1,559)
   * - cfg_clk setup WNS
     - -194.0 ps (4)
     - +87.7 ps
     - +243.6 ps
   * - ch_clk setup / hold WNS
     - +218.9 ps / -1.7 ps
     - +276.9 ps / +38.9 ps
     - +298.7 ps / +60.5 ps
   * - core_clk mean arrival at the top's flops
     - 718.0 ps
     - 526.4 ps
     - 422.0 ps
   * - core_clk skew, top's flops / both levels
     - 158.1 ps / 219.4 ps
     - 131.3 ps / 194.2 ps
     - 124.7 ps / 179.6 ps

The worst setup path is still the decoder's ``dec_hit[3]`` into the row clock-gate
enables of the request buffer (1,804.5 ps at the enable of ``g_row[46]``). The clock
mux at the root (``u_core_clock_mux/clock_select``, an AO22x2) drives its 26.9 fF with a
252.6 ps slew and adds 111.1 ps. cfg_clk misses where the configuration port reads
partition 3's status, whose flops are clocked 129.3 ps after the top's mean. The reader
of the SPEF warned of 288 lines naming nets of cloned clock gates
(``clone_1_u_req_buffer/g_dispatch[6]...``) that it did not find, so those nets are
timed without their wires here.

Where the violations are
------------------------

The 3,554 markers of ``6_route_drc.rpt`` counted by where their centre lies (macro
outlines from the stage's own list, strips being the heights of the spine above and
below the macros):

.. list-table::
   :header-rows: 1

   * - Area
     - Markers
     - Most common
   * - Strips at the write buffer's west end (x 155 to 172 um)
     - 1,518
     - end-of-line keep-out 636, shorts 457
   * - The bus register's gap between the second and third macro pairs, strips
     - 1,054
     - end-of-line keep-out 395, shorts 391
   * - The same gap between the macros
     - 178
     -
   * - Over and between the macros, and their strips further east
     - 500
     -
   * - Spine west region below the strips' heights
     - 171
     -
   * - Request buffer's band
     - 133
     -

The map counts them by 10 um tile. They lie where the global route overflowed: at the
two mouths of the strips above and below the write buffer, where the spine's west
region and the bus register feed the macros' rows, and no longer in the request buffer.

.. image:: anantapur_hdm_t14_route_markers.png

The routed block's cells (``6_route.odb``):

.. image:: anantapur_hdm_t14_routed.png

Routed drop
-----------

``make ir-routed-anantapur_hdm TOP_FINAL_FROM=route`` (2 threads, CPUs 12 and 13, about
ten minutes) read ``6_final.odb`` with ``6_route.spef``, the partitions' power from the
partition's own routed report and the bump feed points of the power grid stage:

.. code-block:: text

   power: cells 56.62 mW (109515 cells), hdm_channel 185.84 mW (8), fakeram_256x128 40.00 mW (8)
   VDD, bumps, 791 sources: worst 18.590 mV (2.951%) at u_flit_rx/_11520_, worst at a partition 6.891 mV (1.094%)
   VSS, bumps, 784 sources: worst 22.136 mV (3.514%) at u_flit_rx/_11520_, worst at a partition 7.500 mV (1.190%)
   IR-ROUTED anantapur_hdm FAIL

The top misses its 2.0% share on both rails, worst in the link receiver. Where the drop
builds up (straps, vias or rails) has not been traced.

Own checks
----------

Each ran on ``6_final.odb`` of this run, with ``6_route.spef`` named where a check
reads parasitics (``SPEF=`` or ``TOP_SPEF=``), one CPU each:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset (``make four-state``)
     - pass, 2,780 samples, no control output unknown after reset
   * - SLVT share (``make slvt-share``)
     - pass, 12.5% of 109,528 cells against 28%
   * - Floorplan widths (``make floorplan-widths``)
     - pass, channels 11.61 um against 12 um, partition utilization 53.89%; it first
       failed with "no spine", because it took the spine from every fence and the
       request buffer's band reaches beyond it, and now takes it from the bus and
       dispatch register fences
   * - Flat timing (``make flat-timing``)
     - fail: core_clk skew 222.2 ps over both levels at SS (158.1 ps over the top's
       flops, 160.8 ps over the partitions'), insertion 738.2 ps against 600 ps,
       ch_clk skew 96.5 ps at SS and 85.2 ps at FF against 80 ps; setup -317.3 ps
       (core_clk) and -209.7 ps (cfg_clk) at SS, hold -80.5 ps (core_clk) and
       -7.2 ps (cfg_clk) at FF
   * - Scan shift (``make scan-shift``)
     - pass, 19 chains, 20,257 shifts through the routed netlist (57 minutes)
   * - Hold record (``make hold-record``, one session a mode and corner)
     - fail: func hold at the controller inputs ``mcN_ready`` -191.3 ps at SS, -153.9
       ps at TT, -132.3 ps at FF (ch_clk); core_clk -87.1 ps at SS on 505 endpoints,
       -66.4 ps at FF on 1,396; cfg_clk to core_clk -29.1 ps at FF; shift -268.9 ps at
       SS on 829 endpoints (``u_hdm_decode/adjust_q``), -189.7 ps at FF; hold buffers
       3.19% against 10%

The hold misses are those that the ECO stage is for; it has not run on T14.

Sign-off
--------

The whole run (``signoff run signoff/anantapur_hdm.toml --record -j 10``, signoff 1.6d,
CPUs 0 to 13, ``build/signoff_runs/anantapur_hdm_t14``) read ``6_final.odb`` and its GDS
from this route, before any hold ECO. It had not finished after 105 minutes, when the
session's time ran out: its routing check was still working through its tiles, and the
exceptions, levels, goals and record checks had not reported, so the run gave no
verdict and wrote nothing to ``runs/signoff.csv``. Figures from its log:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, structure, design, bench, equiv, placement, coverage, gatesim, grid,
       rtl, mutants, crossings, macros, power, corners, parasitics
     - pass
   * - size
     - open, 81,733 cells against 57,000
   * - drc
     - open, 3 of 17 items pass; the log lists 258 markers in 12 of the 14 failing
       rules (the other two are only in the report that the stopped run did not
       write), on the 274 of 1,369 windows that the deck ran, at the mouths of the
       write buffer's strips (x about 168 and 271 um) and in the request buffer's band
       (x about 25 um); T7a had 277,064
   * - lvs
     - open, 174 shorts between nets (T7a: 2,162)
   * - slack
     - open, setup -317.3 ps at SS on 7,064 of 34,793 endpoints; func hold -194.5 ps at
       SS (``mc1_ready``), -132.3 ps at FF on 1,573 endpoints; shift hold -268.9 ps at
       SS; shift output hold -199.0 ps at SS; output setup -187.8 ps (``scan_out[6]``)
   * - electrical
     - fail, slew 1,087 pins over at SS, worst 1.668 ns at the core_clk mux's select
       input (B2, on the unbuffered ``scan_mode`` net; this record first named it the
       scan clock input, record "T14 ECO: hold repair on the routed top"), and the
       pending row of capacitance, under which nothing fails now
       and which was removed
   * - clocks
     - open, core_clk port skew 61.3 ps at SS against 50 on 17 of 602 port registers
       (T7a: 199.1 ps on 581); clock slew 150.0 ps at TT on 321 pins behind the write
       buffer mover's clock gates
   * - sdc, constrained
     - pass
   * - ir
     - error: the feed points of the configuration lay on the M9 straps' edges and,
       for the bumps' end rows, past the straps' ends (``['M9', 7.296, 1.25] lies on no
       wire of VDD``)

``make power-sources`` now reads the straps from the power grid stage's database and
puts each point on its strap's centre line, dropping the 90 points beyond the straps'
ends (743 VDD and 742 VSS points remain). With those points, an ir-only run on this
layout (``build/signoff_runs/anantapur_hdm_t14_ir``, 15 minutes) passes: 1.614% (11.3 mV
at ``u_chan1``) on VDD and 1.759% (12.3 mV at ``u_chan4``) on VSS against 2%. The own
routed analysis above still reads the power grid stage's points as written.

The whole run again
~~~~~~~~~~~~~~~~~~~

A second whole run (``signoff run signoff/anantapur_hdm.toml -j 3 --record``, signoff
1.6d, CPUs 12 to 14, ``build/signoff_runs/t14_route_rec``) read the same route-final
layout from a copy, while the ECO ran on the other cores. It took 9,353 s (2 h 36 min),
the routing check alone until 8,478 s, and wrote the top's 14 figures to
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL on one item only, the record's pending
row (nothing failed under it once the record was written; the row is removed). Open:
size, routing, drc, lvs, slack, clocks, electrical and levels; 21 checks passed, ir
among them with the corrected feed points. Changes against the stopped run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - open, 4 of 40 items pass: no open net among 113,002, nothing outside the die
       or above M7; 3,568 markers in 34 of the router's rules, 1,207 of them shorts
       (M2 to M7) and 1,405 end-of-line keep-outs, at the write buffer's strip mouths
       (x about 169 and 271 um)
   * - drc
     - open, 3 of 17 items pass, the same 14 rules
   * - electrical
     - open, slew 1,087 pins over at SS (227 at TT, 257 at FF), worst 1.668 ns at
       ``u_core_clock_mux/clock_select/B2``
   * - levels
     - open: the partition's last whole run (``hdm_channel_p3``) failed and the
       request buffer's RTL changed since it
   * - ir
     - pass, 1.61% on VDD and 1.76% on VSS (430 mW)
   * - figures
     - setup slack -0.317 ns, hold slack -0.269 ns, 72,256 timed endpoints, 93,133
       cells after synthesis, wire length 2,024,670 um, power 430.2 mW

The own routed drop analysis, now fed at the configuration's points
(``make ir-routed-anantapur_hdm TOP_FINAL_FROM=route``, CPUs 12 and 13), reads 18.581 mV
(2.949%) on VDD and 22.126 mV (3.512%) on VSS at ``u_flit_rx/_11520_``, against 2.951%
and 3.514% at the power grid stage's points: the points do not explain its difference
from sign-off's 1.61% and 1.76%. Its power model (282.5 mW, cells at an input activity
of 0.1 and each partition at its own routed figure) is lower than sign-off's 430 mW, so
the power does not explain it either; where it comes from has not been traced.
