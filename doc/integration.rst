================================
Anantapur-HDM integration notes
================================

Anantapur-HDM sits between the link layer of one x8 CXL port and eight DRAM
controllers. The link layer connects to the ``lnk_*`` ports and the
configuration master to ``s_axil_*``, both on the west edge. Controller N
connects to ``mcN_*`` on the north edge (N = 0 to 3) or the south edge (N = 4
to 7), directly above or below partition N. The die is 369.8 by 364.5 um
from run T14 (specification, section Die and spine). The block uses all metal layers, M1 to M9, so
nothing may be routed over it. Ports and registers are specified in Ports and
registers, and timing budgets in the specification, section Clocks and modes.

Clocks
======

.. list-table:: Clocks to provide
   :header-rows: 1
   :widths: 18 12 70

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0 GHz
     - From the link PLL, the clock of the link layer's flit interface. The
       block's tree takes 600 ps from the pin to its flops at both levels.
   * - ``cfg_clk``
     - 500 MHz
     - core_clk divided by 2, with its rising edges aligned to core_clk
       rising edges at the pins. Paths between the two are timed as
       synchronous, so the divider and both pins must share one tree origin.
   * - ``ch_clk0`` to ``ch_clk7``
     - 800 MHz
     - From the memory PLL through controller N, the clock of the
       controller's port. Asynchronous to the other clocks. The reset
       handshake holds for any ch_clk from 500 MHz to 1 GHz.
   * - ``scan_clk``
     - 100 MHz
     - Shift mode only

A clock must run during its reset, because the resets are synchronous.

Resets
======

.. list-table:: Resets to provide
   :header-rows: 1
   :widths: 16 14 20 50

   * - Reset
     - Clock
     - Minimum length
     - Note
   * - ``core_rst_n``
     - core_clk
     - 16 core_clk cycles
     - Asserted and released synchronously to core_clk, with the link
       layer's reset or followed by its restart
   * - ``cfg_rst_n``
     - cfg_clk
     - 8 cfg_clk cycles
     - Asserted and released synchronously to cfg_clk, with the
       configuration master's reset
   * - ``ch_rst_n0`` to ``ch_rst_n7``
     - ch_clkN
     - 16 ch_clk cycles
     - Asserted and released synchronously to ch_clkN, together with the
       reset of controller N

The resets are independent and may be applied in any order, alone or together.
At power-up all three kinds are asserted together. Traffic should start only
after the decoders are committed and STATUS[7:0] reads 0xFF, because the
channels stay closed for about 28 core cycles after a core reset with idle
controllers, and requests dispatched to a closed channel are answered on the
miss port with ``lnk_miss_error`` 1. A channel or core reset loses the
requests already queued in the affected partitions without a response, so the
host must recover them by a timeout.

Link layer obligations
======================

The link layer must keep the rules in Ports and registers, section Link
partner rules. In short, after each core reset it starts with 64 request
credits, 512 data credits and sequence number 0, sends only while
``lnk_flit_ready`` is high and within its credits, does not spend credits
again for a replayed flit, replays in order from ``lnk_replay_seq``, and
leaves at least one idle cycle before the first flit of each replay. Its FEC
correction and retry arbitration must fit in the 350 ps of the core cycle that
the 650 ps port budgets leave.

Controller obligations
======================

Each controller must accept an offered transfer within 64 ch_clk cycles,
take the two halves of a write as one write in the order accepted, check
``mcN_wecc`` on each half, and be reset with ``ch_rst_nN``. A core reset's
drain completes every transfer already issued, which is the one offered and up
to three requests behind it, with both halves of each write. It takes up to
five transfers, each within the 64-cycle bound, and this sets how long the
channel stays closed.

Configuration
=============

The configuration master is an AXI4-Lite master on cfg_clk with 12-bit
addresses. To program decoder n it writes DEC_BASE, DEC_SIZE and DEC_DPA_BASE,
then DEC_CTRL with the iw and ig codes and commit 1, and reads DEC_CTRL back
to check committed and error. Lock may be set in the same write or later. It
writes DECOMP_MODE before traffic starts, since a change in traffic moves
data between DRAM locations. REPLAY_TIMEOUT must be set above the link round
trip if 512 core cycles is not enough; the block uses at most 960.

Scan
====

Shift mode is entered with ``scan_mode`` and ``scan_en`` both 1 and
``scan_clk`` running at 100 MHz, while the functional clocks may stop. Both
are 0 in functional mode. The 19 chains (two for each partition, two on
core_clk and one on cfg_clk at the top) are on ``scan_in[18:0]`` and
``scan_out[18:0]`` at the west edge, in the order given in Ports and
registers, section Top ports. Only shift is a timed mode, so capture timing
with ``scan_en`` 0 is not signed off. Chain lengths come from scan insertion
and are to be measured.

Hand-off views
==============

The views are built by make from a clean checkout. None has been built yet.

.. list-table:: Views
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Level
     - Content
   * - GDS
     - top, partitions merged
     - Final layout with the partition layouts placed
   * - LEF
     - top, ``hdm_channel``
     - Abstracts with pins, obstructions and power pins
   * - Liberty
     - top, ``hdm_channel``
     - Timing models at SS, FF and TT, one corner a file, written from an
       SDC without a driving cell on the clock ports
   * - Verilog netlist
     - top, ``hdm_channel``
     - Routed netlists with scan and clock tree
   * - SPEF
     - top, ``hdm_channel``
     - Extracted parasitics for each RC corner
   * - SDC
     - top, ``hdm_channel``
     - ``func`` and ``shift`` constraints for each level
   * - Hold record
     - top, ``hdm_channel``
     - Hold buffers by level and clock pair

The macro views have typical timing only with a 10% derate, so timing
figures involving a macro are estimates.

Power and IR drop
=================

VDD and VSS reach the block at bumps in a checkerboard on a 25 um pitch, fed
over each pad's footprint onto the M9 and M8 straps. The chip must supply
each of these points. The block holds its static drop within 2.5% of the
supply from those points, 2.0% at the top and 0.5% inside each partition, and
any drop above those points is the chip's. The assumed macro powers are 3 mW
for each of the 40 two-clock macros and 5 mW for each of the eight 256x128
macros, 160 mW in all, and the logic's power is taken from the activity of
the workload run, which is to be measured.
