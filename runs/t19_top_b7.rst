T19: top with B7 and P6, delay behind the clock muxes and setup repair after the tree
=====================================================================================

T19 is the top built from synthesis on ``main`` against the partition views of P6 (record
P6), with the RTL of B7, whose top is B6's. ``make top-grt`` ran with 8 threads on CPUs 0
to 7. Three flow changes come from T17b's sign-off (record B6):

- The tree stage puts the insertion-delay buffers behind each clock mux, on its output
  net ahead of the tree, instead of on the port net. In shift mode the muxes pass
  scan_clk, which then missed the cfg_clk delay: T17b's cfg_clk registers sat 490 ps
  ahead of the core_clk registers in shift, and shift hold missed by 340.5 ps at SS from
  the configuration registers into the decoder's shift select registers.
- The repair stage repairs setup at the slow corner after the electrical repair, with
  the bound that placement uses (20% of the failing endpoints, 10 passes). T17b placed at
  -0.1 ps and lost 166.8 ps to its tree, where the capture registers behind the dispatch
  clock gates are clocked about 150 ps ahead of the read pointers that launch into them.
- Legalization removes the bus register gap's rows at the strips' heights, with their
  tap cells, after global placement. In T17b those strips held 356 cells, and 928 of the
  968 routing markers of its sign-off lay at the gap, most of them in the strips and at
  the macro corners facing it, while the pairs' strips, which have no rows, carry as
  many east-west nets with few markers (an analysis of T17b's routed database, with its
  scripts under ``/var/cache/anantapur/probe/gap``). The rows stay through global
  placement, which diverged without them (record T16).

Placement
---------

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - T17b (B6, 11 threads)
     - T19 (8 threads)
   * - Setup before placement's repair
     - -218.6 ps on 576 endpoints
     - -305.0 ps on 1,120 endpoints
   * - core_clk setup after legalization
     - -0.1 ps
     - -7.0 ps on 2 endpoints
   * - HPWL after legalization
     - 1,664,289 um
     - 1,694,282 um
   * - Stage times
     - place 42 min, legalize 5 min
     - place 51 min, legalize 6 min

The scan chains are 6,795, 6,795 and 844 flops long, as in T17b.

The first tree of T19 put 18 of cfg_clk's delay buffers behind its mux in one batch and
overshot the target by 109 ps (740.5 ps against 631.6 ps), because the first buffer also
unloads the mux and its step understated the others'; the stage was stopped, and a batch
now takes at most four. The second tree put one buffer behind the core_clk mux and 15
behind the cfg_clk mux, and the registers' mean arrival came to 631.6 ps and 644.0 ps at
SS. After the tree and its hold repair, before the repair stage:

.. list-table:: After the tree, slow corner unless named (``5_cts_*``)
   :header-rows: 1

   * - Figure
     - T17b
     - T19, second tree
   * - core_clk mean and skew
     - 625.1 ps, 109.3 ps
     - 656.3 ps, 142.6 ps
   * - cfg_clk mean
     - 613.1 ps
     - 652.0 ps
   * - Setup WNS, failing endpoints
     - -332.3 ps, 1,068
     - -294.4 ps, 1,033
   * - Hold WNS at SS and FF
     - -11.9 ps, -18.3 ps
     - -15.7 ps, -15.6 ps
   * - Hold buffers
     - 2.86% of the cell area
     - 2.87% of the cell area

That run was stopped in its repair stage, when the gap's strips were cleared, and T19 was
started again from legalization. A placement blockage over the strips left 581 tap cells
off every row (DPL-0004), so the stage removes the rows and their tap cells instead.
Legalization then passed with the same setup (-7.0 ps), HPWL 1,690,652 um, and the bus
register region at 40.6% of its remaining rows. Its cells are drawn in
``anantapur_hdm_t19_placed.png``: the gap holds cells only beside the macros.

The repair stage, now with setup repair after the electrical repair, took 18 minutes
and left setup at -106.3 ps on 35 endpoints (TNS -838.2 ps), from 1,042 endpoints at
-294.4 ps after the tree (T17b after its repair stage: -166.8 ps on 1,095). The worst
paths now start at the link inputs (``lnk_flit_valid`` into the link receiver's port
clock gate, and ``lnk_flit_sof`` into its header registers at about -55 ps), whose budget
counts from a register at the mean arrival while the gate is clocked near the tree's
root. Hold at SS is -15.2 ps on 311 endpoints, which the route stages and the ECO repair.

.. list-table:: After the repair stage, slow corner (``5_repair_*``)
   :header-rows: 1

   * - Figure
     - T17b
     - T19
   * - Setup WNS, TNS, failing endpoints
     - -166.8 ps, -40,481.6 ps, 1,095
     - -106.3 ps, -838.2 ps, 35
   * - Cells, SLVT share, utilization
     - 111,118, 12.6%, 59.8%
     - 111,456, 14.2%, 59.7%

A defect of the tree stage's change shows in T19's database: only cfg_clk's 15 delay
buffers sit behind its mux. The tree builder's clock-net repair had put a buffer on the
core_clk port net (``u_core_clock_mux/wire37402``), and the stage takes the first cell on
the port net for the mux, so core_clk's one delay buffer (about 40 ps) went in behind that
buffer, ahead of the mux. In shift mode the core_clk registers therefore lose those 40 ps
against the cfg_clk registers. The stage should walk from the port through buffers to
the mux; the change is left for the next tree, so that T19's saved stages stay those of
the committed flow.

Global route
------------

The global-route stage routed T19 with an overflow of 12 tiles by area (router total
102, T17b: 3 and 70), all horizontal and all beside the write buffer near x 270 to 291
um, at y 150 to 170 and 220 to 227 um: the tiles east of the gap, where the cells taken
out of the strips now sit beside the macros and where the helper's analysis found M6,
the only east-west layer there, at 90% in T17b. That is under the stage's limit of 500,
and the stage went on to its electrical repair on global-route parasitics (1,433 slew
misses, 434 buffers) and wrote ``6_grt.odb`` after 48 minutes.

.. list-table:: At global route, global-route parasitics (``6_grt_timing.rpt``)
   :header-rows: 1

   * - Figure
     - T17b
     - T19
   * - Overflow by area (router total)
     - 3 (70)
     - 12 (102)
   * - Setup WNS at SS, failing endpoints
     - -242.0 ps, 2,768
     - -104.4 ps, 643
   * - Hold WNS at SS and FF
     - -64.5 ps, -73.2 ps
     - -52.6 ps, -70.1 ps
   * - Hold buffers
     - not read
     - 2.86% of the cell area

Detailed routing, the hold ECO, the final stage and sign-off are still to run
(``make top-route``, ``make top-eco``, ``make top-final``).
