P3: partition ECO
=================

P3 is the partition's new ECO stage (``make channel-eco``) on the routed database of P2.
The stage reads ``8_route.odb`` and ``8_route.spef``, repairs hold in one session at SS,
TT and FF, routes the changed nets and extracts. It writes ``8_eco.odb`` and
``8_eco.spef``, which the final layout, the abstracts, the clock-arrival files, the
hand-off, the drop analysis and the own timing checks now read. ``make channel-abstract
channel-clock-arrival`` ran with 4 threads on CPUs 8 to 11 (OpenROAD 26Q2), and the
stage took 10 minutes. An earlier run of the same stage with 6 threads gave the same
cells, nets and routing passes.

Cause
-----

The shift mode holds scan_en at 1, which holds the test enable of every clock gate, and
OpenSTA then passes no clock edge to the registers behind the gates. A shift-mode repair
therefore left the scan paths between pending-write entries untimed, and the func mode
sees them only with scan_en free. The stage reads the shift SDC and releases scan_en.
The Gray pointers, the synchronizer inputs and the held outputs are then timed on
scan_clk, and every scan path is timed as well.

Registers keep their cells (SDF* stays a dont-use cell), and only added cells move: every
other cell is locked around the legalization. No clock net loses its wires. An earlier
attempt that resized scan flops rerouted their clock nets, and func hold at FF fell from
-7.9 to -34.5 ps.

Signal slew is not repaired here. Two runs that repaired it added 148 and 56 buffers on
the long nets of ``pending_writes`` and ``issue_unit``, most of them between those
units and the east edge of the request queue's register file. Detailed routing there
began at 6,447 and 4,419 violations and stood at 36 and 741 after 25 passes, and the
second run also stopped once on a pin without access point
(``issue_unit/skid_payload[231]``, DRT-1231). The hold repair alone routed clean in five
passes, from 408 violations.

::

   [INFO RSZ-0046] Found 98 endpoints with hold violations.
   final |       0 |       7 |            0 |    +0.3% |   5.031 |   0.000 | issue_unit/main_payload[53]$_DFF_P_/D
   eco: 124 cells added (0 delay cells after the repair), 0 registers changed, 233 nets changed, 0 of them clock nets, 0 unrouted
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table:: Sign-off timing groups, before (P2) and after
   :header-rows: 1

   * - Item
     - P2
     - P3
   * - hold/func at TT and FF
     - -1.0 ps (2 endpoints), -7.9 ps (10)
     - +11.2 ps, +5.0 ps
   * - hold/shift at SS, TT, FF
     - -169.8, -126.4, -106.5 ps
     - +19.9, +11.2, +5.0 ps
   * - output_hold/shift at SS, TT, FF
     - -36.4, -31.3, -28.8 ps
     - +58.7, +35.2, +21.3 ps (``req_crd``)
   * - Setup WNS at SS
     - +58.6 ps
     - +58.6 ps
   * - Signal slew over 320 ps at SS, TT, FF
     - 151, 21, 24 pins, worst 454.8 ps
     - unchanged
   * - Register clock-pin slew at TT
     - 211.8 ps on 220 pins
     - unchanged
   * - Hold buffers
     - 2,239, 7.73% of the cell area
     - 2,363, 8.12% of the cell area (stage report)

The figures come from the whole sign-off run ``signoff run signoff/hdm_channel.toml
--record`` (signoff 1.6d, CPUs 8 to 11), which renewed the partition's rows in
``runs/signoff.csv``. Every slack item passed, and the slack check failed only on the
eight pending rows of hold, which no longer had a miss under them and were then removed.
Setup at SS is +58.6 ps, as in P2. The clocks and electrical checks stay open on their
pending rows of slew, and the other 24 checks passed. The mean ch_clk register arrival
read from ``8_eco.spef`` is 320.3 ps at SS and 192.8 ps at FF (P2: 320.3 and 192.7 ps).

Own hold record
---------------

``make hold-record LEVEL=hdm_channel`` on the layout of P3 first failed on two counts. Hold
buffers take 8.12% of the standard-cell area (2,363 cells, 241.1 um2). In shift mode its
own timing of the outputs missed hold by 0.7 ps at TT at ``req_crd`` and by 9.9 ps at FF
at ``req_crd`` and ``req_drop``, where sign-off's output hold item reads +21.3 ps at FF.
Func mode passes at every corner (+5.0 ps at FF).

The two differed only in the register that ``at_mean_arrival`` chose as the outputs'
reference (TT: 280.8 ps against 245.0 ps). The kit's clock gates time their CLK to GCLK
fall on the condition ENA + !ENA SE, which is constant one with ``scan_en`` held, and
OpenSTA then drops the unconditional rise arc, so in shift mode no rising edge left a
clock gate: 3,900 of 4,232 register clock pins were reached by one edge only, and the
mean came from the 332 ungated registers. The SDC was also read before the SPEF, so the
latencies had no wires. The record now times each mode and corner in a session of its
own, reads copies of the libraries without that condition, reads the SPEF before and
after the SDC, and fails when a register clock pin sees one edge only. Rerun on P3's
layout (CPUs 8 to 14, one thread a session, 2 min 22 s), it matches sign-off's reference
registers and output hold at every corner (+58.7, +35.2 and +21.3 ps at ``req_crd``)
and its shift hold (+19.9, +11.2 and +5.0 ps). It still fails on the hold buffers'
share. It was seen to fail on a missing SPEF, on a session that was killed, on a time-out
and, with the library copies left out, on the one-edge check.

Open items
----------

- Hold buffers take 8.12% of the cell area, over the 8% allowed a partition. The
  repair margin is 5 ps. A shift-only repair with scan_en held added 60 cells (7.91%),
  but left the func misses.
- Signal slew is as in P2. The nets that break the limit route about twice their
  Steiner length, so the repair at global routing sees them clean. A repair there with
  that allowance, or buffers kept out of the channel beside the register file, is
  still to be tried.
- The register clock pins behind the pending-write clock gates keep 212 ps of slew at
  TT. Each leaf net spreads over about 48 x 69 um. Splitting them changes the arrivals
  that the hold repair has just balanced, so it belongs to the tree stage.
- A detailed route on the reloaded database starts from hundreds of violations even
  when only new nets lack wires, so each ECO round costs minutes of routing.
