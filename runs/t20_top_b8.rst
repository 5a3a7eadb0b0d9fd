T20: top with B8 and P7, scan_clk branches built as a clock
===========================================================

T20 is the top built from synthesis on ``main`` with the RTL of B8 against the views of
P7 (record P7), which carry the shift mode's scan_clk arcs. ``make top-grt`` ran with 10
threads on CPUs 0 to 9. Two flow changes come with it:

- The tree stage finds each clock mux past the buffers on its port net. In T19 the
  tree builder's net repair had put a buffer there and core_clk's delay went in ahead of
  the mux. T20's tree put both of core_clk's delay buffers behind its mux (617.3 ps at
  the registers) and 15 behind cfg_clk's (635.0 ps).
- A new stage after the tree (``scan_clock.tcl``, a session with the shift SDC) builds
  the partitions' scan_clk branches as a clock. The port net reached the partitions'
  pins through placement's signal buffers and was timed in neither mode. The stage
  takes the pins off that net, gives each partition a leaf buffer with a repeater every
  60 um back to the port (1 to 7 repeaters over 106 to 424 um), and delays each branch
  until the partition's scan_clk pin is reached when its core_clk pin is, since the
  partition's own shift mode times both pins from one edge. It then repairs shift hold
  with a 5 ps margin. It holds scan_en at the 14,434 scan flops' SE pins, because a clock
  gate held at SE 1 passes no rising edge in OpenSTA.

The top's func SDC now holds scan_clk low by case analysis, since the views clock the
partitions' scan_clk pins (``make ci`` on 543f5fc passes with it). Placement, legalization
and the tree ran with the SDC before that line, the stages from the scan-clock stage on
with it.

The scan-clock stage ran five times on the tree's database, each rerun with a fix:

.. list-table:: Runs of the scan-clock stage
   :header-rows: 1

   * - Run
     - Result
     - Fix that followed
   * - 1
     - stopped in ``insert_buffer`` on inconsistent parasitics (EST-0104)
     - repeaters only after the odb edits are estimated
   * - 2
     - shift hold repaired without a margin, 88 endpoints up to 9.5 ps short at FF after
       legalization; stopped on a report
     - a 5 ps margin; the report's path type substituted
   * - 3
     - pins aimed at the top registers' mean less the partition's tree (366.0 ps at SS),
       which left them about 130 ps ahead of the core_clk pins at FF; flat timing missed
       shift hold by 37.6 ps on 43 endpoints, from u_chan6's freed pointer into its
       synchronizer
     - pins aimed at the arrival at the partition's core_clk pin
   * - 4
     - 119 delay buffers stacked at the pins, in the strips that have no rows;
       legalization spread them, and the pins ended 53 to 133 ps after the core_clk pins
       at SS
     - delay buffers beside the legalized leaf buffer, at most four a round
   * - 5
     - 96 delay buffers; the scan_clk pins 8.2 to 47.0 ps after the core_clk pins at SS
       and 22.6 to 54.2 ps at FF
     - \-

Placement and tree
------------------

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - T19
     - T20
   * - Stage times, place and legalize
     - 51 min and 6 min (8 threads)
     - 35 min and 5 min (10 threads)
   * - core_clk setup after legalization (``4_place_timing.rpt``)
     - -7.0 ps on 2 endpoints
     - -1.5 ps on 3 endpoints
   * - core_clk after the tree, mean and skew
     - 656.3 ps, 142.6 ps
     - 649.3 ps, 152.0 ps
   * - cfg_clk mean
     - 652.0 ps
     - 640.5 ps
   * - Setup after the tree, WNS and failing endpoints
     - -294.4 ps, 1,033
     - -309.9 ps, 3,019
   * - Hold after the tree at SS
     - -15.7 ps
     - -14.2 ps on 229

.. list-table:: Shift mode after the scan-clock stage, fifth run (``5_cts_scan_clock.rpt``)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Top registers' mean scan_clk arrival
     - 725.8 ps
     - 414.1 ps
   * - Partitions' scan_clk pins after their core_clk pins
     - 8.2 to 47.0 ps
     - 22.6 to 54.2 ps
   * - Shift hold WNS
     - +2.7 ps
     - -4.2 ps on 3 endpoints

The fifth run put in 1,518 shift hold buffers for 1,358 endpoints under the margin, the
worst at ``u_chan6/mc_ready`` (-86.8 ps at first): the partition's output-slice registers
(``skid_valid``, ``mc_valid``) are in no chain, so their functional inputs are captured in
shift too. The top's hold buffers come to 7,444 (4.60% of the cell area, against 10%).

Flat timing of the fifth run's database (``make flat-timing`` with ``TOP_ODB`` on
``5_cts.odb``, top parasitics estimated from placement) misses shift hold at FF by 105.7
ps on 131 endpoints, the worst from a partition's request-queue write pointer into its
synchronizer's first stage (``u_chan5/request_queue/gen_write_sync[7].write_sync``). These
paths cross from the core_clk side to the ch_clk side inside a partition, where a partition
view has no arc, so only a flat run sees them. The scan_clk pins arrive after the core_clk
pins by up to 54.2 ps at FF, and the two branches from the port share no cell, so the 5%
derates of about 340 ps of branch count against each other. In the third run, with the
scan_clk pins early, the misses were in the other direction (-37.6 ps). The synchronizers'
first stages are in no chain. Func-mode flat timing of the same database reads setup -440.5
ps at SS before the repair stage, and hold -14.6 ps at FF on 317 endpoints.

Repair stage and global route
-----------------------------

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - T19
     - T20
   * - Setup after the repair stage, WNS and failing endpoints (``5_repair_timing.rpt``)
     - -106.3 ps, 35
     - -112.5 ps, 454
   * - Worst setup path after the repair stage
     - ``lnk_flit_valid`` into the link receiver's port gate
     - the same, then the configuration registers into the decoder's ``adjust_q``
       (-74.0 ps)
   * - Global route overflow by area (router total)
     - 12 (102)
     - 2 (235, 232 of it on M4)
   * - Setup at global route, global-route parasitics (``6_grt_timing.rpt``)
     - -104.4 ps, 643
     - -210.3 ps, 1,447
   * - Hold at global route, before any repair after the tree, SS and FF
     - -52.6 ps, -70.1 ps
     - -129.4 ps, -103.9 ps on 1,911
   * - Electrical repair at global route
     - 1,433 slew misses, 434 buffers
     - 1,617 slew misses, 675 buffers in 1,258 nets
   * - Hold buffers
     - 2.87% after the tree
     - 4.49% (7,366), with the shift repair's

``make top-grt`` wrote ``6_grt.odb`` after 34 minutes in the stage. Its two overflow tiles
lie at the top of the spine beside the write buffer near x 270 to 290 um, as T19's did.
The same database timed with placement parasitics reads -87.5 ps at SS, at a cloned
dispatch clock gate's enable, the link port gate (-82.1 ps), the write buffer's
``pick_high`` and the decoder's ``adjust_q``, so global routing's detours cost about
120 ps more than they did in T19. The cells are drawn in ``anantapur_hdm_t20_grt.png``.

Detailed route, layout and sign-off
-----------------------------------

T20 was taken on to detailed routing although its global route still overflowed and
setup was 210 ps short on global-route parasitics, against the practice of starting
detailed routing only without overflow and with timing nearly met. It was the top with
B8's RTL and P7's views that could reach a whole sign-off run within the session; T21
(record T21) was started from synthesis beside it. The route stage ran in a worktree at commit 4bb0326
with its own build folder (8 threads, CPUs 0 to 7, ``TOP_ROUTE_PASSES`` 8), and the
layout was streamed from the routed database without the ECO's hold repair
(``make top-final TOP_FINAL_FROM=route``), as T17b's was.

.. list-table:: Detailed route (``6_route_*.rpt``), slow corner unless named
   :header-rows: 1

   * - Figure
     - T17b
     - T20
   * - Stage time
     - \-
     - 100 min (8 threads)
   * - Router violations after passes 0 to 8
     - 964
     - 106,246, 44,548, 42,361, 7,127, 3,174, 1,839, 1,405, 1,168, 909
   * - Violations by type
     - \-
     - 334 end-of-line keep-out, 324 shorts, 123 metal spacing, 72 end-of-line
       spacing, 40 cut spacing, 16 cut shorts
   * - Where they lie
     - 928 at the bus register's gap (x 264 to 295 um)
     - 510 at x 150 to 175 um, 330 at x 275 to 300 um, 47 at x 25 to 50 um
   * - Setup, extracted
     - -322.7 ps
     - -242.5 ps on 3,494 endpoints, the write buffer's free-row search
       (``pick_high`` into itself), then the request buffer's ``lane_entry`` into
       a row clock gate (-226.0 ps)
   * - Hold, SS and FF, before any hold repair
     - -56.0 ps, -75.9 ps
     - -120.8 ps, -109.3 ps on 1,724
   * - core_clk mean and skew at the registers
     - \-
     - 665.2 ps and 214.6 ps at SS, the link receiver's port registers latest
       (793.1 ps)
   * - Cells, SLVT share, utilization
     - 111,549 cells, 12.6%
     - 114,974 cells, 13.7%, 60.1%

The whole sign-off run (``signoff run signoff/anantapur_hdm.toml -j 8 --record``, run
``t20_whole``, in the same worktree, CPUs 0 to 7) read:

.. list-table:: Sign-off of T20
   :header-rows: 1

   * - Check
     - Result
   * - size
     - open: 84,121 cells, buffers and ties aside, against at most 57,000
   * - slack
     - fail, only on the pending row for output hold in shift, which T20 meets; open
       otherwise: setup -242.5 ps at SS on 3,522 of 35,045 endpoints, -13.3 ps at TT
       (``lnk_flit_valid`` into the port gate), output setup -100.3 ps on 39
       (``lnk_crd_req[2]``); func hold -120.8 ps at SS, -103.0 ps at TT on 423,
       -109.3 ps at FF on 1,554; shift hold -120.8 ps at SS on 111, -103.8 ps at TT on
       408, -105.4 ps at FF on 1,545 (``mc7_ready`` into ``u_chan7/mc_ready``), all
       before any hold repair
   * - clocks
     - open: core_clk port skew 115.3 ps at SS on 487 of 602 port registers
       (``u_flit_rx/port_sof_q`` at 780.5 ps against a mean of 665.2 ps); register
       clock-pin slew 188.4 ps at TT on 550 of 14,434 pins (the slot unpacker's data
       registers)
   * - electrical
     - open: signal slew at 101 pins at SS, the worst 402.4 ps at the cfg_clk mux's
       select input; 4 pins at TT and at FF in the write buffer
   * - ir
     - fail, only on the pending row for T17b's stopped drop analysis: the drop passes,
       1.37% on VDD and 1.34% on VSS, fed at the 743 and 742 points of
       ``power.sources``
   * - drc
     - open: 7 rules (M4 and M5 bends and spacing, V4 and V5 spacing), about 29
       markers, near (158, 231) um and (293, 165) um
   * - lvs
     - open: 104 shorts, VDD and VSS among them, from the unfinished routing

Flat timing of the routed top (``make flat-timing`` in the same worktree, with
``TOP_SPEF`` on ``6_route.spef`` since the layout came from the routed database, and
P7's extracted parasitics; report ``build/own_checks/anantapur_hdm`` there) reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - T20 as routed
   * - core_clk over both levels at SS, mean and skew
     - 670.1 ps, 214.6 ps (top registers 578.5 to 793.1 ps, partitions' 624.8 to
       744.5 ps)
   * - ch_clk at SS, mean and skew
     - 387.9 ps, 110.8 ps
   * - Functional setup at SS
     - -242.5 ps on 3,478 endpoints (core_clk); -109.6 ps at ``u_chan0/issue_unit``'s
       ``mc_write`` (ch_clk0)
   * - Functional hold at FF
     - -109.3 ps on 1,764 (core_clk), before any hold repair on the routed database
   * - Shift hold at FF
     - -146.2 ps on 1,442, the worst ``u_chan5``'s request-queue write synchronizer

