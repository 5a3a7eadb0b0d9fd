P6: partition with B7, routed to GDS
====================================

P6 is the partition built again from synthesis with the staging change of record B7,
by ``main``'s flow (``make channel-abstract channel-clock-arrival``, 8 threads on CPUs 0
to 7, 53 minutes). Detailed routing took 27 minutes and ended with no violation, the ECO
stage added 157 cells (P3: 124) and routed clean, and the abstracts and clock-arrival
files were written from the final layout. The layout is drawn in
``hdm_channel_p6_routed.png`` (``make channel-final-picture``).

.. list-table:: P3 (B6) and P6 (B7)
   :header-rows: 1

   * - Figure
     - P3
     - P6
   * - Cells after synthesis, die
     - 12,018, 6,601.9 um2
     - 12,082, 6,608.1 um2
   * - Cells after the ECO, SLVT share, utilization
     - 16,385, 12.0%, 68.4%
     - 16,468, 11.7%, 68.5%
   * - Setup WNS at SS (sign-off)
     - +58.6 ps
     - +79.5 ps
   * - Hold WNS (sign-off)
     - +5.0 ps at FF
     - -9.3 ps at FF in shift, one endpoint
   * - Hold buffers (stage report)
     - 2,363, 8.12% of the cell area
     - 2,374, 8.13%
   * - Mean ch_clk register arrival, SS and FF
     - 320.3 ps, 192.8 ps
     - 321.6 ps, 196.7 ps
   * - Signal slew over 320 ps at SS, TT, FF
     - 151, 21, 24 pins, worst 454.8 ps
     - 203, 155, 146 pins, worst 575.9 ps
   * - Register clock-pin slew at TT
     - 211.8 ps on 220 pins
     - 213.2 ps on 190 pins
   * - ch_clk port-register skew at SS
     - met
     - 68.1 ps against 62.5 ps on 4 of 319

Sign-off
--------

``signoff run signoff/hdm_channel.toml --record -j 3`` (signoff 1.6d, CPUs 12 to 14, run
``build/signoff_runs/p6``) ended SIGNOFF FAIL with 23 checks passed, and renewed the
partition's rows in ``runs/signoff.csv``.

- crossings failed on the configuration: its synchronizer entry still named the staging
  queue's read pointer, which B7 no longer sends across, and did not name the freed
  pointer that it now sends. The entry names the freed pointer now, and the crossings
  check run alone (``--only crossings``, run ``build/signoff_runs/p6_crossings``)
  passes.
- slack failed on one shift-mode hold path at FF, -9.3 ps from ``scan_in[1]`` into the
  scan input of the freed pointer's bit 4. The ECO stage repairs hold with a 5 ps margin
  and read +1.8 ps there from its own extraction.
- clocks failed on the ch_clk port-register skew (68.1 ps, ``issue_unit/mc_write``
  clocked 68.1 ps after the mean), which P3 met, and stays open on the pending row of
  register clock-pin slew.
- electrical stays open on its pending rows of signal slew, with more pins than P3
  over the limit. The worst pins are the same long nets of ``pending_writes`` and
  ``issue_unit``.

Apart from the hold path into the freed pointer, these misses lie in logic that B7 did
not change (the output slice's registers and the pending-write entries' nets), so they
are taken to come from the new placement. They are listed in ``signoff/pending``.

Own checks
----------

On P6's final layout: ``make four-state LEVEL=hdm_channel`` passes (netlist and RTL),
``make scan-shift`` passes (2 chains, 9,283 shifts), ``make slvt-share`` passes, and
``make hold-record`` fails on the -9.3 ps miss and on hold buffers at 8.13% of the cell
area against 8%.

The top's run T19 is built against P6's abstracts.
