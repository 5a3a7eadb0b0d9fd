P4: partition clock and signal slew (unfinished)
================================================

P4 is an experiment on P3's partition for the two checks that keep its sign-off run
open, clock slew and signal slew (signoff/pending, rows ``hdm_channel:clocks`` and
``hdm_channel:electrical``). It ran in a scratch worktree on the branch ``part``
(commit a73f0e5) with its own build folder, 4 threads on CPUs 8 to 11, from the tree
stage. The routed database before the ECO is clean on both, but its hold buffers rose to
8.69% and the ECO's routing did not converge, so there is no final layout and no
sign-off run. The flow on ``main`` stays P3's.

Causes
------

Clock slew. The tree builder clustered sinks (10 registers, 20 um) only on the large
clock nets (235 registers and more). On each net of 92 registers or fewer it built a
plain tree whose leaves hold up to 15 registers, so each pending-write entry gate (52
registers) got four leaves of 9 to 19 registers over up to 45 um. Routed, such a leaf
carried 2.7 times its placement estimate (``clknet_2_1__leaf_pending_writes/gen_entry[3].entry_clk``:
44.3 fF extracted against 16.6 fF), and its registers read up to 211.8 ps at TT.

Signal slew. The 151 pins lie on 44 nets, nearly all scan hops from SDFHx1 outputs with
one or two functional loads. On global-route parasitics they read 220 to 300 ps at SS,
under the limit, so the repair left them; routing raised them by about 1.5 times
(``issue_unit/encode_data[98]`` SI: 250 ps at global route, 391 ps routed). A single
repair also left 16 pins over the limit once its own buffers were routed globally,
because it times the nets that it has just changed on estimates; a second round cleared
them.

Changes
-------

- Tree: after the builder, each leaf of more than 10 registers or wider than 20 um keeps
  its driver, and its registers are split into groups of at most 8 within 12 um, each
  behind a BUFx4 at its centre (157 leaves, 691 buffers).
- Route stage: two rounds of electrical repair at global route with a slew margin of
  40%, with an incremental global route between them; registers keep their cells through
  the stage's repairs (a first run stopped at the placement check after 11 scan flops
  were enlarged over their neighbours).

Results
-------

Before: P3's sign-off run. After: the stage reports and an own timing session on the
routed database before the ECO (``8_route.odb`` with its SPEF, func mode with scan_en
free, three corners), not sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 (sign-off)
     - P4, routed before the ECO
   * - Register clock-pin slew at TT
     - 211.8 ps, 220 pins over 60 ps
     - 26.8 ps, none over
   * - Signal slew over 320 ps at SS, TT, FF
     - 151, 21, 24 pins
     - none
   * - Setup WNS at SS, core_clk and ch_clk
     - +165.4 ps, +58.6 ps
     - +168.2 ps, +136.2 ps
   * - Hold WNS at FF
     - +5.0 ps
     - -32.5 ps on 7 ch_clk endpoints (the ECO's to repair)
   * - Hold buffers
     - 8.12%
     - 8.69%
   * - ch_clk mean and skew at SS
     - 320.3 ps, 96.5 ps (P2)
     - 384.8 ps, 160.0 ps
   * - Detailed routing
     - clean after 14 passes (P2)
     - clean after 37 of 40 passes, 77 minutes

Open
----

- The ECO's router stopped once on a pin without an access point
  (``pending_writes/gen_entry[11].fields[17]``, DRT-1231), and in its second attempt
  stood at about 378 violations from the ninth to the fourteenth pass; it was stopped.
  The ECO's hold repair had added 141 cells, which would take the hold buffers to about
  9%.
- Hold buffers rose because the split adds a buffer level under the split leaves only,
  in ingress and the issue unit as well as the pending-write entries. A trial that split
  only leaves wider than 20 um ended at 7.59% after global route but left a 14-register
  leaf of 17.5 um (104.8 ps at TT in P3). Splitting every leaf of a clock alike, or
  balancing the split leaves against the rest, is the next step.
- ch_clk skew rose to 160.0 ps at SS; its latest registers were not identified.
- The 40% margin rests on the ratio measured on P3's scan hops and was judged on this
  run's own session only.
