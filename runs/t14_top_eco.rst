T14 ECO: hold repair on the routed top
======================================

The ECO stages start from T14's routed database (``6_route.odb`` with ``6_route.spef``,
record "T14: top routed from the band floorplan"), at 12 threads on CPUs 0 to 11.

Hold repair and placement
-------------------------

``make top-eco`` (``eco.tcl``) read the route's SPEF at the three corners, with scan_en
free so that shift paths count, and ran ``repair_timing -hold -hold_margin 0`` with the
HB delay cells allowed:

.. code-block:: text

   [INFO RSZ-0046] Found 1581 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -100.380 | -35388.492 | u_flit_rx/port_crc_q[31]$_DFF_P_/D
       final |       2 |    1246 |            0 |    +0.2% | -100.380 | -13305.928 | u_flit_rx/port_crc_q[31]$_DFF_P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.

The repair took about 25 minutes. It left the worst endpoint where it was: the link
receiver's port registers are captured behind the late port clock gate subtree
(record "T14: top routed from the band floorplan", hold-repair probe), and a hold
buffer there would break setup. The 1,246 buffers were legalized with the other cells
locked (largest move 11.4 um) and 2,466 nets lost their wires and were routed globally
again.

Pins without an access point
----------------------------

The first two attempts ran the router in the same session. Both stopped in its first
pass, at 80% of the gcells, with

.. code-block:: text

   [ERROR DRT-1231] Pin u_hdm_decode/dec_chan\[11\]$_DFF_P_/SE does not have access point

on a scan flop whose net (``net33047``, 65 pins) the ECO had not touched. The second
attempt kept a free site beside each new cell, which did not change the stop. The
router's pin access had found 765 unique instances with 747 patterns, against the route
stage's 653 with 646; which instances lacked a pattern was not found. The flop stands
where the route stage left it, and its SI pin is driven by a hold buffer that was
already in the routed database (``hold37223``).

The ECO was then split: ``eco.tcl`` writes ``6_eco_placed.odb`` after the incremental
global route, and ``eco_route.tcl`` routes it. make lists the pin of each DRT-1231 stop
in ``6_eco_pins.txt`` and starts the routing stage again (up to ``TOP_ECO_ATTEMPTS``,
6), and the nets on the listed pins lose their wires too. The placed database of the
second attempt was kept for this (``eco.tcl`` changed only in writing the database
where the router used to start), so the hold repair did not run a third time, and its
stopping pin was listed by hand. Attempt 1 of the routing stage stopped in its second
pass on ``u_wbuf/u_mover/g_queue\[1\].g_row\[31\].held\[7\]$_DFF_P_/D``, which is also a
scan flop whose SI pin a hold buffer of the routed database drives (``hold37227``); attempt 2 ran to the end.

Detailed route
--------------

Attempt 2, 12 threads, ``TOP_ECO_PASSES=12`` (passes 0 to 12):

.. list-table:: Violations after each pass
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
     - 11
     - 12
   * - Violations
     - 12,116
     - 4,597
     - 4,273
     - 3,554
     - 3,388
     - 3,266
     - 3,156
     - 3,101
     - 2,998
     - 2,925
     - 2,547
     - 2,386
     - 1,896
   * - Minutes
     - 5.8
     - 5.1
     - 1.0
     - 7.2
     - 6.1
     - 6.0
     - 5.7
     - 5.4
     - 5.6
     - 7.7
     - 11.2
     - 12.8
     - 43.5

Pass 3 came back to the route stage's last count, and the last pass spent most of its 43.5
minutes on one thread. The routing stage took 148 minutes with attempt 1 and its own extraction and reports
(``stage_times.txt``), and left 1,896 violations (``6_eco_drc.rpt``):

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     56      0     50      0     18      0     11      0
   EOL                 35      0     46      0     59      0     20      0     11      0      3
   Metal Spacing       32      0     72      0     33      0     15      0     11      0      3
   Recheck             17      0     15      0      2      0      0      0      0      0      0
   Short              182     21     95      2    142      3     41      2     96      2      4
   eolKeepOut         142      0    152      0    308      0    114      0     72      0      9

Counted by where their centre lies, 872 are at the write buffer's west mouth (x 155 to
172 um; 1,680 after the route stage), 942 at the bus register's gap (x 255 to 275 um;
1,667), 3 in the request buffer's band (133) and 79 elsewhere (74). The marker map, drawn
from the report by ``flow/anantapur_hdm/picture.py markers``:

.. image:: anantapur_hdm_t14_eco_markers.png

Wire length is 2,027,194 um (2,024,670 after the route stage). ``make top-final`` then
filled the ECO's database and streamed it to GDS (``final.inputs``: from eco).

Timing on extracted parasitics
------------------------------

From ``6_eco_timing.rpt`` and ``6_eco_clocks.rpt`` (the stage's own extraction), func mode
with scan_en held at 0; the route stage's figures in brackets:

.. list-table:: After the ECO, extracted
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk setup WNS
     - -320.2 ps on 7,215 (-317.3 on 7,081)
     - -3.1 ps on 1 (+3.2)
     - +76.9 ps (+77.0)
   * - core_clk hold WNS
     - -102.2 ps on 265 (-100.4 on 523)
     - -82.5 ps on 268 (-81.1 on 746)
     - -79.6 ps on 365 (-78.8 on 1,559)
   * - cfg_clk setup WNS
     - -207.5 ps on 4 (-194.0)
     - +76.7 ps
     - +233.5 ps
   * - core_clk mean arrival at the top's flops, skew there
     - 722.3 ps, 158.0 ps
     - 528.7 ps, 131.6 ps
     - 423.8 ps, 125.0 ps

Skew over both levels is 220.7 ps at SS (partition 3 clocked 130.3 ps after the top's
mean). The hold misses that are left are the link receiver's inputs: ``lnk_flit_crc`` and
``lnk_flit_data`` into ``u_flit_rx/port_crc_q`` and ``beat_data``, -102.2 ps to -85.2 ps
at SS, captured behind the late port clock. Hold buffers are 6,252 cells, 638.0 um2, 3.95%
of the standard-cell area (limit 10% at the top). The block has 110,774 cells, 12.3% SLVT,
at 60.4% of the core.

Sign-off
--------

Sign-off judged the ECO's layout (``6_final.odb`` and its GDS from ``make top-final``,
signoff 1.6d) in runs of single checks, each with its own ``--out`` under
``build/signoff_runs``, beside the own checks; a whole run takes about two and a half
hours at this size, and the whole run with ``--record`` is on T14 as routed (record
"T14: top routed from the band floorplan"). The route-final figures are in brackets.

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Result
   * - slack (``t14_eco_timing``, 3 cores)
     - open, 24 of 36 items pass: setup -320.2 ps at SS on 7,199 of 34,793 endpoints
       (-317.3 ps on 7,064), TT -3.6 ps on 1 (``lnk_flit_data[408]``), output setup
       -192.6 ps on 27 (-187.8); func hold -192.2 ps at SS on 287 endpoints, -152.4 ps at
       TT on 285, -131.2 ps at FF on 393 (1,573), the worst at ``mc0_ready``; shift hold
       -266.0 ps at SS on 554 (813), -194.7 ps at TT, -167.6 ps at FF on 632 (1,728);
       shift output hold -196.8 ps at SS on 37 of 83 (-199.0 ps)
   * - electrical (``t14_eco_timing``)
     - open, 7 of 13 items pass: slew 1,123 pins over at SS (1,087), 235 at TT, 256 at
       FF, the worst 1.687 ns at ``u_core_clock_mux/clock_select/B2`` (below)
   * - routing (``t14_eco_routing``, 4 cores, 21 minutes)
     - open, 4 of 38 items pass: no open net among 114,248, nothing outside the die or
       above M7; 1,863 markers in 33 rules (3,568 in 34), 561 of them shorts (1,207) and
       797 end-of-line keep-outs (1,405); the shorts item counts 522
   * - lvs (``t14_eco_lvs``, 2 cores, 8 minutes)
     - open, 6 of 7 items pass: 172 shorts between nets (174), VDD and VSS among them
   * - clocks (``t14_eco_timing``, done at 4,998 s)
     - open, 8 of 13 items pass: core_clk port skew 61.5 ps at SS on 17 of 602 port
       registers (61.3), 57.1 ps at TT and 55.8 ps at FF on 13; clock slew 145.4 ps at TT
       on 322 pins (150.0 on 321), the worst ``u_wbuf/wd_valid[0]`` on the trunk net
       ``clknet_3_6_0_core_clock_regs``; of the 331 register clock pins over 60 ps in the
       TT table (``timing/func/TT/sta.tsv``), 245 are the request buffer's
       ``entry_request`` registers (below)
   * - drc (``t14_eco_drc``, 6 cores, 50 minutes)
     - open, 3 of 13 items pass: 10 rules fail (14), 182 markers on the 274 of 1,369
       windows that the deck ran, 82 of them M4.S.2, all at the strips' mouths (x about
       169 and 271 um); 242,588 markers in 18 rules that stock blocks break too are not
       judged

What the slew misses are
------------------------

Read from the run's reports (``timing/func/SS/max_slew.rpt``, ``timing/func/TT/sta.tsv``)
and the final DEF:

- The worst signal slew is on the clock muxes' select inputs (pin B2 of each AO22, with
  the select inverters' inputs): the ``scan_mode`` port drives them and all eight
  partitions' ``scan_mode`` pins on one unbuffered net from the west edge. The flow's
  port buffering skips an input under case analysis, and the func SDC holds
  ``scan_mode`` at 0. Earlier records and pending rows named this pin the muxes' scan
  clock input; the scan clock enters at B1, through buffers.
- 440 of the 1,123 pins are outputs of ``place*`` BUFx2 buffers of the broadcast bus,
  each driving one ``wd_data`` bit to four partitions across the die (0.33 to 0.47 ns);
  about 470 are request-buffer pins, among them 77 clock-gate scan enables and the
  outputs of INVx1 drivers of the dispatch lines (``req_valid[7]`` from x 361 um to
  partition 7). The repair at global route had seen them clean.
- Clock slew: the request buffer's row clock gates each drive a few registers spread
  over much of the band (the 16 of ``g_row[20]`` on one level-2 net lie between y 75 and
  146 um), so the tree's last nets are long.

Whole sign-off run
------------------

``signoff run signoff/anantapur_hdm.toml -j 4 --record`` on the ECO's layout (CPUs 8 to
11, ``build/signoff_runs/t14_eco_rec``, signoff 1.6d, 8,272 s) ended **SIGNOFF OPEN**:
21 checks pass, open are size, routing, drc, lvs, slack, clocks, electrical and levels,
each under its pending row, and nothing fails outside them. Its figures and items equal
the single checks above: setup -320.2 ps, hold -266.0 ps (shift, SS), 1,863 routing
markers in 33 rules (the shorts item counts 522), 10 DRC rules on 274 of 1,369 windows,
172 LVS shorts, clock slew 145.4 ps, port skew 61.5 ps, 1,123 slew misses. The checks
that the single runs had not run pass: ir 1.614% VDD (at ``u_chan1``) and 1.759% VSS
(at ``u_chan4``) against 2%, power 430.3 mW on the workload at TT, gatesim, crossings,
grid, macros, parasitics, corners, mutants, exceptions, constrained, sdc. It wrote 14
figures to ``runs/signoff.csv`` in place of the route-final run's (cell area 16,154 um2,
wire length 2,027,190 um, setup -320.2 ps, hold -266.0 ps, power 430.3 mW).

Own checks
----------

On the ECO's layout with ``6_eco.spef``, one CPU each (CPUs 5 to 7):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make flat-timing``, about 11 minutes)
     - fail: core_clk skew 223.5 ps over both levels at SS (limit 100), insertion 742.4
       ps (target 600), 158.0 ps over the top's flops; ch_clk skew 96.5 ps at SS and
       85.2 ps at FF (limit 80); setup -320.2 ps at SS on 7,256 endpoints, cfg_clk
       -223.3 ps; hold -81.3 ps at FF on 421 endpoints at the link receiver. The session
       found 13 drivers without parasitics, ``s_axil`` input ports among them.
   * - hold record (``make hold-record``, six sessions)
     - fail: func hold at the controller inputs -192.2 ps at SS, -152.4 ps at TT,
       -131.2 ps at FF; core_clk -93.0 ps at SS on 252 endpoints, -68.9 ps at FF on 300;
       cfg_clk to core_clk -6.8 ps at FF on 29; shift -266.0 ps at SS on 572 endpoints,
       -167.6 ps at FF on 625; hold buffers 6,252 (6,249 HB4xp67), 638.0 um2, 3.95%
       against 10%. Its figures at the controller inputs and in shift equal sign-off's.
   * - scan shift (``make scan-shift``, about 55 minutes)
     - pass: 19 chains, 20,257 shifts, on the ECO's netlist with its hold buffers
   * - SLVT share (``make slvt-share``)
     - pass: 12.3% of 110,774 cells (limit 28%)

The four-state reset check reads the synthesis netlist, which the ECO does not change;
it passed again (2,780 samples).

Hand-off views
--------------

``make handoff`` (2 threads, CPUs 13 and 14) wrote the top's views from the ECO's
layout into ``build/handoff/anantapur_hdm``: GDS, LEF and the three Liberty views, each
corner in a session of its own (325, 328 and 276 s), the netlist and the func SDC (443
s), the shift SDC (357 s) and the SPEF of ``6_eco.spef``, in which no net needed a new
name. The partition's views were up to date. Every session that read the SPEF warned of
the cloned clock gates' nets that it did not find (above, and README).

The partition's whole run was repeated on P3's layout (``signoff run
signoff/hdm_channel.toml -j 2 --record``, CPUs 13 and 14, ``hdm_channel_p3_rec``, about 32
minutes): SIGNOFF OPEN, 25 checks pass, open on clocks and electrical (slew), its 15
figures unchanged in ``runs/signoff.csv``. The run before it had failed only on pending
rows under which nothing failed any more. The top's levels check, run alone on it, is
open, because the partition's run is open rather than passed.
