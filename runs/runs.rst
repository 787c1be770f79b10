.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=================
taygete-cta runs
=================

1 Table
=======

Every run that decided something is listed below, failed ones too. Timing is
at the SS corner (0.63 V, 100 C) with 5% derates, 33 ps setup uncertainty,
ideal clocks and placement parasitics; hold is at FF. Overflow is the global
placer's final overflow. The commit is the one whose files the run used.

======== ======== ======== ======== ========== ========= ======== ====== ====== ========== ==============
run      level    stage    WNS (ps) TNS (ps)   hold (ps) overflow DRC    cells  area (um2) commit
======== ======== ======== ======== ========== ========= ======== ====== ====== ========== ==============
tile-p1  cta_tile legalize --       --         --        --       --     --     --         before 90f78a9
tile-p2  cta_tile place    +10.2    0          --        --       --     40,005 6,301      before 90f78a9
tile-p3  cta_tile place    +27.5    0          -3.1      0.195    --     40,134 6,328      90f78a9
tile-p4  cta_tile place    +27.5    0          -3.1      0.195    --     40,134 6,328      14a981c
tile-p5  cta_tile place    +25.9    0          -1.5      0.193    --     40,484 6,388      8325372
cl-p1    cluster  place    -585.4   -2,979,405 -65.5     --       --     52,899 8,242      before a463b2f
cl-p2    cluster  place    -51.6    -760       -50.8     0.194    --     55,749 8,530      before a463b2f
cl-p3    cluster  place    -139.0   -1,665     -50.8     --       --     55,868 8,573      a463b2f
cl-p7    cluster  place    +21.3    0          -50.8     --       --     55,309 8,417      bc52c31
tile-c1  cta_tile cts      -83.8    --         --        --       --     --     --         before 6faaa2b
tile-c2  cta_tile cts      +6.8     --         --        --       --     --     --         before 6faaa2b
tile-c3  cta_tile cts      +13.9    0          -1.5      --       --     46,331 7,180      before 6faaa2b
tile-r3  cta_tile route    +6.4     0          +0.7      0        2      46,494 7,192      before 6faaa2b
tile-r4  cta_tile GDS      +9.3     0          -6.2      0        0      47,123 7,256      6faaa2b
tile-r5  cta_tile ECO      +8.1     0          +1.0      0        0      47,208 7,261      a2388c8
tile-r6  cta_tile ECO      +9.1     0          +7.0      0        0      47,275 7,267      c1bcc07
tile-r7  cta_tile ECO      +9.1     0          +7.0      0        0      47,275 7,267      a3cdf13
tile-r8  cta_tile ECO      --       --         --        0        --     --     --         546fff5
tile-r9  cta_tile ECO      +10.6    0          +5.1      0        0      --     7,267      170a83a
tile-r10 cta_tile ECO      +6.0     --         -70.5     0        --     --     --         53460fb
tile-r11 cta_tile ECO      +8.1     0          +2.0      0        0      --     7,284      08f7a66
eco-t2   cta_tile ECO      -616.0   --         +4.9      0        0      --     --         406360f
eco-t3   cta_tile ECO      -35.8    --         +6.3      0        0      --     --         before fcb2701
eco-t4   cta_tile ECO      -4.1     --         +6.6      0        0      48,463 --         fcb2701
eco-t5   cta_tile ECO      -2.3     --         +4.0      0        1,619  --     7,410      170a83a
eco-t6   cta_tile ECO      -2.1     --         +3.8      0        0      --     7,410      3188ca4
eco-t7   cta_tile ECO      -6.5     --         +0.3      0        0      --     --         08f7a66
cl-r3    cluster  cts      -284.7   -57,437    -367.0    45,923   --     52,474 8,524      before cc580c9
cl-r4    cluster  cts      -326.7   -40,817    -375.2    46,877   --     52,405 8,511      cc580c9
cl-r7    cluster  cts      -101.3   -120.8     +6.0      548      --     58,807 --         1b181ad
cl-r8    cluster  cts      -90.1    -148.0     +5.2      344      --     59,033 8,936      3246d26
cl-r8    cluster  route    --       --         --        344      1,518  59,033 8,936      3246d26
cl-r8    cluster  signoff  -733.1   -1,853,000 -221.6    344      1,489  59,033 8,936      3767c3c
cl-r9a   cluster  place    --       --         --        --       --     --     --         before 23a897d
cl-r9b   cluster  cts      -164.9   -106,183   -662.2    --       --     --     --         before 23a897d
cl-r10   cluster  place    -2.5     -2.5       --        --       --     --     --         b4ed678
cl-r10   cluster  cts      -401.5   -1,026     -93.2     --       --     57,878 8,854      b4ed678
cl-r10   cluster  cts, 1c  -168.9   -174       +2.4      --       --     57,878 8,854      b4ed678
cl-r11   cluster  cts      -273.6   -946       -70.5     --       --     58,003 8,864      f23e664
cl-r11   cluster  cts, 1c  -28.3    -34        +2.4      --       --     58,003 8,864      f23e664
cl-r11   cluster  grt      --       --         --        0        --     --     --         f23e664
cl-r11d  cluster  route    --       --         --        0        42,027 58,003 8,864      f23e664
cl-r12   cluster  cts, 1c  -18.9    -580       +5.2      --       --     --     --         350a5f0
cl-r13g  cluster  grt, 1c  -426.2   -155,324   --        0        --     --     --         fbc3f05
cl-r13   cluster  route    --       --         --        0        44,692 --     --         fbc3f05
cl-r15   cluster  route    --       --         --        0        41,022 --     --         before 14bb7f8
cl-r16   cluster  route    --       --         --        0        27,602 --     --         14bb7f8
cl-r17   cluster  route    --       --         --        0        22,807 --     --         14bb7f8 (grid)
cl-r18   cluster  route    -586.0   -1,126,602 -247.6    0        0      --     --         11ab782 (grid)
cl-r19   cluster  cts, 1c  -23.7    -156       +4.3      --       --     --     --         11ab782
cl-r19   cluster  grt      --       --         --        0        --     --     --         80121e1
cl-r20   cluster  grt      --       --         --        0        --     --     --         94370d7
drv-c1   cluster  probe    --       --         --        --       --     --     --         before 82ca914
cl-r21   cluster  grt      --       --         --        --       --     --     --         before 82ca914
cl-r22a  cluster  grt      --       --         --        --       --     --     --         before 82ca914
cl-r22b  cluster  grt      --       --         --        --       --     --     --         before 82ca914
cl-r22c  cluster  grt      --       --         --        904      --     --     --         before 82ca914
cl-r18h  cluster  ECO      --       --         --        --       --     --     --         before 82ca914
cl-r23   cluster  cts, 1c  -11.1    -97        +1.5      --       --     --     --         82ca914
cl-r23   cluster  grt      --       --         --        --       --     --     --         82ca914
cl-r24d  cluster  grt      --       --         --        --       --     --     --         before e433455
cl-r24e  cluster  grt      --       --         --        0        --     --     --         before e433455
cl-r24f  cluster  grt      --       --         --        0        --     --     --         before e433455
cl-r25   cluster  grt      --       --         --        0        --     --     --         e433455
cl-r26   cluster  cts, 1c  -3.2     -10        +3.8      --       --     --     --         170a83a
cl-r26   cluster  grt      --       --         --        0        --     --     --         170a83a
cl-r26   cluster  route    --       --         --        0        0      --     --         170a83a
cl-r26   cluster  so_cl7   -489.3   --         -164.6    --       0      59,308 9,680      3f5aae0
grt-x0   cluster  grt      -501.6   -785,000   --        0        --     --     --         be5c27d
grt-x1   cluster  grt      -73.3    -12,600    --        0        --     --     --         be5c27d
grt-x2   cluster  grt      -73.3    -12,600    --        0        --     --     --         be5c27d
cl-r27   cluster  cts, 1c  +3.4     0          +3.8      --       --     54,779 8,511      56fd984
cl-r27   cluster  grt      --       --         --        0        --     --     --         56fd984
cl-r28   cluster  grt      --       --         --        0        --     --     --         08f7a66
cl-r27   cluster  route    --       --         --        0        60     --     --         56fd984
drv-x1   cluster  ECO      --       --         --        263      --     --     --         before 203e9ef
drv-x2   cluster  ECO      --       --         --        267      --     --     --         before 203e9ef
cts-x1   cluster  cts, 1c  +3.4     0          +3.8      --       --     --     --         ddbc8d2
======== ======== ======== ======== ========== ========= ======== ====== ====== ========== ==============

From the clock tree on, overflow is the global router's, DRC is the
detailed router's marker count, and hold is at FF. The tile-r4 row gives the
sign-off run's slack (setup at SS, hold at FF, one corner per session); the
flow's own final report read +9.3 and -10.4 ps before the ECO stage. Run
tile-r5 is tile-r4 after the hold ECO stage, also by sign-off. Runs tile-r6
and tile-r7 have the outline of RTL freeze (170 x 135.54 um) and their
figures are sign-off's; tile-r6 failed only the slew limit, which the ECO
stage of tile-r7 mended, and tile-r7 passed (runs so_tile3 and so_tile4).
Runs eco-t2 to eco-t4 are the forwarding change on tile-r7, with the flow's
extracted figures (``tile-eco.rst`` Sections 4, 5 and 7); eco-t4's worst
path is the frozen tile's own (-3.4 ps there), and sign-off reads +8.0 ps on
it (so_eco3).
Run eco-t5 is the forwarding change on tile-r9, with the flow's extracted
figures; its DRC column is the detailed router's count, where sign-off
(so_eco5) finds 0 (``tile-eco.rst`` Section 9). Run eco-t6 is the same
change with its route step in attempts, one route a session; router and
sign-off (so_eco6) both count 0 (Section 10). Runs tile-r8 and tile-r9 rebuilt the tile on a second machine; tile-r8
stopped in its hold ECO's detailed route, and tile-r9's figures are the
flow's checks, one corner a session (``tile-route.rst`` Section 5).
Runs tile-r10 and tile-r11 rebuilt the tile with the mended RTL. tile-r10,
with a 912 ps mesh-stop budget and a -40 ps minimum, was stopped in its hold
ECO, and its row gives that ECO's figures (setup after the trim at SS, hold
of the plan at FF); tile-r11, with 872 ps and 0 ps, gives the flow's checks
one corner a session (``tile-route.rst`` Section 6). Run eco-t7 is the
forwarding change on tile-r11, with the stage's checks, which sign-off's
setup figure matches (``tile-eco.rst`` Section 11). Run cl-r28 is the top
level on tile-r11's views, whose global route ended without overflow
(``cluster-closure.rst`` Section 26).
Runs tile-c1 and tile-c2 stopped in repair (see ``tile-route.rst``). The
cluster's cl-r3 and cl-r4 rows are after the clock tree without repair, with
the overflow of an unfinished global route (see ``cluster-route.rst``). Runs cl-r7 and cl-r8
give the flow's figures after the clock tree with hold repair, and the
overflow that five rounds of global routing left; the route of cl-r7 was
lost with the machine's build folder. The cl-r8 route row gives the
detailed router's markers after four rounds; no timing was reported after
routing by the flow. The cl-r8 signoff row is the whole sign-off run so_cl4
(SIGNOFF FAIL, ``cluster-route.rst`` Section 5): its slack at SS and FF and
the markers of its router check. Run cl-r9a (crossbar homes above their columns,
routability-driven placement) was stopped in global placement, which
diverged. The cl-r9b row gives its new clock tree before repair, rebuilt on
its placement in a scratch session; its repair was stopped after 60 minutes
(see ``cluster-closure.rst``). The cl-r10 and cl-r11 clock-tree rows give
the flow's figures after the stage's repair, with both corners in one
session, where the ``clk_axi`` latency mixes them; the rows marked 1c give
the same database timed one mode and corner a session (``make
cluster-cts-timing``), as sign-off times it. Run cl-r11 has cl-r10's
placement (commit b4ed678) and the tree and routing scripts of f23e664; its
global route row is the router's overflow, and its stage's repair was still
running at the end of this pass. Run cl-r11d is a copy of cl-r11's tree
routed without the global-route stage's repair, stopped in the second round
of detailed routing; its DRC figure is the first round's markers. Run
cl-r12 rebuilt the tree on cl-r10's placement with the clock wires
estimated at M6. Runs cl-r13 to cl-r17 route cl-r12's tree database with
different layers, derating and grid (``cluster-closure.rst`` Section 12);
their DRC figure is the markers after the first round of detailed routing,
each stopped after it. The cl-r13g row is cl-r12's database after global
routing with the stage's repair, timed by that repair at the slow corner
alone on the global router's parasitics (1,512 buffers added first); it was
stopped in timing repair. Run cl-r14 overflowed in global routing and was
stopped there. Run cl-r18 is cl-r17's grid and tree with M8 closed to the
global router over the tiles; its detailed route ended without markers
after seven rounds, and its slack is the flow's routed timing on extracted
parasitics, one mode and corner a session, before the final stage's
repairs (``cluster-closure.rst`` Sections 13 and 14). Run cl-r19 is the
flow's tree of commit 11ab782 (timed on the placement estimate) and its
global route; cl-r20 is that global route with the clock nets on M6 to M8
(Section 15). Run drv-c1 compares the placement estimate, scaled, with cl-r18's
extracted slew misses (Section 17). Run cl-r21 is the flow's route of
commit 94370d7's tree with the repair ahead of global routing, stopped in
global routing once the layer rule was found broken. Sign-off's routing,
drc and lvs checks ran on cl-r18 as run so_r18. Runs cl-r22a to cl-r22c
route 94370d7's tree globally on M2 to M7 with three deratings (Section
18); cl-r22a and cl-r22b were stopped, and cl-r22c's overflow is the
router's at its end. Run cl-r18h is the top's hold ECO on a copy of
cl-r18, stopped in its detailed route (Section 19). Run cl-r23 is the flow
from synthesis on M2 to M7 (commit 82ca914), its tree timed one mode and
corner a session; its global route was stopped in its twenty-seventh
round, and cl-r24d to cl-r24f route its tree in scratch runs (Section 18).
Run cl-r25 is the flow's route stage on that tree with the repair at 1.5
times; its overflow is that of the global route before the stage's repair
on the router's parasitics, which had not ended when the machine was
lost. Run cl-r26 is the flow from synthesis on a second machine, on
tile-r9's views (commit 170a83a; Section 20): its tree timed one mode and
corner a session, its global route, and its detailed route, which ended
with no marker after eight rounds (40 minutes on 14 threads; the route
stage's inputs are those of commit 170a83a). Its so_cl7 row is sign-off's
layout, timing and lvs groups on that routed top before the final
stage's repairs (``cluster-closure.rst`` Section 22; output setup at SS,
hold at FF). Runs grt-x0 to grt-x2 route cl-r26's repaired top globally
again with the router's options of ``cluster-closure.rst`` Section 23;
their slack is at the router's parasitics at SS. Run cl-r27 is the tree
with two tile spines on cl-r26's placement (Section 23), timed one mode
and corner a session, and its route stage (Section 25). Runs drv-x1 and
drv-x2 are the final stage's design-rule repair on a copy of cl-r26's
routed top with a whole global route after it, which overflowed (Section
24); cts-x1 is cl-r27's tree step with the clock gates' groups (Section
25).

Area is standard-cell area without taps; in the tile the four SRAMs add
6,224 um2, and the cluster's cells are counted without its eight tiles.
Runs cl-p1 and cl-p2 used earlier versions of the cluster scripts that were
not kept; cl-p3 is the first run of the committed ones.

2 RTL freeze
============

The RTL was frozen at commit 6045025. Its last change made the crossbar's
assertions wait four cycles after reset, because they fired in gate-level
runs from random starts (a failing test of sign-off's gatesim), and
synthesis now drops assertions before optimization. From this commit on, an
RTL change needs a reason from a report, a review or a failing test.

The synthesis of the frozen RTL gave the figures below, from which the tile
outline (170 x 135.54 um, 53.0%) and the cluster outline (747.792 x 373.14
um) are derived in Sections 10.1 and 10.2 of the specification.

============ ============ ============== ==================================
level        cells        area (um2)     note
============ ============ ============== ==================================
cta_tile     40,313       11,869         LEF outlines, 4 SRAMs (6,224 um2)
cta_cluster  44,518       --             without the 8 tiles
============ ============ ============== ==================================
