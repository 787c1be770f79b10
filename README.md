# taygete-cta

taygete-cta is the coherence torture agent cluster of a server processor's
validation silicon, in ASAP7 at 900 MHz. Eight instances of one hardened agent
tile (`cta_tile`) issue pseudo-random loads and stores to a hot set of 256
lines through their own mesh stops, and each tile is the home of 32 of those
lines, where a shadow of every byte checks every load. A top level
(`cta_cluster`) carries the issue, commit and check records from tile to home
over a crossbar and holds the AXI4-Lite register block.

![Routed tile](runs/cta_tile_route.png)

The routed tile (run tile-r7, 170 x 135.54 um; tile-r9 and tile-r11 have the same floorplan): SRAM stacks at the west and east edges with
their pins facing the centre, mesh-stop pins on the south edge and all other
pins on the north edge.

## Status

The design is not signed off. The RTL was frozen at commit 6045025
(runs/runs.rst, Section 2). Two faults of the tile were mended at commit
08f7a66, in the frozen design and, through the unchanged forwarding patch,
in the changed one: a load's issue record is now generated in the cycle in
which the load is on `ms_req_valid`, so that it lands in the same cycle
as the commit of an acknowledge one cycle earlier at the pins (spec
Section 4.1), and `done` falls at every STOP, so that a tile started alone
waits at the image barrier (interface specification Section 5.3); the
cluster testbench has a test for each (`ack_load_order`, `single_start`)
that fails on the old RTL. The tile's mesh-stop budget was derived again
with the clock variation between the levels: 872 ps with a 0 ps minimum
(spec Section 12.2). The outlines derived from the frozen RTL are 170 x
135.54 um for the tile and 747.792 x 373.14 um for the cluster (doc/spec.rst,
Section 10). The tile with the mended RTL and the new budget is tile-r11
(commit 08f7a66, runs/tile-route.rst Section 6): SIGNOFF PASS (run so_tile9, with `--record`; run so_tile8 before it failed only the record of the wire length, 2.2% below tile-r9's). Before it, the tile passed its whole `signoff run`: SIGNOFF PASS on tile-r7
(runs so_tile4 and so_tile5) and, after the build folder was lost with its
machine, on tile-r9, the tile rebuilt from the committed files on a second
machine (run so_tile6, commit 170a83a). tile-r9 is not tile-r7: its hold
ECO's detailed route stopped on a pin without access beside two of its
delay cells, and the route step now leaves such cells out and routes again
(runs/tile-route.rst, Section 5). The top level's first full pass (run
cl-r8, commit 3246d26) is routed to GDS with its scan chains and clock tree,
with the global router's overflow (344) left in place and 1,518 detailed
routing markers after four rounds, so that its sign-off shows every open
item rather than a clean result (runs/cluster-route.rst, Section 4). Its
whole `signoff run` (run so_cl4, commit 3767c3c) gives SIGNOFF FAIL: 19
checks pass and 10 fail (equiv, rtl, structure, routing, ir, drc, lvs,
slack, clocks, electrical), each listed with its figure in
`signoff/pending` (runs/cluster-route.rst, Sections 5 to 7). At 12 cores
the top's sign-off run ran out of the machine's 48 GB and was killed; at 8
(`-j 8`, as `make signoff` runs it) its memory peaked at 45 GB.

The second pass on the top level is under way (runs/cluster-closure.rst). The clock is now a
structure: the builder's register tree, a spine to the tile pins and the
divider, buffered feeds to the far `clk_axi` branches, and every sink aligned
to the mean of the `clk` registers (spec Section 10.3, runs/cluster-clock.rst).
Timed one corner a session, as sign-off does, run cl-r11's tree (cl-r10's
placement, commit f23e664) misses setup by 28.3 ps at three endpoints and meets
hold at SS and FF; the flow's own two-corner figures mix the corners for
`clk_axi` and are not sign-off's. Its clock nets, routed and extracted, arrive
82 ps earlier at the registers than the M5 wire estimate that aligned them,
so the tree now uses M6's (run cl-r12: -18.9 ps at SS, all at mesh-stop
inputs of one back-row tile). Global routing now ends with no overflow
after its stock rounds, without the first pass's workarounds. Opening M8
to signals between the strips' supply straps, derating M2 and M3 in the
global router, and closing M8 to it over the tiles took detailed routing
of cl-r12's tree to the end without markers after seven rounds (run
cl-r18), but broke the top level's layer rule (signals on M2 to M7, M8 and
M9 for the grid alone; spec Section 10.2): sign-off's routing check on
cl-r18 finds 2,937 nets above M7 (run so_r18, where lvs passes and drc
fails only two spacing rules on M8's signals). The flow routes M2 to M7
again, with M8 and M9 closed to the global router and M2
and M3 derated by 30% and 20%, and its global route of the flow's tree
ends without overflow after 20 rounds (run cl-r24f; runs cl-r22a to
cl-r24e, runs/cluster-closure.rst Section 18). cl-r18's extracted timing missed
setup by 586.0 ps at SS and hold by 247.6 ps at FF, because its register
tree was routed about twice its estimated length and the registers' clock
arrived 240 ps later than the tree was built for; clock nets now stay on
M6 and M7 (on M6 to M8, run cl-r20 brought the global route's figure from
1,132.2 to 943.8 ps against 903.6 ps estimated). On cl-r18's routes 6,410
pins miss the slew limit, against 66 on the placement estimate, mostly
repair buffers driving long buses beside their neighbours, so the route
stage now repairs design rules ahead of global routing on the estimate at
1.5 times its wire resistance and capacitance, which flags 70% of those
pins (at 1.75 times, 86%, but the extra buffers made the global route
overflow), and again on the global router's parasitics (Section 17). After the
build folder was lost with its machine, the flow ran again from synthesis
on a second machine on tile-r9's views (run cl-r26, commit 170a83a;
Section 20): its tree misses setup by 3.2 ps at SS on the placement
estimate, one corner a session (7 endpoints, mesh-stop inputs of u_tile5
among them), and meets hold by 3.8 ps at FF; its global route ends
without overflow, and its repair on the router's parasitics took the slew
misses there from 3,769 pins to 769 (1,537 buffers, 1 hour 43 minutes for
the stage); its detailed route on 14 threads ended with no marker after eight
rounds (40 minutes), the first detailed route of the flow's own tree on M2
to M7 to end clean (Section 21). The final stage's repair of design rules
on the extracted routes (1,462 slew pins at SS; 613 buffers, 174 resized
cells) does not yet route: incrementally its detailed route left 132,812
markers after one round, and as a whole route from its incremental global
route's guides 40,977 after four, so it was stopped, and the hold ECO of
the final stage has not yet run to its end on a top level (Sections 19
and 21). Sign-off's layout, timing and lvs groups on the routed top
without those repairs (run so_cl7, commit 3f5aae0; Section 22) pass the
routing check (0 violations), lvs and the drop limit (1.29% at the 40 um
bumps), and clk_axi's port skew (52.3 ps); they fail setup by 467.1 ps at
SS, hold by 190.6 ps, 3,020 slew pins and the clock slew of one lockup
latch. The top's registers are clocked at 1,039 ps at SS on the extracted
routes against the 903 ps that the tree was aligned to on the placement
estimate, mostly on the register tree's trunk, while the wire of one
back-row tile's clock branch takes 427 ps: the alignment has yet to be
made on the routed clock nets. Both clock causes crossed a tile, where
only M7 is open to the top level and the tiles' buses take its tracks, so
the tree now has two tile spines from one root, the back row's, with the
root of the registers' tree, along the crossbar strip, and no clock net
crosses a tile (spec Section 10.3): run cl-r27's tree (commit 56fd984)
meets setup (+3.4 ps at SS) and hold (+8.3 ps at SS, +3.8 ps at FF) on the
placement estimate, one mode and corner a session, the first of this pass
to meet both (runs/cluster-closure.rst Section 23). The global router now
assigns layers by resistance: routed again so, cl-r26's repaired top read
607 slew pins and -73.3 ps of setup at SS on the router's parasitics
against 1,415 and -501.6 ps, with no overflow either way (runs grt-x0 and
grt-x1), and cl-r27's route stage left 129 slew pins on them against
cl-r26's 769 (Section 25). A whole global route after the final stage's
repair of cl-r26 overflowed in the row channel with either layer
assignment (runs drv-x1 and drv-x2: 263 and 267), so that step routes
incrementally again and gets far less to repair (Section 24). A clock
gate whose loads spread wider than 40 um now gets a BUFx12 for each group
of them, which takes the clock pins over 60 ps at TT on the estimate from
36 to none (run cts-x1, commit ddbc8d2, not yet routed; Section 25).
Its detailed route, on 14 threads, had not ended when the session ended (50,205 markers after the first round, 35 after the seventeenth, 60 after the eighteenth). The grid has M7
straps across every tile and a dense M8 and M9 mesh, estimated at 1.36% of
drop at 40 um bumps with the strips' M6 pairs at 10.8 um, and sign-off now feeds it from those bumps (spec Section
11). The scan hops are local, and with the new sign-off configuration equiv
and rtl pass on cl-r8 (run so_cl5). Placing each crossbar home above its
column made timing and overflow worse and was taken out again. The
forwarding change is specified, modelled, reviewed and patched (spec Section
9, doc/design_review.rst Section 5), its testbench is in (frozen design: 11
stall cycles in the same-chunk trials, forwarding: 0), and its physical ECO
on the routed tile is patched, proved and routed without markers (run
eco-t2), and with the change's new loads given nets and buffer trees of
their own and its cells repaired with the frozen tile held (run eco-t4) it
meets timing: its whole sign-off gives SIGNOFF PASS (run so_eco4, commit
fcb2701; setup +8.0 ps at SS, hold +6.6 ps at FF; runs/tile-eco.rst,
Sections 7 and 8). On tile-r9 the change signs off too (run so_eco5,
commit 170a83a: setup +7.9 ps at SS, hold +4.0 ps at FF), but its route
step stopped on a pin without access, routed again in the same session
and ended with 1,619 markers by the router's count, against sign-off's 0
(Section 9). The ECOs' routes now run once a session, in attempts, and
the change routed so (run eco-t6, commit 3188ca4) ends clean by the
router's count as by sign-off's: SIGNOFF PASS (run so_eco6, setup +5.7
ps at SS, hold +3.8 ps at FF; Section 10). On tile-r11 the change (run
eco-t7, commit 08f7a66) routes clean in its fourth attempt, and its
sign-off fails two groups, listed in `signoff/pending`: frozen, because the
configuration's list of removed cells names tile-r9's cells, and slack, by
6.5 ps at SS at one endpoint of the change's compare logic (runs so_eco7 and
so_eco8; runs/tile-eco.rst Section 11). The top level on tile-r11's views
(run cl-r28) had its global route without overflow and its repair on the
router's parasitics, and its detailed route (49,968, 24,086 and 24,847 markers after three rounds) was stopped by the end of the session (runs/cluster-closure.rst
Section 26). The top level with the changed tile is not yet built, so the
project's own checks of the changed build (`check-<name>-eco`, doc/checks.rst
Section 3) have not run. `make handoff` writes the views for chip
integration (doc/integration.rst).

![Routed cluster](runs/cta_cluster_route.png)

The routed cluster (run cl-r26, commit 170a83a, 747.792 x 373.14 um,
signals on M2 to M7, no router marker; not signed off, and shown before
the final stage's repairs, as sign-off judged it in run so_cl7): two rows
of four tiles, the crossbar strip along the north edge, the register block
and clock roots in the west strip and the mesh-stop buffers in the south
strip; M7 runs over the tiles (spec Section 10.2).

Targets against measured results:

| target | specification | measured | commit, run |
|---|---|---|---|
| requests per 1,000 cycles, uniform workload | at least 1,990 | 1,992 | 07fa958, bench `+test=workload` |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | cluster 28, 18; tile 26, 17; on the mended RTL, tile 26, 17 | 07fa958, runs/bench-mutants.rst; 08f7a66, so_tile8 |
| line and branch coverage | 90%, 90% | cluster 99.81%, 99.02%; tile 99.72%, 99.65% | 07fa958, runs/bench-mutants.rst |
| tile cells (estimate) | about 25,000 | 40,666 at synthesis, 47,539 placed; tile-r7 40,309 and 47,275 | 08f7a66, tile-r11, so_tile8; a3cdf13, tile-r7 |
| tile setup slack, SS | 0 | +8.1 ps (sign-off, mesh-stop budget 872 ps); tile-r9 +10.6 ps and tile-r7 +9.1 ps (833 ps) | 08f7a66, tile-r11, so_tile8; 170a83a, tile-r9, so_tile6; a3cdf13, tile-r7 |
| tile hold slack, SS and FF | 0 | +17.3 ps, +2.0 ps (sign-off); tile-r9 +15.8 ps, +5.1 ps; tile-r7 +15.9 ps, +7.0 ps | 08f7a66, tile-r11, so_tile8; 170a83a, tile-r9, so_tile6; a3cdf13, tile-r7 |
| tile SRAM to merge and compare slack at placement | at least 120 ps | 162.0 ps (estimate: typical-only SRAM view) | 8325372, tile-p5 |
| tile utilization | 53% at the floorplan | 53.02% at synthesis, 60.5% routed (170 x 135.54 um) | a3cdf13, tile-r7, own check-targets |
| tile clock slew at TT, port skew | 60 ps, 55.5 ps | 37.0 ps, 18.1 ps; tile-r9 27.5 ps, 51.4 ps | 08f7a66, tile-r11, so_tile8; 170a83a, tile-r9, so_tile6 |
| tile DRC and LVS | clean | 0 router markers, drc and lvs pass | 08f7a66, tile-r11, so_tile8; 170a83a, tile-r9, so_tile6 |
| static IR drop | tile 1%, top 2% | tile 0.22%; top 1.29% at the 40 um bumps (sign-off); first pass 13.1% | a3cdf13, tile-r7; 3f5aae0, cl-r26, so_cl7; 3767c3c, cl-r8, so_cl4 |
| SLVT share | at most 28% | tile 0.76%, top 1.77% (routed) | 3767c3c, tile-r7 and cl-r8, own check-targets |
| low-density area beside the SRAM pins | at least 2,000 um2 below 40% | 2,060 um2 at 12.7% and 10.2% | 90f78a9, tile-p3 |
| top level setup WNS at placement, SS | no worse than -55 ps | +21.3 ps | bc52c31, cl-p7 |
| top level cells | 34,000 planned (limit 1.5 times) | 44,518 at synthesis, 59,308 placed and routed | 6045025; 3f5aae0, cl-r26, so_cl7 |
| top level setup after the clock tree, SS | 0 | -90.1 ps (flow), hold +5.2 ps at FF; global route overflow 344 | 3246d26, cl-r8 |
| top level setup after the clock tree, one corner a session | 0 | cl-r11: -28.3 ps at SS (3 endpoints), hold +6.8 ps at SS and +2.4 ps at FF, global route overflow 0; cl-r12 (clock wires estimated at M6): -18.9 ps at SS (94 mesh-stop inputs of u_tile4), hold +8.9 and +5.2 ps (placement estimate); cl-r19 (this pass's grid and placement): -23.7 ps at SS (38 endpoints), hold +7.6 and +4.3 ps; cl-r23 (signals on M2 to M7, from synthesis): -11.1 ps at SS (36 mesh-stop inputs of u_tile5), hold +13.3 and +1.5 ps; cl-r26 (second machine, tile-r9's views): -3.2 ps at SS (7 endpoints), hold +12.9 and +3.8 ps; cl-r27 (two tile spines): +3.4 ps at SS, hold +8.3 and +3.8 ps | f23e664 and 350a5f0 on cl-r10's placement (b4ed678); 11ab782, cl-r19; 82ca914, cl-r23; 170a83a, cl-r26; 56fd984, cl-r27; `make cluster-cts-timing` |
| top level slack, routed (sign-off) | 0 | setup -467.1 ps at SS (output -489.3 ps), hold -190.6 ps at SS and -164.6 ps at FF, before the final stage's repairs; first pass: setup -733.1 ps, hold -221.6 ps | 3f5aae0, cl-r26, so_cl7; 3767c3c, cl-r8, so_cl4 |
| top level slack, routed (flow, extracted, one mode and corner a session) | 0 | setup -489.3 ps at SS, -250.0 ps at FF; hold -190.6 ps at SS, -164.6 ps at FF, before the final stage's repairs, equal to sign-off's (so_cl7) | 3f5aae0, cl-r26, `flow/lib/routed_timing.tcl` as `make cluster-routed-timing` runs it |
| top level DRC and LVS | clean | routing check 0 violations, lvs passes, drc not yet run on it (before the final stage's repairs); first pass: 1,489 router markers, drc 14 of 17 rules fail, lvs 118 shorts | 3f5aae0, cl-r26, so_cl7; 3767c3c, cl-r8, so_cl4 |
| channels between tiles, outline | at most 12 um, about 2:1 | 11.872 and 11.880 um, 747.792 x 373.14 um (2.004:1) | 1b181ad, cl-r7, own check-targets |
| record latency, all 64 pairs | one latency | L = 3 for all 64 pairs | 3246d26, cl-r8, own check-record-latency on the routed top |
| scan chains | every flop on a chain | tile 4 x 2,346; cluster 16 of 5,287 to 5,288, all shift | 3767c3c, tile-r7 and cl-r8, own check-scan-shift |
| mesh-stop, AXI, status budgets | 722 ps, 1,000 ps, 556 ps | output setup -489.3 ps at SS (ms5_req_valid), output hold -151.9 ps at FF (ms0_req_data[99]); clk_axi port skew 52.3 ps (limit 111.1) | 3f5aae0, cl-r26, so_cl7 |
| stall-free forwarding change | no stall cycle | specified, model passes (16.6M states), 17 of 17 home cases on the patched RTL; same-chunk trials of the bench: 11 stall cycles frozen, 0 with forwarding; physical ECO of 1,907 cells added and 718 removed, proved equal to the patched synthesis, routed with 0 markers; tile with the change: SIGNOFF PASS, setup +8.0 ps at SS, hold +6.6 ps at FF; on tile-r9: SIGNOFF PASS, setup +7.9 ps, hold +4.0 ps, 1,245 cells added and 718 removed, the router's 1,619 markers not reconciled with sign-off's 0; routed once a session: SIGNOFF PASS, setup +5.7 ps, hold +3.8 ps, 0 router markers | e8a683b, `make model`, `make test-home-eco`; 36145a4, bench `+test=hot_line`; fcb2701, eco-t4, so_eco4; 170a83a, eco-t5, so_eco5; 3188ca4, eco-t6, so_eco6 |

The tile figures marked sign-off come from `signoff run signoff/cta_tile.toml`
on the routed tile after its hold ECO (runs/tile-route.rst, runs/signoff.csv). Figures of the
own checks come from the scripts in `scripts/checks/` (doc/checks.rst).

## Release

Release 1.0 has not been made: the frozen top level, and the top level
with the forwarding change, are not signed off. Closed: the RTL and its
verification at both levels with the two faults mended, the frozen tile
on the mended RTL (tile-r11, SIGNOFF PASS, so_tile9), the forwarding change's
specification, model, review, testbench and patch, and the hand-off and
integration notes. Open: the tile with the change on tile-r11 (frozen list
and 6.5 ps of setup, `signoff/pending`; it signed off on tile-r9 before the
mend, so_eco6), the top level on tile-r11 routed with its final-stage
repairs and its sign-off classes, the top level with the changed tile, the
project's checks of both builds, and one `make signoff` from a clean
checkout.

## Documents

- `doc/spec.rst`: the specification (units, pipelines, ordering, versions,
  resets, floorplans, budgets, size, models).
- `doc/interface.rst`: ports, flits, records and registers.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/checks.rst`: the project's own checks beside the sign-off command.
- `runs/`: the table of runs and a record of each decisive one.

## Building

The project needs the machine's tools: `signoff` (the sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, and rumur for the models.

| command | what it does |
|---|---|
| `make ci` | the landing checks (also `.ci/run`), in three lanes: bench, coverage and the tile's mutant draw at both levels with the home cases, the cluster's mutant draw, and tile placement and its checks beside the top's netlist, with early sign-off at both levels (29 minutes for a clean clone at 9ec8fd9, the tile's synthesis and placement taking about 22 of them; 34 minutes at a12a62b beside three routing runs, 23 at cf0be51 alone, 25 at ef05b8b alone; 42 at ef1adff, with the function checks in one lane, beside a global route of the top and a sign-off drc run, tile placement taking 1,930 s against 1,162 s at ef05b8b; 17 at 1b92eba on a second machine, beside the top's global route and the forwarding change's route on 4 threads, tile placement taking 796 s; 19 at 3f5aae0, beside the top's design-rule ECO; 16 at 64d34e4 alone; 20 at ddbc8d2 beside the top's detailed route, which the machine then killed for memory) |
| `make tile-place` | tile synthesis, floorplan and placement in `build/cta_tile` |
| `make tile-check`, `make tile-flow-check` | floorplan and scan targets; constraints, macros and supplies of the placed tile |
| `make tile-gds`, `make tile-views` | tile through routing to GDS, and its views for the top (LEF, Liberty, netlist, SPEF) |
| `make cluster-place`, `make cluster-gds` | top level through placement, or to GDS, in `build/cta_cluster` |
| `make cluster-cts-timing` | the top's tree database timed one mode and corner a session, as sign-off times it |
| `make cluster-power-sources` | the bump feed points of sign-off's drop check, from the top's grid |
| `make cluster-eco`, `make handoff` | the top with the forwarding change's tile; the hand-off views in `build/handoff` |
| `make signoff` | both levels and the forwarding change rebuilt to GDS, `signoff run` of each of the four configurations and the own checks (hours; outside CI) |
| `make test-home` | directed cases of the home pipeline |
| `make model` | the Murphi models (outside CI) |

`signoff run signoff/cta_tile.toml` and `signoff run signoff/cta_cluster.toml`
judge the levels; open items stand in `signoff/pending`.
