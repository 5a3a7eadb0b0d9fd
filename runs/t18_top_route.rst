T18: the row-write top routed
==============================

T18 is the first routed top with the row-write change (record B5). It is main's flow
at commit 841bcb2, run with 12 threads on CPUs 0-11 from the tree stage on T16c's
placement, which main's build folder held (record T16). The tree stage rebuilt a
database identical to T16c's, byte for byte, so make took T16c's repair and global
route as they stood and went on to detailed routing. Its eight passes took 112
minutes. Its cells are drawn in ``anantapur_hdm_t18_route.png``, written by
``picture.py`` from the routed database (``make build/anantapur_hdm/6_route.png``).

.. list-table:: T18 as routed, slow corner unless named (``6_route_*.rpt``)
   :header-rows: 1

   * - Figure
     - T14 as routed
     - T18 as routed
   * - Router violations after eight passes
     - 3,554
     - 7,425
   * - core_clk setup WNS
     - -317.3 ps
     - -334.3 ps on 6,739 endpoints
   * - core_clk hold WNS, SS and FF
     - -100.4 ps and -78.8 ps
     - -233.4 ps and -240.5 ps
   * - core_clk over both levels, mean and skew
     - 718.0 ps (top flops), 219.4 ps
     - 709.8 ps, 295.2 ps (636.9 to 932.2 ps)
   * - Cells, SLVT share, utilization
     - \-
     - 109,887, 15.6%, 60.4%

The setup paths end at the request buffer's slot data gates, from the decoder's
channel registers (``dec_chan``), as after the tree (record T16). The router's markers
have moved. Of the 7,425, 5,425 lie inside the request buffer's fence, almost all within
x 25 to 75 um and y 125 to 225 um, 1,984 at the bus register's gap at the strips'
heights (x 250 to 275 um) and 16 at one spot near (136, 205) um. They are 3,242
end-of-line keep-outs, 2,101 shorts, 759 spacing and 751 end-of-line spacing markers,
555 cut rules and 17 rechecks. The west mouth, where T14 left most
of its markers, is clean.

Hold at global route
--------------------

T16c's hold at global route, about 110 ps worse than T16b's, was read on its database
with global-route parasitics. Of the 598 endpoints that miss at SS, most are the slot
unpacker's data registers on the ``data_clk`` tree behind its clock gate (worst
-213.5 ps, scan inputs launched from the write buffer's free map on the register tree).
Those registers sit next to the write-buffer macros' data pins, from x 114 to 340 um,
and the tree's leaf nets span up to 100 um across the macros (``clknet_leaf_14``: 28
sinks over x 235 to 335 um, 305 um of route guides, 255 ps of slew at a sink). The
subtree arrives 934 ps at the worst register against 667 ps at the launching one,
where the tree stage's estimate had balanced them. The leaf buffers sit where the
builder put them, and no sink moved after the tree. Hold repair on the routed
database takes the misses on scan inputs without touching setup.

Cloned clock gates
------------------

The tree stage's renaming of cloned clock gates ran before the tree and renamed
nothing, because the tree builder makes the clones (``clone_1_u_req_buffer/g_dispatch[2].
u_dispatch_gate/icg`` and its 24 tree nets appear first in the tree's own log). T18's
SPEF therefore again names them with slashes, and the route stage's timing read them
without wires (STA-1650 on ``clonenet_1_u_req_buffer/g_dispatch[6].dispatch_clk`` and
others). The renaming, tried on T16c's global-route database, renames 48 objects and
leaves no slash in a clone's name; the tree stage now runs it just after the tree.

Sign-off
--------

``signoff run signoff/anantapur_hdm.toml --record -j 3`` ran on T18's final layout on
CPUs 8 to 11 (run ``t18_route``). Every miss lies under a row of ``signoff/pending``,
whose rows now give these figures:

.. list-table:: Sign-off of T18 as routed (run ``t18_route``) against T14 after its hold ECO
   :header-rows: 1

   * - Check
     - T14 ECO
     - T18
   * - setup, SS
     - -320.2 ps on 7,199 endpoints
     - -334.3 ps on 6,881
   * - hold in func, SS and FF
     - -192.2 ps, -131.2 ps
     - -233.4 ps, -240.5 ps (no hold repair)
   * - hold in shift, SS
     - -266.0 ps on 554 endpoints
     - -264.1 ps on 797
   * - register clock slew at TT
     - 145.4 ps on 322 pins
     - 285.4 ps on 713 pins (the slot unpacker's data registers)
   * - port skew at SS
     - 61.5 ps on 17 registers
     - 55.2 ps on 74
   * - electrical slew at SS
     - 1,123 pins, worst 1.687 ns
     - 160 pins, worst 480.2 ps
   * - routing markers
     - 1,863
     - 7,415 (2,108 shorts)
   * - LVS shorts
     - 172
     - 268
   * - DRC, rules that stock blocks keep
     - 10 rules, 182 markers
     - 12 rules, 582 markers on 282 of 1,406 windows
   * - static drop, ir check
     - 1.614% on VDD, 1.759% on VSS
     - passes
   * - cells, buffers and ties aside
     - 81,733
     - 81,739

The checks of the function, the logic, the grid, the macros, power and the timing
constraints pass, with four mutants surviving at the top as before. The scan_mode
port buffer and the repair margins took the electrical slew from 1,123 pins to 160.
The run's verdict is SIGNOFF OPEN: 21 checks pass, and size, routing, DRC, LVS, slack,
clocks, electrical and levels are open. Its figures replace T14's in
``runs/signoff.csv``.

Not done
--------

The ECO stage was started on CPUs 0-7 and stopped after its first minutes, when T17b
(record B6) reached global route with an overflow of 3 and its hold at -73.2 ps; the
ECO's routing would not have finished within the session, and B5's layout is expected
to be replaced by B6's. T18 has no hold repair, and its final layout was made from the
routed database (``make top-final TOP_FINAL_FROM=route``, 226 s).
