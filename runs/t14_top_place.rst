T14: request buffer in a band centred on the spine
==================================================

T14 is the top with three changes against T13: the request buffer keeps its list flags
in registers (record B4), the partitions are the views of the partition's ECO (record
P3, controller budgets from 320.3 ps at SS and 192.8 ps at FF), and the request buffer's
fence is a band centred on the spine instead of a column over the die's height
(specification, section Die and spine). It ran from synthesis with 8 threads on CPUs 0
to 7 (``make top-legalize``).

Floorplan
---------

T13's first detailed routing pass left 86% of its markers inside the request buffer's
fence, a column 60.3 um wide over the die's height, thickest where it meets the spine
(record T13). The fence is now a band from y = 63.7 to 300.8 um, 60 um beyond the spine
on each side, and the die grows west until the request buffer fills the band at a
density of 0.32 of its synthesized area. The die is 369.8 by 364.5 um (T13: 333.9 by
364.5 um), and the band runs from x = 1.1 to 97.2 um. The west column above and below
the band has no rows for cells.

The first legalization stopped in ``check_placement`` with an index out of range
(``vector::_M_range_check``), because no row was left at the heights of the empty
corners; the checker indexes rows by height. The floorplan now keeps a stub of two
sites, filled by its end cap, at the core's west edge of each such row, and the check
runs.

Placement
---------

Global placement and its repair took 34 minutes (T13: 65), legalization 10 minutes.
A variant with the same die and the fence over the die's height (A, in a scratch copy
with 4 threads on CPUs 8 to 11) shows what the band itself gives:

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - T13
     - A (full-height fence)
     - T14 (band)
   * - core_clk setup WNS
     - -180.8 ps (3,253 endpoints)
     - -85.9 ps (769)
     - -1.2 ps (3)
   * - core_clk TNS
     - -107.3 ns
     - -10.2 ns
     - -2.2 ps
   * - Link outputs setup WNS
     - -142.3 ps
     - -48.7 ps
     - -39.5 ps (``lnk_flit_ready``)
   * - Partition outputs setup WNS
     - +189.6 ps
     - -71.9 ps
     - -57.4 ps (``scan_out[6]``)
   * - Write-buffer group setup WNS
     - -73.0 ps
     - -21.9 ps
     - +6.0 ps
   * - Request-buffer fence
     - 40.8%
     - 25.9%
     - 37.2%
   * - Spine west region
     - 49.0%
     - 40.3%
     - 46.2%
   * - Legalized wire length (HPWL)
     - not recorded
     - 1,980,697 um
     - 1,654,443 um

The core_clk misses left are three paths inside the configuration registers, from
``waddr_q`` to ``dec_committed`` and ``lock_q``. ``lnk_flit_ready`` leaves the link
receiver late, and the partitions' scan outputs reach ``scan_out`` late across the
spine. Pair channels are placed at 40.7 to 53.0%.

.. image:: anantapur_hdm_t14_placed.png

Global-route probes
-------------------

T13's global route passed the stage's limit with 10% of M2 to M4 held back, yet its
detailed routing did not converge. The three placements were therefore also routed
globally with 30% of M2 to M4 and 15% of M5 to M7 held back (the route stage's script
with those margins, 15 passes, on the legalized placement without the tree):

.. list-table:: Global route with 30% / 15% held back, overflow after 15 passes
   :header-rows: 1

   * - Area
     - T13
     - A
     - T14
   * - Beside the partitions (the request buffer's fence, gaps, strips)
     - 8,484
     - 22
     - 17
   * - Write buffer
     - 4,141
     - 9,955
     - 10,827
   * - Rest of the spine
     - 4,218
     - 283
     - 235
   * - Over the partitions
     - 10,728
     - 2,391
     - 2,468
   * - Total by area (router's total)
     - 27,571 (63,141)
     - 12,651 (14,306)
     - 13,547 (15,742)
   * - Usage of the derated tracks
     - 52.8%
     - 37.6%
     - 32.0%

The request buffer no longer overflows with either fence on the wider die, and the band
uses the fewest tracks (3.54 million of 11.05 million against 4.13 million in A). With
these margins most of what is left lies over the write buffer, horizontally, where only
M5 to M7 pass over the macros; at the stage's own margins T13 overflowed there by 28,
and T13's first detailed pass left 2,313 markers in the write buffer's span. The
margins of the stage itself were not changed.

Clock tree
----------

The tree stage (``make top-cts``, 8 threads) took 31 minutes (T13: 92), most of it in
hold repair, from ``5_cts_timing.rpt`` and ``5_cts_clocks.rpt``:

.. list-table:: After the tree and its hold repair
   :header-rows: 1

   * - Figure
     - T13
     - T14
   * - core_clk setup WNS at SS
     - -572.2 ps (7,649 endpoints)
     - -243.1 ps (4,305 endpoints, -117.6 ns)
   * - core_clk setup WNS at TT / FF
     - not recorded
     - -8.6 ps / +38.9 ps
   * - Hold WNS at FF
     - -28.0 ps
     - -26.6 ps (389 endpoints)
   * - Hold buffers
     - 7,643 (4.66%)
     - 5,006 (3.19%)
   * - core_clk insertion, mean over the top's flops, SS
     - 680.1 ps
     - 650.5 ps
   * - core_clk skew over both levels, SS / FF
     - 145.0 ps / not recorded
     - 136.6 ps / 88.9 ps
   * - ch_clk setup WNS at SS
     - +114.7 ps after repair
     - +231.2 ps

The worst setup path now starts at the decoder's ``dec_hit[3]`` (clocked at 697.5 ps)
and ends at a row clock-gate enable (``g_row[46].u_row_gate``) through the lane's list
select, at 1,674.0 ps. The partitions' taps lie 20.5 to 57.8 ps after the top's mean,
and the write-buffer macros 33.8 ps ahead to 31.8 ps after it.

Electrical repair (``make top-repair``, 5.5 minutes) left setup as it was: -245.5 ps at
SS on 4,389 endpoints in func mode with scan_en held at 0 (-243.1 ps before it in the
same report), and hold at SS -31.2 ps (``5_repair_timing.rpt``); the block has 109,463
cells after it.

What was not run
----------------

Global and detailed routing, the ECO and sign-off have not run on T14; the stricter
global-route margins were used only in the probes. Variant A ran only to legalization
and the probe, and is not part of the flow.
