.. ============================================================================
.. cluster-closure.rst
.. Cluster closure runs after the first sign-off
.. ============================================================================

=======================
Cluster closure, pass 2
=======================

1 Starting point
================

Sign-off run so_cl4 of run cl-r8 failed ten checks (``cluster-route.rst``
Sections 5 and 6). This pass changed the top level by class: the clock
distribution (``cluster-clock.rst``), design rules after the tree, the
crossbar's placement, the routing workarounds, the grid over the tiles, and
the structure, equivalence and RTL items of sign-off. The runs below are the
ones that decided something. Figures are the flow's, at the slow corner for
setup and the fast corner for hold, with placement parasitics.

======= ============================================= ============= ============================================
run     change                                        stage reached result
======= ============================================= ============= ============================================
so_cl5  sign-off config with [[allow]] and            equiv, rtl,   equiv and rtl pass on cl-r8; structure
        [[inserted]] entries, on cl-r8                structure     fails only on the clkload cells
cl-r9a  homes above their columns, routability mode   global place  stopped: the placer diverged
cl-r9b  homes, new clock structure                    clock tree    stopped in repair after 60 minutes
p2      homes above their columns (scratch)           placement     worse than cl-r8, see Section 3
cl-r10  no homes, new clock structure, local scan     clock tree    placed at -2.5 ps; tree -168.9 ps one corner
        hops, new grid                                              a session (Section 8)
cl-r11  cl-r10's placement, clk_axi feeds             global route  tree -28.3 ps one corner a session; no
                                                                    overflow; stage repair unfinished
cl-r11d cl-r11's tree, no global-route repair         detail route  42,027 markers after round 1; stopped
======= ============================================= ============= ============================================

2 Routability-driven placement
==============================

The first pass left the placer's routability mode off, because its map
counted every gcell over a tile as blocked. With the global router's layers
opened over the tiles in the placement hooks, as global routing does, the
map was right ("Number of overflowed tiles: 98001 (11.43%)" at the first
check, against 65% before). Run cl-r9a then diverged. The placer reverted
to its snapshot twice, and over the next 1,300 iterations the wire length
rose from 2.0e6 to 2.3e7 um while the overflow swung between 0.45 and 0.59.
The run was stopped and the mode is off again.

3 Homes above their columns
===========================

Each home's FIFO, allocator and stage B logic was fixed above its own tile's
column (home h of the front row in the lower half of the column's strip,
home h + 4 in the upper half), found from the FIFO's names and the tiles'
pins. Region fences could not be used: the global placer charged all of the
floorplan's blockages (24,207 um2) to each region and stopped (GPL-0302,
GPL-0305). The table compares scratch runs of the place stage with cl-r8's
placement, each with a scratch global route with the flow's layers.

===================================== ================= ================= =================
figure                                cl-r8             p2, all local     selects only
===================================== ================= ================= =================
setup WNS before repair               -125.9 ps         -457.8 ps         -12.8 ps
setup WNS, TNS after the place stage  -1.4, -2.3 ps     -9.1, -832.3 ps   +19.6, 0 ps
stage A to stage B record path        +79.5 ps          +228.6 ps         +106.6 ps
wire length after legalization        1.55e6 um         2.03e6 um         1.86e6 um
global route overflow (crossbar)      270 (19)          1,784 (1,035)     1,707 (855)
nets across x 206.6 / 388.5 / 570.4   934/2,193/820     1,621/1,723/1,590 1,608/1,925/1,500
===================================== ================= ================= =================

Fewer nets crossed the busiest column boundary (1,723 against 2,193, 48% of
the strip's 3,596 tracks), but two one-cycle paths of the crossbar then
cross the whole strip: the allocator loop (offer, each tile's choice, take
and the FIFO head, which shifts 720 body registers) and the event registers
to the FIFO push of a far home. Repair took 62 minutes against 17, and the
overflow gathered where the offer and take wires meet, between columns 1
and 2. Homes above their columns need a register between the grant and the
FIFO head and on the event path, which is a change of the RTL and its
specification. The placement is back to cl-r8's, with the overflow open.

4 Clock tree of cl-r9b
======================

Run cl-r9b placed the design with homes and built the new tree. Its
alignment read as below. The same tree, rebuilt on that placement in a
scratch session, gave the paths before repair: setup -164.9 ps at the
enables of the crossbar's clock gates, -98.0 ps at u_tile6/ms_rsp_data[85]
(a mesh-stop input through the front row), -830.2 ps at a ``clk_axi`` clock
gate's enable; TNS -106.2 ns; hold -662.2 ps at the fast corner. Repair then
spent 60 minutes at -188.3 ps on a scan hop of the old stitching
(u_regs.s_axi_rdata[6]/SI, 5,448 endpoints) and the run was stopped.

=================== ======= ================= =======================
sink                pin     delay buffers     group mean (ps)
=================== ======= ================= =======================
register tree root  --      11                clk 1,016
u_tile0 to u_tile3  215 to  13, 9, 6, 3       --
                    537 ps
u_tile4 to u_tile7  305 to  10, 6, 3, 0       --
                    627 ps
divider gate        --      13                clk_axi 586 before
=================== ======= ================= =======================

5 Run cl-r10
============

Run cl-r10 has the placement of cl-r8 (no homes), the new tree, the new
grid and the local scan hops. Its place stage ended at -2.5 ps of setup
(TNS -2.5 ps), and the longest scan hop was 157.9 um (u_tile3/scan_out[3]
into the crossbar strip) and 80.6 um apart from the front-row tiles. The
tree aligned as on the placement of cl-r8: clk registers 959 ps after 10
delay buffers at the tree's root, tile pins at 160 to 572 ps with 13 to 0
delay buffers, and the divider behind 16. Before setup repair 2,401 endpoints
failed (TNS -18.4 ns). After it, 351 were left at a TNS of -928 ps, and all
but a few ps of that lay at the enable of one ``clk_axi`` clock gate
(_73972_/ENA, -404.7 ps). Hold repair then started on 1,607 endpoints, and
the run was stopped with the pass in hold repair (-122.5 ps left).

The worst path before repair in cl-r9b shows what limits the crossbar's
clock gates. The gate of a FIFO (_73965_) was clocked at 773 ps, about
270 ps ahead of the registers it gates, because its gated branch has to
reach them. Its enable came from u_xbar.g_home[7].u_fifo.offer[3], clocked
at 1,042 ps, through about 860 ps of allocator logic. Each enable therefore
has a period less the gated branch's delay.

6 Not done
==========

No run of this pass reached global routing. The routed timing of the flow
(``make cluster-routed-timing``, extraction one mode and corner a session)
was checked only on cl-r8, where it equalled sign-off's figures to 0.1 ps.
The grid's drop is an estimate (spec Section 11.4). The bump sources are not
yet in the sign-off configuration. The hop from u_reset.core_in_reset into
the crossbar strip was 390.9 um on the placement with homes.

7 Thread count and the tile's hold repairs
==========================================

The flow's OpenROAD runs with ``-threads`` of ``NUM_CORES``, which the
Makefile now fixes at 8 (``CLUSTER_CORES`` is 8 too). The hold ECO's
detailed route of tile-r7 used 28 minutes of CPU in 3 minutes 57 seconds,
so it ran at 8 threads as well. The tile keeps both of its hold repairs
after routing: the threshold-voltage swaps of ``eco.tcl`` change no layout
and need no routing, and the delay cells of ``eco_hold.tcl`` mend what the
swaps can not reach without costing setup, so the swaps come first and cut
the number of cells that must be placed and routed. The top level now runs
the same hold ECO in its final stage, without the tile's last step, which
stops on setup under 5 ps at the slow corner.

8 Timing after the tree, one corner a session
=============================================

The tree's stage times both corners in one session, and there the generated
clock ``clk_axi`` takes its latency up to the divider's gate at the fast
corner's delays: the 16 delay buffers before the gate read 14.5 ps each
against 27.2 ps at the slow corner alone, so ``clk_axi`` captured about
230 ps early in every setup check from ``clk``. The flow's figures for
cl-r10 after the tree (setup -401.5 ps, TNS -1,026 ps; hold -93.2 ps) are
therefore not sign-off's. ``make cluster-cts-timing`` now times the tree's
database in one session per mode and corner, as sign-off and
``make cluster-routed-timing`` do, with the placement's wire estimate. On
cl-r10 it gave the figures below.

============ ====================================== =======================================
mode, corner setup                                   hold
============ ====================================== =======================================
func SS      -168.9 ps, 3 endpoints (TNS -174 ps)   +6.8 ps
func FF      +78.6 ps                               +2.4 ps
shift SS     +3,370.5 ps                            +6.8 ps
shift FF     +4,388.8 ps                            +2.4 ps
============ ====================================== =======================================

The miss lay at the enable of the ``clk_axi`` gate of the register block's
read data (_73972_). After the divider's copy was merged, that gate hung on
the root buffer's net 348 um from it, with 493 ps of slew and 148 ps of wire
at its clock pin and 140 ps of setup time. Every ``clk_axi`` branch more than
40 um from the divider is now fed by a BUFx12 every 100 um, north along the
west strip and then east, the last one at the branch (``cts.tcl``). Run
cl-r11 rebuilt the tree with that on cl-r10's placement (commit f23e664;
the placement is cl-r10's, of commit b4ed678):

============ ====================================== =======================================
mode, corner setup                                   hold
============ ====================================== =======================================
func SS      -28.3 ps, 3 endpoints (TNS -34 ps)     +6.8 ps
func FF      +78.6 ps                               +2.4 ps
shift SS     +3,286.3 ps                            +6.8 ps
shift FF     +4,367.7 ps                            +2.4 ps
============ ====================================== =======================================

The gate's enable still misses by 28.3 ps: it comes from
``u_cfg_net.access_done`` 136 um away through two long wires. The other two
endpoints are tile inputs from the mesh-stop ports at -4.5 and -0.8 ps
(class 8). No cell of the tree is left with an undriven input (a scan of
cl-r11's database found none among its 632 dummy loads).

9 Global routing of cl-r11
==========================

With the workarounds removed (no ``-allow_congestion``, the stock 30 rounds
of rip-up), global routing of the tree's database of cl-r10 (a scratch run)
and of cl-r11 ended with no overflow after 15 rounds; at round 5 cl-r10's had
1,211 left and at round 10 only 22, on edges of no capacity beside tile pins.
The final usage by layer of cl-r11 is given below.

====== ======== ====== ====== ====== ====== ======
layer  M2       M3     M4     M5     M6     M7
====== ======== ====== ====== ====== ====== ======
usage  24.0%    21.3%  26.0%  17.1%  20.2%  14.2%
====== ======== ====== ====== ====== ====== ======

The stage's repair after global routing (repair_design over 62,569 nets,
then repair_timing, both at the global router's parasitics) took over 60
minutes for repair_design alone. A copy of the tree's database of cl-r11 was
routed without that repair (cl-r11d) to learn how detailed routing
converges, while the stage ran on. Its first round of detailed routing took
57 minutes on 8 threads and left 42,027 markers (cl-r8: 52,260), most of
them on M2 at the cells' pins (8,988 end-of-line keep-outs, 5,263 shorts);
it was stopped in the second round, which would not have ended within this
pass.

10 Clock latency on routed clock nets
=====================================

The tree is aligned on the placement's estimate, with every clock wire at
M5's resistance (``cts_setup.tcl``). To see what the layout will give, the
964 clock nets of cl-r11d's global route were routed alone in a scratch
session (every other signal net removed), extracted with the kit's rules
and timed at SS with the clocks alone; the same placement was timed with
the estimate at M5, M6 and M7 in the same session. The estimates and the
extraction disagree as below (ps, SS; this session has no driving cell on
``clk``, so its M5 figures lie 62 ps under the tree stage's).

=================== ========= ========= ========= ============= ===========
sink                M5        M6        M7        global routes extracted
=================== ========= ========= ========= ============= ===========
clk registers, mean 898       828       797       934           816
clk_axi registers   878       863       853       891           840
u_tile0/clk         515       499       494       526           486
u_tile3/clk         531       464       447       566           416
u_tile6/clk         495       428       409       501           378
u_tile7/clk         529       463       446       512           358
divider gate        527       525       523       531           520
=================== ========= ========= ========= ============= ===========

The estimate at M5 puts the register tree 82 ps late and the tile pins 29 to
171 ps late, most for the tiles at the far end of the spine, so a tree
aligned on it comes out with the tiles' registers 68 ps ahead of to 60 ps
behind the top's (tile insertion 390 ps). At M7 the register tree is 19 ps
early and the pins 8 to 88 ps late. The global router's own routes of the
clock nets (routed alone, timed in the same session) read later still, 118
ps at the registers, so the figures of the global-route stage's repair are
pessimistic on every path that a clock's lateness hurts. The tree's stage
now estimates the clock wires at M6's resistance (``cts_setup.tcl``), 12 ps
off at the registers here; no tree has yet been built with it. The next step is to align the tree on
extracted clock routes: once the tree is built and aligned on the estimate,
its clock nets are routed and extracted in a session of their own, and the
delay strings at the tile pins, the divider and the register tree's root
are corrected from those arrivals. It has not been written yet. A first attempt to time the
global routes from the guide file had no wire parasitics at all
(``read_guides`` gives none, GRT-0008), and its figures were discarded.
The stage's own repair after global routing, which times the routes that
it has just made with both corners loaded, read setup -553.8 ps at the
``clk_axi`` gate's enable and TNS -215 ns over 7,685 endpoints before its
first move.

11 Run cl-r12, the tree on the M6 estimate
==========================================

Run cl-r12 rebuilt the tree on cl-r10's placement with the clock wires
estimated at M6 (commit 350a5f0). The registers' mean came out at 894 ps,
after 10 delay buffers at the tree's root, against 959 ps in cl-r11, and
the tile pins took 11 to 0 delay buffers. Timed one mode and corner a
session (``make cluster-cts-timing``):

============ ====================================== =======================================
mode, corner setup                                  hold
============ ====================================== =======================================
func SS      -18.9 ps, 94 endpoints (TNS -580 ps)   +8.9 ps
func FF      +89.7 ps                               +5.2 ps
shift SS     +3,455.6 ps                            +8.9 ps
shift FF     +4,406.3 ps                            +5.2 ps
============ ====================================== =======================================

Every endpoint that fails is a mesh-stop input of u_tile4 (class 8); the
``clk_axi`` gate's enable now passes. Its clock nets, routed alone and
extracted as in Section 10, put the tile pins at 357 to 429 ps and the
registers at 753 ps. Routed alone, cl-r11's registers read 768 ps against
816 ps when routed among the signals, while its tile pins read the same
within 1 ps either way, so the registers of cl-r12 are expected near 800 ps
in the layout, and its tiles' registers (pin plus 390 ps) at 747 to 819 ps:
53 ps ahead of to 19 ps behind the top's, against 68 ps ahead to 60 ps
behind in cl-r11. The back-row tiles (u_tile4 to u_tile7, fed across the
front-row tile on M7) arrive 50 ps ahead of the front row in the
extraction, which the estimate does not show; aligning on extracted clock
routes (Section 10) is still the next step.


12 Detailed routing: layers, derating and grid density
======================================================

The tree database of cl-r12 (commit 350a5f0) was routed in scratch runs,
each with a global route without the stage's repair and detailed routing on
8 threads, to find why the first round of detailed routing leaves over
40,000 markers (Section 9). The cells are not dense there: no 15 um square
of the top holds more than 43% cells, and the densest squares all lie in
the middle of the crossbar strip (x 225 to 480 um), where the homes' FIFOs
still sit as in cl-r8 (Section 3). The markers of the first round lay mostly
on M2 and M3 at the cells' pins.

======= ============ ============================ ========== ====================== ============
run     signals      global-route derating        strips'    first round: markers   markers at
                                                  M5, M6     at 20%, 50%, 80%       its end
======= ============ ============================ ========== ====================== ============
cl-r13  M2 to M7     15% on every layer           5.4 um     11,920 23,127 30,797   44,692
cl-r14  M2 to M7     M2 55%, M3 40%, M4 20%,      5.4 um     --                     --
                     M5 to M7 15%
cl-r15  M2 to M8     15% on every layer           5.4 um     10,211 20,921 27,741   41,022
cl-r16  M2 to M8     M2 50%, M3 35%, M4 to M8 15% 5.4 um     6,852 13,887 17,409    27,602
cl-r17  M2 to M8     as cl-r16                    10.8 um    4,682 9,957 13,409     22,807
======= ============ ============================ ========== ====================== ============

Run cl-r14's global route still overflowed after 19 of its 30 rounds of
rip-up and was stopped: with M7 on top, the middle of the strip has no room
to move M2 and M3 wires to. Every other global route ended without
overflow. With M8 open to signals between the strips' narrow M8 straps
(0.5 um at 10.8 um, spec Section 11.1), the router put 8.8 to 9.5% of its
demand there, and the M2 and M3 derating then fitted (cl-r16, usage below).
In cl-r16's first round the end-of-line keep-outs on M2 fell from 9,837
(cl-r13) to 4,737 and the shorts on M2 from 5,543 to 1,286; M8 brought
about 1,800 markers of its own (761 spacings, 515 shorts and 481 minimum
steps), and M7 423 rectangle-only markers. Its second round was stopped
early to free memory for other runs. The flow now routes on M2 to M8 with
cl-r16's derating (commit 14bb7f8).

====== ======= ======= ======= ======= ======= ======= ======= ============
run    M2      M3      M4      M5      M6      M7      M8      wire length
====== ======= ======= ======= ======= ======= ======= ======= ============
cl-r13 24.4%   21.4%   25.8%   16.6%   19.8%   14.2%   --      2.244e6 um
cl-r15 21.6%   19.1%   21.7%   12.7%   20.7%   13.4%   8.8%    2.115e6 um
cl-r16 24.8%   22.5%   25.5%   16.7%   24.7%   16.2%   9.5%    2.194e6 um
cl-r17 24.7%   22.3%   25.8%   15.9%   23.7%   15.3%   8.4%    2.177e6 um
====== ======= ======= ======= ======= ======= ======= ======= ============

Usage is of each layer's derated capacity, so cl-r16's M2 and M3 figures
are of half and 65% of the tracks. Run cl-r17 (cl-r16's routing settings,
with a scratch script for the grid) rebuilt the grid on the same database
with the strips' and channels' M5 and M6 straps at the platform's 10.8 um
pitch in place of the tile's 5.4 um, which halves the via stacks from the
M2 rails to M5. Its first round ended at 22,807 markers against cl-r16's
27,602 (end-of-line keep-outs on M4 1,258 against 1,765, on M3 470 against
635), in 57 minutes against 67. Its second round ended at 5,236 markers
after 51 minutes, 1,249 of them spacings on M8, 789
end-of-line keep-outs on M2 and 488 on M4, and 474 spacings on M1; its third
round stood at 4,602 at 40% when this record was written. The grid's drop
with the sparser straps has not been estimated, and the change is not in
the flow.

The stage's own repair at the global router's parasitics was measured on
the same database with the slow corner alone (cl-r13g): repair_design found
1,605 slew misses and took 7,511 s for 329 resized cells and 1,512 buffers
in 1,313 nets, every change routed again incrementally (cl-r11: 6,196 s).
Timing repair then started from -426.2 ps over 7,712 endpoints (TNS
-155.3 ns, worst at u_cfg_net.tile_error[0]), where the placement estimate
of the same database reads -18.9 ps over 94 (Section 11); the router's
estimate puts the registers' clock 118 ps later than extraction (Section
10). It was stopped. Repairing the design rules once more after the tree at
30% slew and 20% capacitance margin on the placement estimate (cl-r13m: 771
buffers in 595 nets) did not spare that repair: by the 23,000th net it had
inserted 448 buffers against cl-r13g's 287, and it was stopped. The route
stage therefore leaves the repair out (``SKIP_INCREMENTAL_REPAIR``), and the
final stage repairs the design rules on extracted parasitics
(``flow/cta_cluster/eco_drv.tcl``) ahead of the hold ECO. On a copy of
cl-r8's routed top that step found 2,006 slew misses at SS; without the
platform's wire resistance and capacitance loaded it only resized 218 cells
(drv-t1), and with them it also inserted 1,056 buffers in 1,823 nets
(drv-t2). Its incremental global route was still running after 30 minutes
and was stopped, so the count after the step is not known.

The heat map of the router's congestion, saved from the global-route
databases of cl-r8 and cl-r13 without the router's data in the session
(GUI-0066), showed the same red middle of the strip in both and is not
committed as a congestion map.

13 M8 over the tiles and the strips' M6 pairs
=============================================

In the second round of run cl-r17, 1,407 of the 5,236 markers lay on M8,
and 1,240 of them were spacings between a signal and a supply strap over a
tile. Over a tile the top's M8 straps are 1.6 um wide, 1.0 um apart and
5.4 um in pitch, and the technology asks 1.0 um of spacing beside a wire
1 um wide or more once the run is 1.8 um long, so neither gap holds a
signal track, while the global router counted them as free. Run cl-r18 is
cl-r17's global route again with M8 closed to the global router over each
tile. It ended without overflow after 17 rounds of rip-up (cl-r17: 10); the
wire length rose from 2.177e6 to 2.322e6 um, M8 kept its demand (210,268
against 209,178, now all over the strips and channels) and M7's fell from
546,537 to 384,853, while M2 to M6 took more.

====== ======= ======= ======= ======= ======= ======= =======
run    M2      M3      M4      M5      M6      M7      M8
====== ======= ======= ======= ======= ======= ======= =======
cl-r17 24.7%   22.3%   25.8%   15.9%   23.7%   15.3%   8.4%
cl-r18 27.3%   25.9%   28.3%   20.2%   26.6%   10.8%   15.8%
====== ======= ======= ======= ======= ======= ======= =======

Usage is of each layer's derated capacity; cl-r18's M8 capacity excludes
the tiles. The drop of the strips' sparser straps was estimated on cl-r8's
routed top as in run cl-pdn2 (spec Section 11.4; analyze_power_grid, the
kit's resistances, the 40 um bumps and every top-level cell's power from
so_cl4), each run with a scratch script on the grid rebuilt:

========= ============================ ================= =================
run       strips' M5, M6 pitch          worst cell        at a tile
========= ============================ ================= =================
cl-pdn2   5.4, 5.4 um                  9.32 mV (1.33%)   8.99 mV (1.28%)
cl-pdn3   10.8, 10.8 um (as cl-r17)    14.54 mV (2.08%)  9.04 mV (1.29%)
cl-pdn4   10.8, 5.4 um                 14.35 mV (2.05%)  9.02 mV (1.29%)
cl-pdn5   5.4, 10.8 um                 9.51 mV (1.36%)   9.01 mV (1.29%)
========= ============================ ================= =================

The worst cells of cl-pdn3 and cl-pdn4 lie at the clock delay buffers
beside tile 5 (x 309 um, y 293 um), where the M2 rails reach an M5 strap
every 10.8 um. The flow now keeps M5 at 5.4 um, sets the strips' M6 pairs
at 10.8 um and closes M8 over the tiles to the global router (this pass's
commit); its cl-r18 differs from that in the strips' M5 straps, which are
at 10.8 um there.

14 Run cl-r18 routed to the end
===============================

Run cl-r18's detailed routing (8 threads) ended without markers after
seven rounds in 2 hours 11 minutes (peak memory 15 GB), the first route of
the top level to do so. The first round ended 251 markers under cl-r17's,
and the second 1,493 under, the M8 spacings over the tiles being gone.

====== ====== ===== ===== ===== ===== ===== =====
round  1      2     3     4     5     6     7
====== ====== ===== ===== ===== ===== ===== =====
cl-r17 22,807 5,236 --    --    --    --    --
cl-r18 22,556 3,743 2,908 72    1     1     0
====== ====== ===== ===== ===== ===== ===== =====

Markers at the end of each round; rounds 1 and 2 took 49 and 54 minutes,
round 3 14 minutes and the rest 6 minutes together. The flow's final
report and its routed timing (``make cluster-routed-timing`` on the
folder, extraction one mode and corner a session) gave the figures below,
before the design-rule repair and the hold ECO.

============ ============================================ ==============================
mode, corner setup                                        hold
============ ============================================ ==============================
func SS      -586.0 ps, 7,987 endpoints (TNS -1,127 ns)   -188.4 ps, 1,533 endpoints
func FF      -313.5 ps, 602 endpoints                     -247.6 ps, 2,601 endpoints
shift SS     +3,681.0 ps                                  -188.4 ps, 1,530 endpoints
shift FF     +4,297.5 ps                                  -247.6 ps, 2,594 endpoints
============ ============================================ ==============================

The tree's stage estimated these registers' clock at 895.4 ps on average
(794.3 to 1,002.3 ps) at SS, with its wires at M6's resistance; on the
extracted routes they arrive at 1,135.5 ps (780.0 to 1,269.7 ps), while the
clock gates and the tiles' pins, on shorter branches, arrive about as
estimated. The worst setup path (a crossbar offer register, clocked at
1,128.9 ps, into the enable of clock gate _73971_, clocked at 797.2 ps)
therefore loses about 330 ps to the skew alone. Along the register tree
each level is slower than estimated: the root net of the register tree
(clknet_0_clk_regs) is routed 390 um long on M4 to M8 and loads its
driver with 76.4 fF against 37.5 fF estimated, so the router made it about
twice as long as its Steiner estimate, and its next level's delay reads
134.6 ps against 55.2 ps. The flow's own tree of this pass shows the same
at global routing (run cl-r19, Section 15): its registers' mean is 903.6 ps
estimated and 1,132.2 ps on the global router's parasitics, so the length
comes from the global route, ahead of detailed routing.

15 The flow's tree of this pass and the clock layers
====================================================

The flow ran from synthesis to the clock tree with this pass's grid (the
strips' M6 pairs at 10.8 um, commit 11ab782). Timed one mode and corner a
session on the placement estimate (``make cluster-cts-timing``), the tree
reads setup -23.7 ps at SS over 38 endpoints (TNS -156 ps; the two worst
at u_cfg_net.access_rdata, the rest mesh-stop inputs of u_tile4, class 8),
+95.9 ps at FF, and hold +7.6 ps at SS and +4.3 ps at FF; shift mode meets
setup by 3,497.6 ps. A copy of its tree database was routed globally with
the flow's hooks (run cl-r19): no overflow after 17 rounds of rip-up,
2.266e6 um of wire. With the clock nets on M4 to M8 as before, the
registers' clock on the global router's parasitics came out at 1,132.2 ps
on average at SS against 903.6 ps estimated (Section 14). Run cl-r20 is the
same global route with the clock nets kept on M6 to M8, which the flow now
does (``grt_layers.tcl``): no overflow after 19 rounds, 2.269e6 um.

=================== ============ ============ ============
figure, SS          estimate     cl-r19       cl-r20
                                 M4 to M8     M6 to M8
=================== ============ ============ ============
registers, mean     903.6 ps     1,132.2 ps   943.8 ps
registers, range    838.7-942.2  884.4-1186.0 821.9-986.7
tile pins           458.5-522.0  525.1-679.4  479.2-601.2
=================== ============ ============ ============

The global router's parasitics read late (Section 10), so these figures
bound the routed arrivals from above. The back-row tiles u_tile4 and
u_tile6 still arrive 143 and 92 ps after their estimate. Neither run was
routed in detail: cl-r19's detailed route was stopped in its first round
once cl-r18 had shown the clock's lateness.

16 Design-rule repair on cl-r18's routes
========================================

The final stage's design-rule repair (``eco_drv.tcl``, commit 80121e1, with
the route stage's global-route hooks) ran on cl-r18's routed and extracted
database. At SS it found 2,270 slew misses, resized 774 cells and inserted
896 buffers in 1,774 nets; legalization moved 1,670 cells, up to 68.2 um
(buffers inserted over the tiles go to the nearest rows), and the
incremental global route took under a minute. Its detailed route, in which
those cells stand on the old wires, reached 60% of its first round with
24,984 markers after 40 minutes, about as many as a route from the start,
and was stopped; the hold ECO and the timing after the repairs were not
reached. Repairing design rules after detailed routing therefore costs a
second route of the top. With the clock nets on M6 to M8 the global
router's clock estimate is within about 40 ps of the tree's (Section 15),
so the next pass can repair at the global route again, ahead of detailed
routing, where the earlier objection to it (its clock 118 ps late,
Section 10) no longer holds.

17 The wire estimate against cl-r18's extraction
================================================

On cl-r18's routed top, timed at SS in the functional mode, 6,410 pins of
2,736 nets miss the slew limit with the extracted parasitics and 66 with
the placement estimate at the platform's wire resistance and capacitance,
the one that every stage up to the tree repairs on. Most of the missing
nets are repair buffers (BUFx3 to BUFx12) that drive 150 to 270 um of the
crossbar's record buses and the configuration network's write data to two
or three loads. On one of them (net45445, BUFx3 to two tiles' cfg_wdata[31],
271 um between its pins) the extraction reads 86.3 fF, 18.1 fF of it
coupling to a single neighbour, against about 47 fF of wire estimated, and
4.5 kohm against about 8.8 kohm: the net runs on M4 to M7, but beside
other bits of its bus the whole way. Scaling the estimate's wire
resistance and capacitance together on the same database (run drv-c1, a
scratch script in one session) flags the pins below.

====== ============= =================================
scale  pins flagged  extracted misses among them
====== ============= =================================
1.00   66            64 of 6,410
1.25   1,100         931
1.50   6,268         4,497 (70%)
1.75   10,269        5,533 (86%)
2.00   13,262        5,864 (91%)
====== ============= =================================

Capacitance alone at 1.5, 1.75 and 2.0 times flags 1,434, 2,255 and 5,230
pins (1,166, 1,745 and 3,431 of the misses), so the longer routes count as
well as the coupling. The route stage now repairs the design rules ahead
of global routing on the estimate at 1.75 times (``grt_repair.tcl``), then
what the global router's parasitics still show, with the route's
obstructions in place, and the final stage repairs the rest on the
extracted routes. On the flow's tree of commit 94370d7 the first repair
found 10,531 slew pins at 1.75 times and inserted 5,594 buffers in 3,778
nets and resized 712 cells (0.9% of the cell area)
(run cl-r21). Its global route was stopped in its twelfth round of rip-up
for the reason of Section 18.

18 Signals back on M2 to M7
===========================

The top level routes signals on M1 to M7, and M8 and M9 carry the grid
alone (spec Section 10.2). Runs cl-r16 to cl-r21 had M8 open to signals
between the strips' supply straps. Sign-off's routing, lvs and drc checks
were run on cl-r18's routed top (run so_r18, ``--only routing,drc,lvs`` at
``-j 4``): lvs passes every item but the pending row of run so_cl4, which
no longer fails, and the routing check fails on the layer rule alone:

.. code-block:: text

   fail top_layer: 2937 nets above M7: _06367_ on M8 at 337.040 324.036 um,
   _06414_ on M8 at 360.272 324.756 um, ... and 2932 more

Its drc check (4 hours 14 minutes, 570 of the die's 2,850 windows) fails
two rules, both on M8, where signals ran beside the strips' straps:

.. code-block:: text

   fail rule/M8.S.4: 4 of 'Min. spacing between two M8' edges ... : 60nm'
   fail rule/M8.S.5: 489 of 'Min. spacing between two M8' edges ... : 80nm'

None of the 14 rules that run so_cl4 broke on cl-r8 (M6.W.2 640 times
among them) fails on cl-r18, whose grid has the narrow M8 straps in the
strips (spec Section 11.1).

The flow therefore routes M2 to M7 again (commit 82ca914). The global
router gets M9 as its top layer and obstructions over the whole die on M8
and M9, which keeps M7 open over the tiles, and the detailed router gets M2
to M7. With M8 closed, only M2, M4 and M6 run east-west in the crossbar
strip, and the derating of M2 and M3 that helped detailed routing in run
cl-r16 no longer fits. Three global routes of the flow's tree of commit
94370d7, each with the route stage's repair of Section 17 (5,594 buffers),
compare the derating, counted in violations of the router's congestion
report after each fifth round of rip-up; the last column is the router's
total overflow at its end, with its rounds in parentheses.

======= === === ===== ======= ======== ======== ========
run     M2  M3  M4-M7 round 5 round 10 round 15 end
======= === === ===== ======= ======== ======== ========
cl-r22a 50% 35% 15%   9,183   859      --       --
cl-r22b 40% 28% 12%   4,591   230      313      --
cl-r22c 30% 20% 10%   2,792   27       39       904 (30)
cl-r20  50% 35% 15%   2,747   12       4        0 (19)
======= === === ===== ======= ======== ======== ========

Run cl-r20 (no repair ahead of routing, M8 open over the strips) is given
for comparison. In every run the overflow of the fifth round lies over the
back-row tiles, where only M7 runs north-south for signals, and in
cl-r22a and cl-r22b also in the middle of the crossbar strip (x 300 to
500 um). After ten rounds it stays at the strip's south edge in the middle
of the die (x 300 to 400 um, y 280 to 320 um), where the gcells that the
tiles' north edge cuts have no free horizontal track. Runs cl-r22a and
cl-r22b were stopped in their fourteenth and sixteenth rounds. Run cl-r22c
stood at 25 after 25 rounds, and after its thirtieth the overflow had
moved to the row channel where the column channel between the second and
third columns meets it (x 550 to 650 um, y 140 to 170 um), on repair
buffers' nets, the mesh-stop ports' buffer nets and tile 3's record
inputs. The router then gave up (2 hours 4 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2482572        748291           30.14%             3 /  0 / 162
   M4             2877296        923681           32.10%             3 /  0 / 166
   M6             2152656        401230           18.64%             3 /  0 / 574
   M7             3867375        215349            5.57%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

All but 2 of the 904 lie on the three layers that run east-west, while M7
carries 5.6% of its capacity. The flow took cl-r22c's derating
for its own run from synthesis with the new layer range (run cl-r23).

Run cl-r23 is the flow from synthesis with the new layer range and
cl-r22c's derating (commit 82ca914). Its tree, timed one mode and corner a
session on the placement estimate (``make cluster-cts-timing``), misses
setup by 11.1 ps at SS at 36 mesh-stop inputs of u_tile5 and meets hold by
13.3 ps at SS and 1.5 ps at FF; shift mode meets setup by 3,587.1 ps. Its
global route and three scratch routes of its tree database compare the
derating and the scale of the repair ahead of routing (cl-r23 on 8
threads, the others on 4, the machine shared with other runs), in violations of the congestion report
after each fifth round and the total overflow at the end.

======== ==== ==== ===== ===== ======= ===== ===== ===== ===== ===========
run      M2   M3   M4-M7 scale buffers r5    r10   r15   r20   end
======== ==== ==== ===== ===== ======= ===== ===== ===== ===== ===========
cl-r23   30%  20%  10%   1.75  5,594   2,896 25    36    30    --
cl-r24d  15%  15%  15%   1.75  5,594   2,914 35    38    41    --
cl-r24e  30%  20%  5%    1.75  5,594   2,441 21    14    8     0 (24)
cl-r24f  30%  20%  10%   1.50  2,160   2,681 250   3     --    0 (20)
======== ==== ==== ===== ===== ======= ===== ===== ===== ===== ===========

Runs cl-r23 (25 after 25 rounds) and cl-r24d were stopped in their
twenty-seventh and twenty-fifth rounds. Runs cl-r24e and cl-r24f ended
without overflow in 1 hour 21 minutes and 1 hour 1 minute, with 2.499e6
and 2.401e6 um of wire and M7 at 6.6% and 8.2% of its capacity. On their
parasitics, 2,588 and 3,763 pins miss the slew limit at SS after the
repair ahead of routing; the runs only counted them. The flow now repairs
at 1.5 times ahead of routing with cl-r22c's derating, as in cl-r24f
(commit e433455), and then on the global router's parasitics. Its route
stage on cl-r23's tree (run cl-r25, ``make cluster-grt``, 8 threads)
repeated cl-r24f's global route exactly (20 rounds, no overflow, 3,763
slew pins). The repair on the router's parasitics then took 39 minutes for
the first 53,000 of 62,502 nets, repairing 1,012 of them with 1,312
buffers and 333 resized cells, and reported three nets with a single pin:

.. code-block:: text

   [WARNING RSZ-0104] Net net47562 only has one pin. Check if it is intended to be dangling.

The run was still repairing when this record was written, so the stage's
database, the repair's final counts and its incremental route are not
known.

19 The hold ECO on a routed top
===============================

The final stage's hold ECO had never run on the top level. On a copy of
cl-r18's routed database (run cl-r18h, 4 threads, without the design-rule
repair) its swap step stopped at the first output port among the
endpoints:

.. code-block:: text

   [WARNING STA-0363] pin 'ms0_req_data[99]' not found.
   [ERROR STA-0511] find_timing_paths command failed.

The tile's ECO script, which the frozen tile's database is built from and
which therefore stays as it is, finds endpoints as cell pins only. The top
level now has its own copy (``flow/cta_cluster/eco_hold.tcl``), which times
a port endpoint and swaps its path's stages but gives it no delay cell. On
cl-r18, with hold at -247.6 ps at FF over 2,601 endpoints, the plan took
the 2,006 worst, the swap step changed 268 cells, 891 of the endpoints were
output ports left without a delay cell, and of 1,115 delay cells the trim
step kept 915 and dropped 200 whose paths already missed setup (a crossbar
FIFO's storage at -296 to -332 ps). The incremental detailed route of those
cells ran through the whole die as a full route does: 30% of its first
round with 2,479 markers after 26 minutes on 4 threads, when it was
stopped. An ECO route of the top therefore costs about as much as its
first route, and the route stage must leave the final stage little to do.

20 The flow on a second machine
===============================

The build folder was lost with its machine, and the whole flow ran again
from the committed files on a second machine of the same kind: the tile
first (runs tile-r8 and tile-r9, ``runs/tile-route.rst`` Section 5), whose
hold ECO's route step had to change there (commit 170a83a; the tile's ECO
script, which Section 19 kept as it was, now routes once a session and
leaves out the delay cells that stop the router), and then the top level
from synthesis on tile-r9's views (run cl-r26, ``make cluster-grt`` and
``make cluster-route`` at commit 170a83a, 8 threads up to global routing
and 14 for detailed routing). Synthesis to placement took 9 minutes and
the clock tree 10.

Its tree, timed one mode and corner a session on the placement estimate
(``make cluster-cts-timing``), misses setup by 3.2 ps at SS at 7
endpoints and meets hold by 12.9 ps at SS and 3.8 ps at FF; shift mode
meets setup by 3,614.3 ps:

.. code-block:: text

   func slow: setup WNS -3.2 ps, TNS -0.010 ns (7 endpoints); hold WNS 12.9 ps, TNS 0.000 ns (0 endpoints)
   func fast: setup WNS 102.5 ps, TNS 0.000 ns (0 endpoints); hold WNS 3.8 ps, TNS 0.000 ns (0 endpoints)
   shift slow: setup WNS 3614.3 ps, TNS 0.000 ns (0 endpoints); hold WNS 12.9 ps, TNS 0.000 ns (0 endpoints)
   shift fast: setup WNS 4408.7 ps, TNS 0.000 ns (0 endpoints); hold WNS 3.8 ps, TNS 0.000 ns (0 endpoints)

The route stage's repair ahead of global routing found 6,231 slew pins at
1.5 times the wire estimate and inserted 2,073 buffers in 1,666 nets
(2,160 in cl-r24f on cl-r23's tree). The global route then ended without
overflow, with the congestion report's violations at 2,683, 251 and 2
after the fifth, tenth and fifteenth rounds (cl-r24f: 2,681, 250, 3), and
M7 at 8.2% of its capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2482562        687439           27.69%             0 /  0 /  0
   M3             3437853        921091           26.79%             0 /  0 /  0
   M4             2877296        857726           29.81%             0 /  0 /  0
   M5             2766845        602670           21.78%             0 /  0 /  0
   M6             2152656        415243           19.29%             0 /  0 /  0
   M7             3867375        316204            8.18%             0 /  0 /  0
   Total         17584587       3800373           21.61%             0 /  0 /  0

On the global router's parasitics 3,769 pins missed the slew limit at SS,
and the repair on them followed.
The repair on the router's parasitics inserted 1,537 buffers in 1,222 nets
and resized 338 cells, and left 769 slew pins on those parasitics; the
stage, with its global route and both repairs, took 1 hour 43 minutes:

.. code-block:: text

   design rules on the global router's parasitics: slew 3769 pins before repair, 769 after; capacitance 0 before, 0 after

Detailed routing of cl-r26 (``make cluster-route``, 14 threads) then
started from that database, the first detailed route of the flow's own
tree on M2 to M7. Its first two rounds took 12 minutes 35 seconds and 13
minutes 53 seconds, at a peak of 14.9 GB, and left 42,660 and 13,853
markers (cl-r13, on cl-r12's tree with the same layers: 44,692 after the
first). The first round's markers by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    576      0    563      0     85      0    138      0
   EOL                  0   1573      0    726      0    633      0     71      0     42      0      6
   Metal Spacing     1465    981      0   2466      0   1410      0    120      0    533      0     34
   Recheck             18   3291      0   2519      0   1666      0    721      0    241      0     54
   Short                0   3586    215   1161     60   2121     96    742     30    453     58     86
   eolKeepOut           0   7756      0   2400      0   3365      0    402      0    134      0     63

The route was still in its third round when this record was written; its
database up to global routing (``5_1_grt.odb``) is the stage's saved start.
