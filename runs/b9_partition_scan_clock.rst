B9: partitions' scan_clk pins on the muxed core clock
=====================================================

B9 is an RTL change at the top, made on ``main`` under the RTL freeze because of a
report: flat timing of T20 after its scan-clock stage (``make flat-timing`` on
``5_cts.odb``, record T20) missed shift hold by 105.7 ps at FF on 131 endpoints inside
the partitions, from their core-side pointers into their channel-side synchronizers'
first stages.

Cause and change
----------------

In shift mode a partition's core side is clocked from its ``core_clk`` pin and its
channel side, through the partition's own clock mux, from its ``scan_clk`` pin. The
partition's own shift mode times both pins from one edge, and its Gray pointers and
synchronizers meet hold only so. The top fed the ``core_clk`` pins from its muxed core
clock and the ``scan_clk`` pins from the ``scan_clk`` port, over branches that shared no
cell: the 5% on-chip variation of about 340 ps of branch counted against each other, on
top of the offset between the pins (22.6 to 54.2 ps at FF in T20). No top-level
balancing removes the variation of branches that share nothing.

Each partition's ``scan_clk`` port now takes the top's muxed core clock
(``core_clock``), as its ``core_clk`` port does. In shift mode that clock is scan_clk,
so the partition sees the same clock as before on both pins; in functional mode the
partition's mux selects ch_clk, so the value on ``scan_clk`` is not used. No port
behaves differently.

With it:

- The tree stage takes both clock pins of a partition off the core_clk net and hangs
  them on one leaf buffer, midway between the two pins on the partition's inner edge.
- The scan-clock stage no longer builds branches from the ``scan_clk`` port. It checks
  that each partition's two clock pins share a net (``FLW-0920``), repairs shift hold and
  writes its report as before.
- The functional SDC holds the partitions' ``scan_clk`` pins low as well as the port,
  since the views clock those pins for shift mode only and the partition's mux passes
  ch_clk in that mode.
- The specification (section Clocks, resets and modes) and the ports and registers
  (partition ports) say where the partition's ``scan_clk`` comes from.
- The partition's design file gives ``scan_clk`` the period of 1.0 ns that the top's
  bench now applies to it, since the partition is tested where it stands; CI on the
  first B9 commit failed the partition's bench check on the missing period. The
  partition's shift-mode limit stays 10 ns.

Checks
------

``make function``'s top run (``build/signoff_runs/anantapur_hdm_function``) on B9:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - PASS, 25 of 25 items (454 s on one core)
   * - coverage
     - PASS, 3 of 3 items
   * - mutants
     - PASS, 27 of 30 and 17 of 20 in control, as for B8

The two new guards were each run once on a database without the change and stopped
there: the tree stage on T20's placed database (``FLW-0916``, ``u_chan0/scan_clk is not on
core_clock``) and the scan-clock stage on T20's tree (``FLW-0920``).

The bench runs functional mode only, so it does not toggle ``scan_clk``; the shift
behaviour of the connection is checked by the own scan-shift check on a laid-out
netlist, and its timing by flat timing of the top in shift mode (record T21).
