T7: top with a wider die, and the first sign-off run of the top
================================================================

T7 follows T6's finding that the spine's west region, placed at 59%, did not route
in detail. The die grows west for a logic density of 0.42 of the synthesized area
(0.55 before), which makes it 336.1 by 358.6 um, and the global placer works at a
density of 0.5 (0.6 before). The tree gets buffers along long wires
(``-distance_between_buffers 40``) and clusters of at most 30 um. The stages ran with
8 threads on CPUs 0 to 7 (``make top-grt``).

T7a ran beside it on CPUs 8 to 14. It took T6's global route (old die) through
detailed routing for three passes, fill and the GDS, so that the top's sign-off could
run once in both modes on a routed layout, however dirty.

Placement and tree
------------------

.. list-table:: Placement and tree, slow corner
   :header-rows: 1

   * - Figure
     - T5
     - T7
   * - Spine west region, cell area over rows
     - 59.2%
     - 47.2%
   * - Placed, core_clk setup WNS (ideal clocks)
     - -132.6 ps
     - -184.2 ps
   * - Placed, write-buffer group setup WNS
     - -80.0 ps
     - -307.7 ps
   * - Tree, core_clk skew over the top's flops (SS / FF)
     - 152.7 ps
     - 129.8 / 104.7 ps
   * - Tree, setup WNS after hold repair
     - -307.6 ps
     - -452.2 ps (5,202 endpoints)
   * - Tree, hold WNS at FF after repair
     - -19.6 ps
     - -11.7 ps (160 endpoints)
   * - Hold buffers
     - 7,266 (4.50%)
     - 5,337 (3.34%)

The tree stage took 34 minutes (T5 65). The worst setup path now runs from the
write buffer's mover (``u_wbuf/u_mover/read_pointer[43]``) to a macro's address, with
a 266.8 ps wire on one buffer, because the mover was placed far from the macros.

Global routing
--------------

The global route of T7 overflowed by 13,911 after 15 passes (router total 21,768),
against 242 in T6, and the stage stopped at its limit of 500:

.. code-block:: text

   area               direction     tiles  overflow  no_capacity
   over_partitions    horizontal     4045      4699         4020
   write_buffer       horizontal     5906      8860           26

.. image:: anantapur_hdm_t7_grt_overflow.png

The cause is the placement of the write buffer's logic. At the lower density the
global placer put 11,082 of its 17,295 cells north of the spine in the west column
(mean x 81.5 um, T5 121.8 um), 60 um and more from the macros, and the slot unpacker
went east into the pair channels (mean x 182.3 um, T5 118.8 um). The write data and
the macros' address and data nets then cross the write buffer, where only M6 runs east
to west, and the router detoured over the partitions, where no layer runs east to west.

.. image:: anantapur_hdm_t7_placed.png

The floorplan now holds the write buffer's logic in a region. A region over the
first two pairs made the global placer diverge twice (GPL-0305, overflow held at 0.11
in the region while its penalty grew), because the placer counts neither the macros
nor the removed rows inside a region. The region is now a strip of the spine's west
region in front of the first pair (x 74.5 to 138.4 um), sized for the region's cells
after buffering and the placer's routability inflation.

With that strip (T9) the global placer converged, with 23.7% of routability
inflation, but legalization then failed on 933 cells (DPL-0036): 420 of the write
buffer's own and most of the rest repair buffers (``place*``, ``load_slew*``) that
repair had put inside the region without making them members of its group. The region
is now a fence like the bus and dispatch regions, and the place stage adds new cells
inside a fence to its group before legalization, as the later stages already did. Its
repeat (T9b) placed the same way (23.7% inflation) and legalized every write-buffer
cell, but legalization still failed on 264 cells: 225 repair buffers (``place*``), 38
of the request buffer's cells and one wire buffer. Where they stand has not been read.

T7a: detailed routing and sign-off on T6's global route
-------------------------------------------------------

Detailed routing of T6's global route with 7 threads gave 203,503, 135,319 and
137,378 violations after passes 0, 1 and 2, the same counts as T6 with 12 threads,
in 1 hour 50 minutes. The route stage then stopped in its report step, because its
script was edited while it ran and OpenROAD reads a script command by command. The
routed database and its extraction had been written, so fill and the GDS ran from
them (188 s). The route's own timing reports were not written.

The whole sign-off run took 92 minutes with 7 jobs and failed. It ran from a
separate checkout without the shared lock, so ``lock`` was not compared.

.. list-table:: T7a sign-off, both modes
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, gatesim, equiv, rtl, design
     - pass
   * - placement, macros, parasitics, corners, sdc, constrained, exceptions, power, goals
     - pass
   * - size
     - open (80,358 cells against 57,000, pending row)
   * - structure
     - fail: 4 constant and 13 unread configuration port bits not listed
   * - crossings
     - fail: 11,667 configuration paths taken as asynchronous
   * - grid, ir
     - fail: neither supply has block pins or sources
   * - routing
     - fail: 29,836 shorts, router markers on every layer
   * - drc
     - fail: 277,064 markers, 16 of its 19 items (rule classes that stock blocks do not have)
   * - lvs
     - fail: 2,162 shorts between nets
   * - slack
     - fail: setup -599.9 ps at SS (8,319 endpoints), hold -192.8 ps at FF in func, -566.3 ps at SS in shift
   * - clocks
     - fail: port register skew 199.1 ps at SS against 50, clock slew 149.6 ps at TT against 60
   * - electrical
     - fail: 1,627 slew misses at SS, the worst 1.516 ns on a clock mux's scan clock input
   * - levels
     - fail: the partition's own whole run failed (P2)
   * - record
     - fail: ``runs/signoff.csv`` has no top figures

Three of these were the configuration's, and are fixed for the next run. cfg_clk is
core_clk divided by two with aligned edges (specification, section Clocks and modes),
so the two are now ``related_clocks``, and a crossings-only run on the T7a layout then
passed. The configuration port's OKAY responses, its ignored byte offset and the top
byte of write data, which no register has, are listed under ``[[allow]]``, and a
structure-only run on the T7a layout then passed. The supplies
are fed at the points under the bumps that the power grid stage writes
(``make power-sources``).

The own checks on the T7a layout: the scan shift simulation of the routed netlist
passes (19 chains, 14,242 top and 33,816 partition flops, 20,161 shifts), and the SLVT
share is 13.6% of 111,104 cells (pass). The four-state reset check ran on the top's
synthesized netlist for the first time and passes: no control output is unknown in 2,780
samples from core cycle 21, with only data bits unknown at the end (17 of ``lnk_*``, 32
of ``s_axil_*``, 2,048 of the ``mcN_wdata`` buses).
The hold record fails, as sign-off's slack does: func hold -192.8 ps at FF on 2,629
core_clk endpoints, mostly scan inputs, and cfg_clk to core_clk -192.0 ps on
``u_flit_rx/timer_q``; hold buffers are T5's 7,266 (4.50%). Flat timing across both
levels fails. core_clk reaches the registers of both levels at 742.9 ps on average with
327.3 ps of skew at SS (top registers 658.8 to 986.2 ps), which is T6's tree with its
long net routed. Each ch_clk keeps the routed partition's 96.5 ps of skew. Flat setup
at SS misses by 660.3 ps on core_clk and by about 330 ps on each ch_clk, at the issue
unit's skid clock gate inside every partition, which the partition's own run meets.

Not run
-------

Hold repair on the routed T7a layout (the ECO stage came after it), the routed drop
analysis of the top, and the hand-off views. T7's own detailed routing was not
started, because its global route overflowed.
