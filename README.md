# Anantapur-HDM

Anantapur-HDM is the CXL.mem request decoder and HDM address mapper of a CXL memory
expander controller. It takes M2S Req and RwD headers out of 256-byte link flits,
checks each flit's CRC-32 and sequence number, maps every request through eight HDM
decoders to a device physical address and one of eight DRAM channels, and queues it in
that channel's partition, which drives the channel's DRAM controller with SEC-DED
protected write data. It is built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V,
100 C: a top level, `anantapur_hdm`, that places eight copies of the hardened partition
`hdm_channel` and eight 256x128 write-buffer macros.

![Top anantapur_hdm after its clock tree, with its eight partitions (run T5)](runs/anantapur_hdm_t5_cts.png)

The design is **not signed off**. Both levels are synthesised and placed at full size,
and the RTL is frozen. The partition is routed to GDS (record P2), its hold is repaired
on the routed layout by an ECO stage (record P3), and its whole sign-off run is open only
on clock and signal slew. The top's latest whole sign-off run in both modes is on T18,
the previous RTL (B5) routed and streamed without hold repair (record T18, run
`t18_route`): **SIGNOFF OPEN**, 21 checks pass, and size, slack (setup -334.3 ps, hold
-264.1 ps), clocks, electrical slew (160 pins), routing (7,415 markers), DRC (12 rules,
582 markers), LVS (268 shorts) and levels are open, every miss under its row in
`signoff/pending`, and its figures are in `runs/signoff.csv`. The RTL on `main` is now
B6's, whose first routed layout, T17b, has had only sign-off's timing checks (record
B6). Before T18, T14 after its hold ECO had a whole run (record "T14 ECO: hold
repair on the routed top", run `t14_eco_rec`, SIGNOFF OPEN). That ECO added 1,246 hold buffers to T14 as routed and left 1,896
router violations after 13 passes; the final stage fills and streams it. T14 as routed,
before the ECO, had its own whole run (record "T14: top routed from the band
floorplan"). On the
wider die (T7) the top places and legalizes, but its global route overflowed: by 22,429
with the write buffer's logic fenced west of its macros (T10), and by 1,261 over the
macros with the request buffer fenced west of the partitions instead (T11, record T10).
With routing strips of 16 um above and below the macros (T13), the global route after
the tree overflows by 139, under the stage's limit of 500; detailed routing left
320,442 violations after its first pass and was stopped there (record T13), 86% of its
markers inside the request buffer's fence, a column 60.3 um wide over the die's height.
Run T14 places the request buffer in a wider band centred on the spine instead, with the
partition's ECO and the request buffer's registered list flags (record B4); it places
within 1.2 ps of the core_clk period (T13: 180.8 ps) and misses setup by 243.1 ps after
its tree (T13: 572.2 ps). Its global route overflows by 80 by area (374 in the router's
total), over the write buffer, and nine detailed routing passes leave 3,554 violations
(T13: 320,442 after one), at the mouths of the strips above and below the write buffer.
T14 was filled and streamed to GDS first without the hold ECO and then with it (records
"T14: top routed from the band floorplan" and "T14 ECO: hold repair on the routed top").
T15, an experiment on the branch `t15` with taller strips and a cell-free mouth west of
the write buffer, placed with 20% more wire and -123.9 ps of setup against T14's -1.2 ps,
and was not adopted (record T15).
T16 carries the request buffer's row-write change (record B5) with T15's repair settings
on T14's floorplan (record T16). Its second global placement diverged in the bus register
region, whose bins are a fifth of a cell wide, and a try stopped at an overflow of 0.15
placed with 59% more wire than T14. With routability inflation held to 1.5 times a cell's
area and the strips' mouths cell-free (T16c, branch `t16c`, now the flow on `main`), the
pass converged and placed at -60.0 ps with 3.4% more wire than T14; T16b, without either,
placed at -65.7 ps and ended its pass on a snapshot. After their trees both miss setup by
about 245 to 270 ps at the request buffer's slot data gates, from the decoder's channel
registers, which B6 (branch `b6`, record B6) shortens; T16b's global route overflows by
118 by area, T16c's by 90, none of it at the west mouth. T18 routed T16c's database
with main's flow (record T18): eight passes leave 7,425 router violations, 5,425 of them
inside the request buffer's fence and 1,984 at the bus register's gap, with setup at
-334.3 ps and hold at -240.5 ps at FF, and its final layout is streamed from the routed
database without the hold ECO. T17b, built on a branch from B6 (record B6), places at
-0.1 ps, its global route overflows by 3, and eight routing passes leave 964 violations,
with setup at -322.7 ps and hold at -75.9 ps at FF; B6 was then merged, so the RTL on
`main` is B6's, and T17b's layout is its latest, with its hold ECO still to run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Request rate, workload | at least 3960 a kilocycle | 4000 | B2 |
| Last beat to requests queued, uncontended | at most 9 core cycles | 9 (port-visible measure, see B1) | B2 |
| Sustained rate, 64-cycle credit loop | reported | 1031 a kilocycle | B1 |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | B4 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | B4 |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | B3 |
| Partition setup, placed, slow corner | within about 5% of the period | +301.5 ps ch_clk, +372.7 ps core_clk | P1 |
| Top setup, placed, slow corner | within about 5% of the period | -49.0 ps core_clk, -5.3 ps write-buffer macro pins, with scan (T3); -25.8 ps with the write buffer fenced (T10); -173.9 ps with the request buffer fenced (T11); -180.8 ps with 16 um strips (T13); -1.2 ps with the request buffer in a band and registered list flags (T14); -60.0 ps on 103 endpoints with the row-write change, cell-free strip mouths and inflation held to 1.5 (T16c), -65.7 ps on 563 without the last two (T16b); -0.1 ps with B6 on its branch (T17b) | T3, T10, T11, T13, T14, T16, T17b |
| Top global route | no overflow | 3 by area after the tree, over the write buffer, with B6 on its branch (T17b); 90 by area after the tree (router total 315), all of it over the third pair and the bus register's gap, none at the west mouth (T16c, routed as T18); 118 (332) without the cell-free mouths (T16b); 80 by area after the tree (router total 374), 73 of it over the write buffer (T14); 139 after the tree and 15 passes (router total 383), 28 of it over the write buffer (T13); 1,261 at placement, 1,222 over the macros (T11); 22,429 after the tree with the write buffer fenced (T10) | T17b, T16, T14, T13, T11, T10 |
| Partition size | 22,000 cells planned | 12,023 after synthesis | P1 |
| Top size | at most 57,000 cells (1.5 times the planned 38,000) | 80,358 without buffers and ties (91,547 in all) | T3, A1 |
| Partition utilization at the floorplan | 53% | 53.9% | P1 |
| Top channels between partitions | at most 12 um | 11.61 um | O2 |
| Setup and hold in both modes at SS and FF, hold at TT | met | partition after its ECO: setup +58.6 ps at SS, hold +5.0 ps at FF in both modes, +11.2 ps at TT, +19.9 ps at SS (P3 sign-off); before it func hold -7.9 ps at FF, shift hold -169.8 ps at SS (P2); top after its tree: setup -307.6 ps at SS, hold -19.6 ps at FF (T5); top after global routing, before hold repair: setup -498.9 ps at SS, hold -177.2 ps at FF (T6); top sign-off on the unfinished route: setup -599.9 ps at SS, func hold -192.8 ps at FF, shift hold -566.3 ps at SS (T7a); top after its tree and repair: setup -327.9 ps at SS, hold -16.1 ps at FF (T10); -457.9 ps at SS and -28.0 ps at FF (T13); top routed, extracted, before its hold ECO: setup -317.3 ps at SS, hold -100.4 ps at SS and -78.8 ps at FF (T14); after it, sign-off: setup -320.2 ps at SS, func hold -192.2 ps at SS (controller inputs) and -131.2 ps at FF, shift hold -266.0 ps at SS (T14 ECO); top with the row-write change at global route: setup -281.7 ps at SS, hold -105.6 ps at SS and -112.9 ps at FF (T16b), setup -273.3 ps at SS and hold -224.6 ps at FF (T16c); routed, before any hold repair: setup -334.3 ps at SS, hold -233.4 ps at SS and -240.5 ps at FF (T18); B6 at global route on its branch: setup -242.0 ps at SS, hold -64.5 ps at SS and -73.2 ps at FF (T17b) | P3, P2, T5, T6, T7a, T10, T13, T14, T14 ECO, T16, T18, T17b |
| Hold buffers | under 8% a partition, 10% at the top | 8.12% in the partition after its ECO (7.73% before it); 3.95% in the top after its hold ECO (T14 ECO), 4.66% after its clock tree (T13), 3.60% in T10, shift paths included | P3, P2, T14 ECO, T13, T10 |
| core_clk tree | 600 ps insertion, 100 ps skew | 709.8 ps mean and 295.2 ps skew over both levels at SS on the routed top, the slot unpacker's data registers latest (T18); 625.1 ps and 109.3 ps after the tree with B6 (T17b); 628.4 ps mean and 115.3 ps skew over both levels at SS after the tree with repeaters on the macro clock wires, estimated wires (T16b; 636.3 ps and 142.9 ps in T16c); 742.4 ps mean and 223.5 ps skew over both levels at SS in flat timing after the hold ECO (T14 ECO); 718.0 ps mean over the top's flops, 158.1 ps skew over them and 219.4 ps over both levels at SS (routed top, extracted, T14); 680.1 ps mean over the top's flops, 145.0 ps skew over both levels at SS (top after its clock tree, estimated wires); 745.1 ps and 186.2 ps in T10 | T18, T17b, T16, T14 ECO, T14, T13, T10 |
| ch_clk trees | 350 ps insertion, 80 ps skew | 378.0 ps, 96.5 ps in the routed partition at SS | P2 |
| SLVT share | at most 28% of cells a level | 12.1% routed partition, 12.3% routed top after its hold ECO (13.6% in T7a) | O2, T14 ECO, T7a |
| Static IR drop | 2.0% top, 0.5% partition | partition: 0.299% in its sign-off run (fed over its M6 pins), 0.67% fed only at the top's M7 crossings; top after its hold ECO: 1.614% on VDD and 1.759% on VSS in sign-off's ir check (T14 ECO); routed before it: 1.61% and 1.76% in sign-off's ir check, 2.949% and 3.512% in the own routed analysis at the same feed points (T14) | P2 sign-off, R9, T14 ECO, T14 |

Runs and their records are in `runs/`, with the table of runs in "Runs". The
documents in `doc/` are the "Anantapur-HDM specification" (with its floorplan and
clocking), "Anantapur-HDM ports and registers", "Anantapur-HDM design review",
"Protocol models" and "Anantapur-HDM integration notes".

## Open items

- The top's detailed routing is not clean. T18's eight passes leave 7,425 violations,
  5,425 of them inside the request buffer's fence (x 25 to 75 um, y 125 to 225 um) and
  1,984 at the bus register's gap, and none at the west mouth (record T18). T14's nine passes left 3,554 violations,
  and the hold ECO's thirteen further passes 1,896 (sign-off's routing check: 1,863
  markers, 561 of them shorts, no open net), most at the two mouths of the strips
  above and below the write buffer (its west end and the bus register's gap), where its
  global route also overflows; late passes take 10 to 45 minutes at 12 threads. The
  ECO's router stopped twice on pins without an access point (DRT-1231) on scan flops
  that it had not touched; the routing stage now lists such a pin, unroutes its net and
  starts again (record "T14 ECO: hold repair on the routed top"), and why the pins lost
  their access has not been found. T15 tried strips of 20 um and a cell-free mouth; its
  second global placement diverged four times in the bus register's narrow region before
  it was stopped at an overflow of 0.15, and it placed worse than T14 (record T15), so
  the markers at the mouths are not yet judged against a change. T13's detailed routing left 320,442 violations after its first
  pass, when it was stopped (record T13). On global-route parasitics T13 misses setup by 1,277.1 ps and hold by
  734.8 ps at SS, from a few routes that detour at the east edge of the request buffer's
  fence next to partition 4 (five gated clock nets among them, one with a 2,038 ps
  clock slew): the fence spans the die's height, but its nets leave it eastward only
  through the spine. The first routing pass left 86% of its markers inside the fence,
  thickest within about 40 um of the spine's edges. Electrical repair on global-route parasitics took about 55
  minutes, since the resizer routes the grid again for each buffer. The locked limits
  allow no signal above M7.
- Hold at the top is repaired on the routed database by the ECO stage (`make top-eco`).
  On T14 it added 1,246 hold buffers in 25 minutes and stopped at -100.4 ps on the
  route's parasitics: after it, sign-off reads func hold -192.2 ps at SS at the
  controller inputs (one budget for every corner) and -131.2 ps at FF on 393 endpoints
  (1,573 before), the link receiver's inputs behind a port clock gate clocked about
  175 ps after the port budget's reference register, where a delay cell breaks setup;
  and shift hold -266.0 ps at SS on 554 endpoints (813 before), between configuration
  and decoder registers on scan_clk subtrees far apart. The fixes belong to the tree
  stage. T16c's and T18's hold misses of about 240 ps come mostly from the slot
  unpacker's data registers beside the write-buffer macros, whose gated tree's leaf nets
  span up to 100 um across the macros and, once routed, clock them about 270 ps after
  the registers that launch into their scan inputs (record T18). T18 has had no hold
  repair.
- After the row-write change (record B5) the row clock gates no longer limit setup; T16's
  trees miss by 243.7 to 270.2 ps at the request buffer's slot data gates, from the
  decoder's channel registers through the list select and the lane ranks, and by 334.3 ps
  once routed (T18). B6 registers one-hot lane lists in the decoder and takes the write
  buffer's free-row search off its loop (record B6). Its first top run, T17, stopped in
  legalization on 52 port buffers left west of the rows beyond the legalizer's reach;
  with them put into the west fence, T17b places at -0.1 ps and misses setup by 166.8 ps
  after its tree and repair and by 322.7 ps once routed, now from the dispatch queues'
  read pointers through a chain of buffers to the dispatch registers. T17b was built on
  the branch before the merge, with the tree stage's renaming still ahead of the tree.
  `make req-buffer-lockstep` does not build against B6's decoder ports; B6 was compared
  with B5 through a wrapper outside the repository (record B6).
- The top's second global placement is marginal in the bus register region, whose bins
  are a fifth of a cell wide: it diverged in T15 and T16, and ended on a snapshot in
  T16b. Routability inflation held to 1.5 times a cell's area let T16c converge
  (record T16); one run is not yet evidence that it always will.
- The top misses setup after its tree and repair by 457.9 ps at the request buffer's
  clock-gate enables (T13; 327.9 ps in T10), whose gates are clocked about 230 ps ahead
  of the registers that launch their enables, behind about 1,200 ps of enable logic at
  SS spread over the request buffer's fence; sign-off of T7a missed by 599.9 ps there.
  The request buffer now keeps its list flags in registers (record B4), which brings
  the latest enable from 1,062 to 712 ps in the unit synthesized alone with ideal wires;
  T14, the first top with it, places within 1.2 ps, but misses setup by 243.1 ps after
  its tree and by 320.2 ps after routing and its hold ECO, from the decoder's
  `dec_hit` registers into the row clock-gate enables. Placed setup of T13 is -180.8 ps inside the
  request buffer and -142.3 ps at the link outputs, and the pop paths into the list
  counts miss by about 280 ps even with ideal wires.
- The top's tree, repair, routing and ECO stages count the controller ports' budgets
  from the partition's mean ch_clk arrival (specification, section Clocks and modes),
  so the controller inputs no longer get about 580 ps of hold buffers (T10). One budget
  serves every corner, so hold at SS is still 127.6 ps stricter than flat and each
  `mcN_ready` keeps two delay cells (T13). Views with their ch_clk arcs moved per
  corner would remove them, and restart the top from synthesis.
- The sign-off configuration's fixes after T7a (related clocks, allowed port bits,
  supply feed points) have run in T14's two whole runs: crossings, structure, grid and
  ir pass in both (records T14 and T14 ECO).
- The top is 1.4 times the sign-off's size bar (80,358 cells against 57,000), mostly in
  the request buffer (records A1 and T3).
- The partition misses clock and signal slew, and its own drop share when fed only at
  the top's M7 crossings (records P2 and R9). On the branch `part`, P4 clears both slews
  on the routed partition before its ECO (split clock leaves, slew repair with a margin),
  but its hold buffers rise to 8.69% and its ECO's routing did not converge (record P4).
  P5 found the routed leaf nets above the split buffers (up to 121 ps on one) behind the
  hold share, and DRT-1231 on the route stage's own database, not the ECO's cells; its
  route stage missed clean by 2 violations, so it has no final layout (record P5). Its hold buffers take 8.12% of its cell
  area after the ECO stage, over the 8% allowed (record P3).
- The testbench's held-writes test (`make held-writes`, outside the bench's twelve runs)
  failed on the RTL before B7 with 272 lines held by stalled partitions against the 264
  that the specification allows (section Credit return), and passes with B7 (264 lines on
  seeds 1 to 3). It also shows that the 64 request credits keep at most 64 of the
  write buffer's 512 lines in use, so its handling of a bank without a free line cannot
  be reached from the ports, and mutants there survive.
- With B7 one more mutant survived in the partition's control-logic draw (18 of 20
  killed, 19 of 20 before): the match table's entry clock gate enabled without an
  insert, which alters an entry only while the table is full. `test=partition_limits`
  now fills each partition's table behind reads held in its output slice, with the
  oldest write in each of the 32 entries in turn, and kills it (19 of 20, record B7).
- Four mutants survive at the top and three in the partition's draw, each explained in
  record B3. The data mover's spacing of one line a partition every two core cycles has
  no check, since the bench may not reach inside the design.
- The top's hand-off views are written from T14's ECO (`make handoff`, record "T14 ECO:
  hold repair on the routed top"); `make signoff` has not run end to end. On T14's ECO,
  flat timing fails on core_clk
  skew (223.5 ps over both levels at SS, insertion 742.4 ps) and ch_clk skew (96.5 ps
  at SS), and the hold record fails on the hold misses above (hold buffers 3.95%
  against 10%), and the scan shift simulation passes (19 chains, 20,257 shifts); on T14
  as routed the four-state reset check passes. The SPEF of the routed top names the
  tree builder's cloned clock gates (`clone_1_u_req_buffer/g_dispatch[2].u_dispatch_gate/icg`)
  and their tree nets with the slashes of their flat names, so that every reader takes
  them for hierarchical names and times them without their wires. The tree stage's
  renaming ran before the builder makes them and renamed nothing in T16c, T17b and T18;
  it now runs just after the tree (record T18).
- The top's own routed drop analysis reads 2.949% on VDD and 3.512% on VSS at the link
  receiver, fed at the sign-off configuration's points as sign-off is, where sign-off's
  ir check reads 1.61% and 1.76% at the partitions (T14, as routed). The feed points do
  not explain the gap (2.951% and 3.514% at the power grid stage's points), nor does the
  power (282.5 mW in the own model against sign-off's 430 mW); it has not been traced.

## RTL freeze

The RTL is frozen (specification, section RTL freeze). Four changes have been made since.
Two are for the request buffer's clock-gate enables: registered list flags, after T13 missed
them by 457.9 ps (record B4), and row writes for every valid lane, after T14's sign-off
missed the row gates by 320.2 ps (record B5, checked by the bench, a checker bound into
it, `make req-buffer-rows`, and the lockstep, whose stimulus B5 corrected).
The third, B6, registers one-hot lane lists in the decoder and takes the write buffer's
free-row search and the mover's macro reads off their loops, after the same sign-off's
remaining misses (record B6, checked by the bench and `make wbuf-lines`).
The fourth, B7, frees a partition's staging line, and returns its credit, when its
write's second half enters the output slice rather than when it is read from staging,
after the testbench's held-writes test failed (record B7, checked by the bench and
`make held-writes`).
An RTL change now needs a reason from a report, a review finding or a failing test, and `make ci` runs the
bench, coverage (90% of lines and branches) and mutants on both levels for every
change.

## Test

The landing checks are one command, run by `.ci/run` on a clean checkout:

    make ci

It runs `signoff lock`, parses the documents, runs `signoff run --only
lock,design,bench,coverage,mutants` on both configurations, takes the partition from
synthesis through detailed placement, synthesises the top against the partition's
abstract, runs `signoff run --early` on the placed partition and on the top's netlist,
and runs the floorplan check on the placed partition. It took 14 minutes on 15
cores. The Murphi models run outside it with `make model`.

`make handoff` writes the hand-off views of each level into `build/handoff/LEVEL`: the
GDS, the LEF, Liberty views at the slow, typical and fast corners, the gate netlist, the
SPEF, and the SDC of the functional and shift modes. The SDC files are written from the
routed layout with the reference registers of their port delays named, and a net that
shares its name with its clock buffer carries a `_net` suffix in the netlist and the SPEF
alike. `make signoff` builds every level to GDS with its views, then runs the whole
sign-off of both configurations and the own checks of both levels, and fails at the end
if any of them failed, listing those in `build/signoff_runs/signoff_failed.txt`.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with docutils, and Debian's
`rumur` for `make model`.
