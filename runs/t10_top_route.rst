T10: top placed and legalized with the write-buffer fence
==========================================================

T10 is the first top on the wider die (record T7) that places and legalizes with the
write buffer's logic in its fence. It ran with 8 threads on CPUs 0 to 7, from the
place stage on (``make top-legalize``, then ``make top-grt``).

Legalization
------------

The place stage now ends with the globally placed database, and legalization is a
stage of its own, so that a failure can be read without placing again. Legalization of
T10 failed like T9b's, on the same 264 cells. Read on the globally placed database,
they stood in two places:

- 260 in front of the fence: in the rowless channel mouths between partitions 0 and 1
  and between 4 and 5 (x 121 to 133 um), and over partitions 0 and 4 near their spine
  edges. These are the drivers of the partitions' pins on those edges, mostly request
  buffer registers and their inverters (``req_addr``) and repair buffers on their
  nets. The fence covers the spine in front of those pins, so the only rows within the
  legalizer's reach of 27 um were the fence's, which they may not use.
- Four were repair buffers that the resizer had put deep over partitions 0 and 2, 40 um
  and more from a free row.

Two changes, tried on the same globally placed database before they went into the
flow:

.. list-table:: Legalization of T10's global placement
   :header-rows: 1

   * - Variant
     - Cells not placed
   * - As T9b
     - 264
   * - Legalizer reach 60 um
     - 2 (repair buffers 62 um inside partition 1)
   * - Cells within 30 um in front of the fence join its group
     - 4 (repair buffers deep in partitions 0 and 2)
   * - Both, with a reach of 100 um
     - 0 (584 cells join the fence; 178 move over 27 um, at most 65.8 um; HPWL +2%)

The last variant is now the flow's legalization in every stage that legalizes
(``flow/anantapur_hdm/legalization.tcl``). A shorter fence that leaves rows at the
spine edges in front of partitions 0 and 4 was tried as well, shrinking the region
before legalization. The legalizer then failed on the write buffer's own cells that
had to move into the smaller fence (DPL-0016), so it was not pursued.

Placement
---------

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - T7
     - T10
   * - Spine west region, cell area over rows
     - 47.2%
     - 42.7%
   * - Write-buffer fence, cell area over rows
     - (no fence)
     - 36.4%
   * - core_clk setup WNS
     - -184.2 ps
     - -25.8 ps (198 endpoints, -1.46 ns TNS)
   * - Write-buffer group setup WNS
     - -307.7 ps
     - +25.7 ps

Global placement took 42 minutes. Its routability mode did not reach its target and
reverted to its least congested iteration (25.8% inflation).

.. image:: anantapur_hdm_t10_placed.png

Clock tree and repair
---------------------

.. list-table:: Tree and repair, slow corner unless named
   :header-rows: 1

   * - Figure
     - T7
     - T10
   * - core_clk insertion, mean over the top's flops
     - 617.2 ps
     - 745.1 ps
   * - core_clk skew over the top's flops (SS / FF)
     - 129.8 / 104.7 ps
     - 186.2 / 127.8 ps
   * - core_clk skew over both levels
     - 151.6 ps
     - 186.2 ps (partition registers 733 to 806 ps)
   * - Setup WNS after the tree's hold repair
     - -452.2 ps (5,202 endpoints)
     - -490.3 ps (6,136 endpoints)
   * - Setup WNS after electrical repair
     - -407.6 ps
     - -327.9 ps (6,134 endpoints, -616.3 ns TNS)
   * - Hold WNS at FF after the tree's repair
     - -11.7 ps
     - -16.1 ps (211 endpoints)
   * - Hold buffers
     - 5,337 (3.34%)
     - 5,711 (3.60%)

The tree stage took 68 minutes, about 50 of them in hold repair. Setup, which met within
26 ps at placement, lost 300 ps and more in the tree. The worst paths end at the request
buffer's clock-gate enables (``g_queue[N].g_slot[M].u_data_gate``, the dispatch gates).
The gates are clocked at about 596 ps, while the registers that launch their enables
are clocked up to 862 ps, behind the delay chain that brings the ungated registers to
the insertion target:

.. code-block:: text

   862.5 ^ u_req_buffer/list_count[47]$_SDFF_PN0_/CLK
   1863.2 ^ u_req_buffer/g_queue[5].g_slot[0].u_data_gate/icg/ENA   data arrival
   1596.5 ^ u_req_buffer/g_queue[5].g_slot[0].u_data_gate/icg/CLK   (next edge)
   -327.9   slack (VIOLATED)

The enable logic is about 1,000 ps deep at SS, so the gate sees a cycle less the 266
ps by which its clock leads. After the tree, before electrical repair, the worst path
was a dispatch gate that repair at placement had cloned into the east dispatch region,
fed over a 380.9 ps wire from the west (slew 1,142.8 ps), which electrical repair
then buffered. The hold repair's worst endpoint was again ``u_chan0/mc_ready``, whose
port budget counts from the bare ch_clk edge at the top (see below).

Controller port budgets at the top
----------------------------------

The flat timing of T7a missed setup by about 330 ps at each partition's
``issue_unit/skid_gate`` enable, which the partition's own run meets with +259.0 ps.
Traced on T7a in sta, both runs start at ``mc_ready`` and count its 562.5 ps budget
from a partition register's clock pin (418.2 ps alone, 424.2 ps flat). The flat path
then carries five hold buffers at the top's ``mc0_ready`` that the partition's path
doesn't, 581 ps in all:

.. code-block:: text

   partition  983.1 mc_ready -> 1018.2 input1875 -> 1127.3 ENA                slack +259.0
   flat       989.3 mc0_ready -> hold39322 -> hold33188 -> hold39323 -> input29874
              -> hold39324 -> 1570.3 hold33189 -> 1614.8 u_chan0/input1875 -> 1724.2 ENA
                                                                             slack -332.5

The top's hold repair put them there. At the top the partitions are Liberty views, so
no register of ch_clkN is visible, and the port budget falls back to the bare clock
edge, while the view's hold arc at ``mc_ready`` (153.2 ps at FF) includes the
partition's own tree. The flat figure is the right one: both constraint files count
the controller's budget from the mean arrival of the ch_clk registers, which only a
flat run sees, and flat hold through ``mc0_ready`` has +191.3 ps, 180 ps of it from the
buffers. T10's tree stage repaired the same endpoint first (-272.6 ps).

The fix is in the partition's views: written with their ch_clk arcs counted from the
mean arrival of the partition's ch_clk registers, the top reads hold at ``mc_ready`` as
+204.2 ps without repair on T7a (flat +191.3 ps). That was tried on copies of the
views only. Changing the views starts the top again from synthesis, so it waits for
the next top run. ``ch_rst_nN`` and the channel-side scan inputs have not been
checked and probably carry the same buffers. The top port and the partition pin also
take the same 562.5 ps, which leaves the top's own wiring no share of the budget.

Global routing
--------------

The global route overflowed by 22,429 after 15 passes (router total 136,279), more
than T7's 13,911, and the stage stopped at its limit of 500 after 35 minutes:

.. code-block:: text

   area               direction     tiles  overflow  no_capacity
   over_partitions    horizontal     6981     12748         6963
   over_partitions    vertical       1474      1954         1473
   write_buffer       horizontal     2964      7412           18
   spine              horizontal       55       172            0

   Layer  Resource   Demand  Usage   Overflow
   M2      1821291   755286  41.47%     59922
   M4      1692844   687378  40.60%     50093
   M6      1646829   526052  31.94%     24097
   M7      1644679    94923   5.77%        59

.. image:: anantapur_hdm_t10_grt_overflow.png

The overflow lies over the first two macro pairs and over partitions 1, 2, 5 and 6,
with hot spots at those partitions' spine edges. All of it is on the horizontal
layers. The write buffer's logic now sits west of all eight macros, so the macros'
data, mask and address nets run east along the spine, where the macros leave only M6
and the strips above and below them. The router then takes the rest across the
partitions, whose views leave the top no horizontal layer at all. The fence solved
T7's spread of the write buffer into the west column, but the buffer's logic is not
separable by macro (the mover holds 8,713 of its cells and the buffer's own level
7,594, while each macro's wrapper has about 9), so it can't follow its macros into
the pair channels by hierarchy.

Nets across the spine
---------------------

Signal nets were counted on the legalized T10 database where their pins' span crosses
a vertical cut through the spine, by the units that they join:

.. list-table:: Nets across each cut, legalized T10
   :header-rows: 1

   * - Cut (x)
     - All
     - Write buffer only
     - Macro and write buffer
     - Request buffer
     - Slot unpacker
   * - 150 um (first pair)
     - 4,643
     - 1,347
     - 798
     - 269
     - 248
   * - 170 um (second pair)
     - 3,753
     - 1,332
     - 557
     - 223
     - 196
   * - 205 um (second pair's channel)
     - 4,143
     - 1,281
     - 551
     - 217
     - 157
   * - 260 um (third pair's channel)
     - 2,100
     - 23
     - 528
     - 271
     - 131

Most of the write buffer's own crossings run between the fence and the bus register
region at x = 226.9 um: the region holds the registers that drive the partitions'
write data, but the inverters behind their QN outputs stayed with the rest of the
write buffer in the fence, so 613 nets run west from the registers to the inverters
and from there back east to the partitions, and 558 more feed the registers from the
mover. Each macro's 128 read-data nets go west to the read multiplexers in the fence.

T11: the request buffer held west, the write buffer free
--------------------------------------------------------

T11 changes the floorplan in two ways and was judged at global routing of its
legalized placement, without the tree, in a probe that runs the global-route stage's
router, settings and overflow report on ``4_place.odb``. The same probe on T10's
legalized placement gave 22,073, against 22,429 after T10's tree, so the probe stands
for the stage.

- The request buffer (51,923 cells, 7,047 um2 after synthesis) is held in a fence
  west of the partitions over the die's height, x 1.1 to 63.5 um, and the write
  buffer has no fence. The fence also keeps the write buffer out of the west column,
  where T7 spread it.
- The bus and dispatch regions take the cells between their registers and the
  partition pins (the inverters behind QN and any buffers) along with the
  registers, 1,026 and 402 cells at the floorplan (513 and 200 registers before).

.. list-table:: T10 and T11 at placement and in the global-route probe
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - core_clk setup WNS, placed
     - -25.8 ps
     - -173.9 ps (1,994 endpoints)
   * - Link outputs setup WNS, placed
     - +23.7 ps
     - -116.6 ps
   * - Spine west region
     - 42.7%
     - 51.0%
   * - Pair channels
     - 12 to 21%
     - 42 to 60%
   * - Request-buffer fence
     - (none)
     - 40.1%
   * - Global-route overflow, probe
     - 22,073
     - 1,261 (router total 1,261)
   * - Overflow over the partitions
     - 14,393
     - 4
   * - Overflow over the write buffer
     - 7,492
     - 1,222

.. image:: anantapur_hdm_t11_placed.png

The write buffer's logic now sits in the pair channels and the spine's west region
beside the first pair, and the overflow over the partitions is gone. What remains lies
over the macros, 887 of it on M6, the one horizontal layer there. Placed setup is
worse. Its worst paths lie inside the request buffer, which is spread over the whole
height of its fence (``grant_list_q`` to ``array_head``, -173.9 ps), and run from the
request buffer to the link ports on the spine's west edge (``lnk_miss_tag``, -116.6
ps). The tree and repair have not run on T11.
The floorplan of T11 is now the flow's, and T10's write-buffer fence is gone, so
T10's cells in front of the fence no longer arise; the wider legalizer reach stays.

A third probe (T12) kept T10's write-buffer fence and changed only the bus and dispatch
regions as in T11. Its legalized placement overflowed by 18,215 (10,285 horizontally
over the partitions, 6,690 over the macros; placed setup -167.6 ps on core_clk), so
most of T11's gain comes from leaving the write buffer free. T12's floorplan was not
kept.

T11's clock tree had not finished when this record was written.
