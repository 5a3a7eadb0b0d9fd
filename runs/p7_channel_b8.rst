P7: partition at the 50% controller budget, with shift-mode views
=================================================================

P7 is the partition built again from synthesis on ``main`` with the RTL of B8, whose
partition is B7's, and three changes of its own (``make channel-final
CHANNEL_ABSTRACT=routed``, then ``make channel-abstract channel-clock-arrival``, 10
threads on CPUs 0 to 9):

- The controller ports (``mc_*``, ``ch_rst_n``) take the specification's 50% of the
  ch_clk period (625 ps) in the func SDC and in the sign-off configuration. Both gave
  them 45% (562.5 ps), 62.5 ps more than the port budget table allows.
- The hold-cell count of the stage reports and of the hold record takes the ECO's
  ``eco_hold_<n>`` delay cells with the repair's ``hold<n>`` buffers.
- The abstract stage writes a shift-mode view beside the functional one at each corner,
  each in a session of its own, and joins them (``flow/scripts/merge_views.py``): the
  functional view takes the shift view's ``scan_clk`` pin and its arcs related to
  ``scan_clk``. The views were written from the functional SDC alone, where scan_clk
  reaches no register, so the top's shift mode had no arc at the partitions'
  ``scan_clk`` pins and left the channel-side chain ends untimed.

Two traps turned up in the shift view, both on the placed database first. Held at 1 on
the port, scan_en holds every clock gate's SE pin, and OpenSTA then drops the gate's
unconditional rising arc from CLK to GCLK (``report_disabled_edges``: ``icg CLK GCLK
constant SE=1``), so no path reached ``scan_out[1]`` and the registers behind gates had
no arcs. The shift session holds scan_en at the 4,238 scan flops' SE pins instead. With
scan_clk one clock on both clock ports, write_timing_model related every arc to both
pins (1,459 each), so the session's copy of the SDC gives core_clk a clock of its own.
The routed shift view then has 324 arcs related to ``scan_clk`` and 1,137 to
``core_clk``, against 322 related to ``ch_clk`` in the functional view.

.. list-table:: Clock tree paths of the joined view at SS, rise (``hdm_channel_slow.lib``)
   :header-rows: 1

   * - Pin
     - Min
     - Max
   * - ``ch_clk`` (functional)
     - 199.3 ps
     - 414.7 ps
   * - ``scan_clk`` (shift, through the channel clock mux)
     - 251.2 ps
     - 467.3 ps

The place stage ran twice: a change to ``flow/scripts/reports.tcl``, which the stage
sources but whose new procedure it does not use, started it again when the abstract
stage was run. Its second database differs from the first by one mirrored instance
(5,176 against 5,175) and 0.1 um of wire, and the run was stopped in the tree stage.
The tree, route, ECO and final databases are those of the first pass.

Results
-------

.. list-table:: P6 (45%) and P7 (50%)
   :header-rows: 1

   * - Figure
     - P6
     - P7
   * - Setup WNS at SS, route stage (ch_clk)
     - +79.5 ps (sign-off)
     - +74.0 ps
   * - Route stage, violations after detailed routing
     - 0
     - 0 (16.5 minutes)
   * - ECO cells, delay cells
     - 157
     - 137, none
   * - Cells after the ECO, SLVT share, utilization
     - 16,468, 11.7%, 68.5%
     - 16,598, 11.6%, 68.7%
   * - Setup WNS (sign-off)
     - +79.5 ps
     - +75.5 ps
   * - Hold WNS (sign-off)
     - -9.3 ps at FF in shift
     - +4.9 ps
   * - Hold cells
     - 2,374, 8.13% (``hold*`` only)
     - 2,496, 8.51% (both kinds)
   * - Mean ch_clk register arrival, SS and FF
     - 321.6 ps, 196.7 ps
     - 321.8 ps, 196.7 ps
   * - Signal slew over 320 ps at SS, TT, FF
     - 203, 155, 146 pins, worst 575.9 ps
     - 107, 28, 30 pins, worst 527.8 ps
   * - Register clock-pin slew at TT
     - 213.2 ps on 190 pins
     - 160.9 ps on 192 pins
   * - ch_clk port-register skew at SS
     - 68.1 ps against 62.5 ps
     - met

The route stage's hold repair left 2,359 hold buffers (8.08%) and the ECO's repair added
137, which brings the share to 8.51% against the specification's 8%.

Sign-off
--------

``signoff run signoff/hdm_channel.toml --record -j 3`` (signoff 1.6d, CPUs 10 to 13, run
``build/signoff_runs/p7``) ended SIGNOFF FAIL with 24 checks passed, and renewed the
partition's rows in ``runs/signoff.csv``. slack and clocks failed only on their pending
rows for P6's shift hold miss and ch_clk port skew, which P7 meets, so both rows are
removed. electrical and the register clock-pin slew stay open on their rows, with fewer
pins than P6. With the two rows removed, ``--only slack,clocks,electrical`` (run
``build/signoff_runs/p7_pending``) passes slack and leaves clocks and electrical open,
so a whole run would end SIGNOFF OPEN.

Own checks
----------

On P7's final layout: ``make four-state LEVEL=hdm_channel`` passes (netlist and RTL),
``make scan-shift`` passes (2 chains, 9,283 shifts), ``make slvt-share`` passes (11.6%),
and ``make hold-record`` meets hold in both modes at every corner (+4.9 ps at FF in
shift) and fails on the hold cells at 8.51% of the cell area against 8%.

The top's run T20 is built against P7's views.
