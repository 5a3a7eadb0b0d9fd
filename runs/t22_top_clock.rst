T22: top with the register trees evened out
===========================================

T22 is the top on ``main`` with B9's RTL against P7's views, as T21, with a tree stage
that measures the builder's tree and evens it out, and a global-route stage that does so
again on its own parasitics. It takes the place of T21 for the layout run that both open
issues share.

Causes in T20
-------------

T20's figures were read again per register from its tree database (``5_cts.odb``,
placement parasitics) and its routed database with its extracted SPEF, at SS, with the
scripts of a probe session outside the repository:

.. list-table:: core_clk at the top's 13,590 registers, SS
   :header-rows: 1

   * - Registers
     - After the tree
     - Routed
   * - 2,966 on the ungated tree
     - 692.0 ps (634.0 to 745.7)
     - 736.1 ps (676.4 to 793.1)
   * - 10,624 behind 535 clock gates
     - 634.1 ps (591.8 to 677.8)
     - 645.4 ps (578.5 to 709.5)

- **core_clk skew and port skew.** The tree builder splits core_clk into a tree for the
  clock gates and one for the ungated registers, which it puts behind a chain of its own
  delay buffers (``delaybuf_*``) to match the gated trees by its own delay model. Timed
  with placement parasitics the ungated registers already came 57.9 ps after the gated
  ones, and routing added 44.1 ps to them on average against 5 to 15 ps to the gated
  ones, on the long wires from the fourth level of the ungated tree to its leaves (up to
  about 100 um). The latest registers were the decoder's and the link receiver's ungated
  registers on that tree (``u_flit_rx/port_sof_q`` among them), not the port gate's.
- **Register clock-pin slew.** Leaf buffers that the legalizer moved off the write-buffer
  macros drove registers far from them: the slot unpacker's ``clkbuf_leaf_14`` stood at
  (202, 185) um and drove ``alloc_data[404]`` at (297, 186) um. One register in a hundred
  was more than 56 um from its leaf buffer, and 379 more than 50 um.
- **Signal slew.** The worst pins were the clock muxes' select inputs. Placement put each
  mux's select inverter, an INVx1, beside the ``scan_mode`` port, 96 um from its mux.
  The other pins over the limit are the broadcast bus's BUFx2 and BUFx3 drivers of three
  or four partition pins, unchanged since T17b.
- **ch_clk.** All eight partitions read alike (358.1 to 468.9 ps), so the ch_clk figures
  belong to P7's own tree, which read 322.1 to 380.5 ps in its tree stage. The top only
  adds its port wire. This run does not change the partition.
- **LVS shorts.** They come from the routing that did not finish.

Changes
-------

- The tree stage legalizes the tree, gives registers more than 45 um from their leaf
  buffer new BUFx8 leaves of their own (clusters of 30 um), moves the ungated tree's root
  up the builder's delay chain to the gated registers' mean, and delays the clock gates
  and then the leaf buffers whose registers come more than 8 ps before the registers'
  90th percentile, with BUFx4 chains in front of their clock pins. The insertion-delay
  step behind the mux and the macro taps follow as before.
- The global-route stage delays early gates and leaves once more, to the 90th percentile
  on global-route parasitics, before its electrical repair, and reports the clocks
  (``6_grt_clocks.rpt``).
- The tree stage moves each clock mux's select inverter beside its mux and sizes it to
  INVx2.

The place stage was run again at 10 threads, to see whether T21's 107,718 um of extra
wire in the request buffer came from its 6 threads. Its result matched T21's to the last
digit (1,821,658.9 um before legalization, 1,834,802.8 um after), so the place stage does
not depend on its thread count, and the extra wire comes from B9's change to the netlist,
whose global placement diverged from T20's within the first 100 iterations.

Tree and repair
---------------

Synthesis to the repair stage ran on ``main`` with 8 threads on CPUs 0 to 7
(``make top-grt``), on T21's placement.

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - T21
     - T22
   * - Clock cells added by the balance (``5_cts.log``)
     - \-
     - 422 leaf buffers for far registers, 947 delay buffers at 495 of 535 gates and 302 at
       182 of 1,888 leaves; the ungated root moved up 1 of 7 delay buffers
   * - core_clk at the top's registers after the tree, placement parasitics (``5_cts_clocks.rpt``)
     - 628.5 ps, 559.6 to 695.5 ps, skew 135.9 ps
     - 623.9 ps, 596.6 to 672.0 ps, skew 75.4 ps (77.3 ps at TT, 78.3 ps at FF)
   * - Partitions' core_clk pins
     - 456.9 to 505.1 ps
     - 451.0 to 481.5 ps
   * - Flat timing after the tree, core_clk over both levels (``build/own_checks/t22_cts``)
     - 637.3 ps, skew 150.3 ps
     - 631.5 ps, 589.3 to 683.4 ps, skew 94.1 ps (top 83.8 ps, partitions 70.0 ps)
   * - Setup after the tree
     - -365.0 ps, 1,692
     - -327.6 ps, 891
   * - Hold buffers from the tree stage's repair
     - 5,006
     - 5,451
   * - Hold buffers after the scan-clock stage
     - 3.96% of the cell area
     - 7,124, 4.38% of the cell area
   * - Setup after the repair stage
     - -119.1 ps, 629
     - -78.4 ps, 542

The flat run after the tree reads ch_clk at 392.4 ps and 110.8 ps of skew, as before,
shift hold at -10.7 ps at FF on 9 endpoints (the partitions' write-pointer
synchronizers, as in T21) and functional hold at -12.3 ps at FF on 197 before the
repair stage.

Global route
------------

The global-route stage ran with 14 threads on CPUs 0 to 13, on its fourth try (see
below), in 51 minutes.

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - T21
     - T22
   * - Overflow by area (router total)
     - 18 over the write buffer (280, 271 on M4)
     - 6 over the write buffer (189, 185 on M4)
   * - Wire (``6_grt.log``)
     - 2,501,145 um
     - 2,516,077 um
   * - Electrical repair
     - 1,707 slew misses, 827 buffers
     - 1,742 slew misses, 856 buffers in 1,346 nets
   * - core_clk at the top's registers before the balance, global-route parasitics
     - \-
     - 620.2 ps, 577.6 to 726.5 ps
   * - Balance
     - \-
     - 1,237 delay buffers at 514 of 535 gates and 212 at 129 leaves, to 655.2 ps
   * - core_clk at the top's registers after it (``6_grt_clocks.rpt``)
     - \-
     - 672.2 ps, 632.4 to 726.5 ps, skew 94.0 ps (78.5 ps at TT, 75.0 ps at FF)
   * - core_clk over both levels, through the partitions' abstracts
     - \-
     - 577.3 to 726.5 ps, skew 149.2 ps
   * - Setup (``6_grt_timing.rpt``)
     - -104.9 ps, 1,550
     - -81.3 ps, 1,147
   * - Hold at SS and FF, before any repair after the tree
     - -66.1 ps, -78.8 ps
     - -48.6 ps, -54.7 ps
   * - Hold buffers
     - 3.88%
     - 7,114, 4.26%

The balance raised the registers' mean by 52.0 ps, but the partitions' and the
write-buffer macros' leaves stayed where the tree stage had hung them, so the partitions'
flops now come up to 70.1 ps before the top's mean (u_chan0), and the skew over both
levels is 149.2 ps, against 94.0 ps at the top's registers alone. The latest register,
at 726.5 ps both before and after the balance, was not traced. The stage now delays
each partition's and macro's leaf to the registers' new mean after its balance
(``align_macro_clocks``, FLW-0919 if core_clk misses a macro), which T22's database does
not have; it ran once on T22's repair database with placement parasitics, where it
added 2 buffers, and once with a partition's clock pin disconnected, where it stopped
with FLW-0919.

The stage failed three times before this run, each mended in its own commit: on a delay
buffer name that the tree stage had taken; with a register walk that had not ended after
30 minutes, because every register's arrival called the worst-slack search again; and in
the electrical repair (EST-0104), which stops on the balance's new nets, since they had
no global-route parasitics yet. The balance now follows the repair and routes its
buffers in an incremental pass of its own. The tree stage's database was made with the
walk's former form; the two forms gave the same arrivals on T22's repair database, and
its stamp was written for the present file.

Both new guards were run once on a bad input and stopped as they should: FLW-0917, the
tree stage's search for each select inverter's mux, on T21's placed database with one
mux renamed, and FLW-0918, a delay buffer whose name is taken, on T21's tree database
with two chains given one name (probes in ``build/scratch/fl917`` and ``fl918``). The
global-route stage's first run stopped on such a name, with a Tcl error before FLW-0918
existed, after its global route, and was run again.

Detailed route
--------------

The route stage was started on the global-route database with 14 threads on CPUs 0 to
13 and stopped after its second pass, as not converging:

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - T20 (8 threads)
     - T21 (7 threads)
     - T22 (14 threads)
   * - 0
     - 106,246
     - 136,802
     - 146,979
   * - 1
     - 44,548
     - 83,701
     - 92,375

Pass 1 left 42,722 end-of-line keep-outs and 22,125 shorts, on every layer from M2 to
M7, and 2,280,405 um of wire (T21 after pass 5: 2,263,406 um). T22 routes worse than
T21 on the same placement, with 3,120 more clock cells from the balance, and both
are far from T20. So T21's placement, where the global placer put 107,718 um more wire
into the request buffer than in T20, is not a base for routing, and the next top layout
needs a placement of its own. It comes anyway with the partition's tree change, since
the top's stages read the partition's views. The stage wrote no database.

Not checked
-----------

T22 was not routed to the end, and has no ECO, flat timing of its routed layout or
sign-off, so none of issue 27's figures is measured on a routed T22 yet. The GRT
picture is ``runs/anantapur_hdm_t22_grt.png``. The partition's ch_clk change, cloning the
pending-write entries' clock gates, was tried only in a probe on P7's placement, outside
the repository, and is not in the flow.
