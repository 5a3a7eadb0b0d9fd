T21: top with B9, partitions' clock pins on one leaf
====================================================

T21 is the top built from synthesis on ``main`` with the RTL of B9 against the views of
P7 (record P7). Synthesis to global route ran with 6 threads on CPUs 8 to 13
(``make top-grt``), beside T20's detailed routing on CPUs 0 to 7. With B9 the tree stage
hangs each partition's ``core_clk`` and ``scan_clk`` pins on one leaf buffer, and the
scan-clock stage checks that and repairs shift hold; it builds no branch from the
``scan_clk`` port any more (record B9).

Placement and tree
------------------

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - T20
     - T21
   * - Stage times, place and legalize
     - 35 min and 5 min (10 threads)
     - 33 min and 5 min (6 threads)
   * - core_clk setup after legalization (``4_place_timing.rpt``)
     - -1.5 ps on 3 endpoints
     - -57.8 ps on 77 endpoints, the request buffer's grant list into its array
       heads
   * - core_clk after the tree, mean and skew (``5_cts_clocks.rpt``)
     - 649.3 ps, 152.0 ps
     - 628.5 ps, 135.9 ps
   * - cfg_clk mean
     - 640.5 ps
     - 613.1 ps
   * - Setup after the tree, WNS and failing endpoints
     - -309.9 ps, 3,019
     - -365.0 ps, 1,692, at the cloned dispatch clock gates
   * - Hold after the tree at SS
     - -14.2 ps on 229
     - -1.0 ps on 5

Shift mode after the scan-clock stage (``5_cts_scan_clock.rpt``)
----------------------------------------------------------------

Each partition's ``scan_clk`` pin now arrives within 9.2 ps of its ``core_clk`` pin
(T20: 8.2 to 47.0 ps after it at SS, 22.6 to 54.2 ps at FF), from the wires of the one
leaf net to the two pins:

.. list-table:: scan_clk pin less core_clk pin
   :header-rows: 1

   * - Corner
     - u_chan0
     - u_chan1
     - u_chan2
     - u_chan3
     - u_chan4
     - u_chan5
     - u_chan6
     - u_chan7
   * - SS
     - -3.1
     - -9.1
     - -6.6
     - +2.8
     - -3.1
     - -9.1
     - -6.5
     - +2.9
   * - FF
     - -3.1
     - -9.1
     - -7.0
     - +2.8
     - -3.1
     - -9.2
     - -6.9
     - +2.9

The stage repaired shift hold at 1,296 endpoints with 1,330 buffers (T20: 1,518) and
left +6.2 ps at SS, +5.6 ps at TT and +4.8 ps at FF. The top's hold buffers then take
3.96% of its cell area.

Flat timing after the scan-clock stage
--------------------------------------

``make flat-timing`` with ``TOP_ODB`` on ``5_cts.odb`` (top parasitics estimated from
placement, the partitions' extracted; report ``build/own_checks/t21_cts``):

.. list-table::
   :header-rows: 1

   * - Check
     - T20
     - T21
   * - Shift hold at FF
     - -105.7 ps on 131 endpoints
     - -10.7 ps on 8 endpoints
   * - Worst shift endpoint
     - ``u_chan5/request_queue/gen_write_sync[7].write_sync`` first stage
     - ``u_chan7/request_queue/gen_write_sync[7].write_sync`` first stage (-10.7 ps),
       ``u_chan3``'s (-10.6 ps), ``u_chan7/staging``'s (-5.1 ps)
   * - Functional setup at SS, core_clk
     - -440.5 ps
     - -364.9 ps on 1,724
   * - Functional hold at FF, core_clk
     - -14.6 ps on 317
     - -22.1 ps on 131

The shift misses that remain are core-to-channel crossings, Gray write pointers into
their synchronizers' first stages, in the two partitions whose ``scan_clk`` pin comes
2.8 to 2.9 ps after its ``core_clk`` pin. The partitions whose pin comes earlier meet
them, so the pointers' own margin in the flat netlist is about 8 ps short at equal
pins, against +4.9 ps in the partition's own shift timing (P7). The partition's own timing
drives each clock port from a model BUFx2 and its views are written with ideal clock
ports, while the top drives both pins from one BUFx8 leaf; where the 8 ps come from has
not been traced. On the worst path the common clock path ends at the partition's leaf
buffer (``macro_clock_7_buffer``, 220.1 ps early and 251.9 ps late); the pointer is
clocked at 349.2 ps through the partition's core-side tree, and the synchronizer at
505.6 ps through its input buffer, its channel clock mux (65.6 ps) and the channel-side
tree, so at FF the two sides stand 156 ps apart inside the partition, with 31.7 ps of
reconvergence pessimism given back.

The same run read functional setup on the controller ports at SS down to -226.8 ps, from
``mc7_ready`` through three top hold buffers that the scan-clock stage's shift repair put
on it (the partition's channel side is clocked about 200 ps after the top's registers in
shift mode, and the shift SDC gives the functional inputs a minimum delay of 0 on
scan_clk). The repair stage, after this database, brings the top's own view of those
ports to +10.0 ps (ch_clk5) and +12.1 ps (ch_clk7) at SS (``5_repair_timing.rpt``): a
trace of the nets from ``mc5_ready`` and ``mc7_ready`` to the partitions' pins finds three
HB4xp67 on each in ``5_cts.odb`` and two in ``5_repair.odb`` and ``6_grt.odb``
(``mc0_ready``: two in each), so the setup repair takes off delay that the shift repair
put in. The shift hold that this leaves at those pins has not been timed before routing.

Repair stage and global route
-----------------------------

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - T20
     - T21
   * - Setup after the repair stage (``5_repair_timing.rpt``)
     - -112.5 ps, 454
     - -119.1 ps, 629, ``lnk_flit_valid`` into the link receiver's port gate
   * - Global route overflow by area (router total)
     - 2 (235, 232 on M4)
     - 18, all horizontal, over the write buffer (280, 271 of it on M4)
   * - Setup at global route, global-route parasitics (``6_grt_timing.rpt``)
     - -210.3 ps, 1,447
     - -104.9 ps, 1,550
   * - Hold at global route, before any repair after the tree, SS and FF
     - -129.4 ps, -103.9 ps on 1,911
     - -66.1 ps, -78.8 ps on 1,047
   * - Electrical repair at global route
     - 1,617 slew misses, 675 buffers in 1,258 nets
     - 1,707 slew misses, 827 buffers in 1,327 nets, 875 cells resized
   * - Hold buffers
     - 4.49% (7,366)
     - 3.88% (6,298)
   * - Stage time, global route
     - 34 min (10 threads)
     - 43 min (6 threads)

T21's global route misses setup by about half of T20's, with a router total of
overflow a little above T20's. T20's worst path at global
route, read in a probe session on its ``6_grt.odb``, was the write buffer's free-row
search (``u_wbuf/pick_high`` into itself, -210.3 ps), with about 1,130 ps of logic and
wire after its clock. Whether its wires detoured round T20's M4 overflow beside the write
buffer was not checked.

Detailed route
--------------

The route stage was started on the global-route database (7 threads, CPUs 8 to 14)
although the global route still overflowed (18 by area, 280 in the router's total) and
setup was 104.9 ps short, against the practice of starting detailed routing only without
overflow and with timing nearly met, so that the next runs could start from its result.
Its passes, at 7 threads:

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - T20 (8 threads)
     - T21 (7 threads)
   * - 0
     - 106,246
     - 136,802
   * - 1
     - 44,548
     - 83,701
   * - 2
     - 42,361
     - 86,855
   * - 3
     - 7,127
     - 41,642
   * - 4
     - 3,174
     - 34,241
   * - 5
     - 1,839
     - 31,479

Pass 0 took 34 minutes and the later ones about 20 minutes each. After pass 5 T21 had
17 times T20's violations and fell by only 8% a pass, so the stage was stopped there as
not converging; it wrote no database or marker report. T21's global route overflowed by
280 in the router's total, 271 of it on M4 (T20: 235, 232 on M4), all its 18 overflowing
tiles horizontal over the write buffer; whether its violations lay there was not read.
