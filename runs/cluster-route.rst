.. ============================================================================
.. cluster-route.rst
.. Cluster runs from routability to the routed top
.. ============================================================================

===================================
Cluster, routability and clock tree
===================================

1 Global route over the tiles
=============================

Scratch global routes on the placement of run cl-p7 (one OpenROAD session
each, ``global_route -allow_congestion``) found the cause of the overflow
that the trial route had shown. The table below gives the overflow by layer.

====== ============================================== ========= ======= ======= =====
run    layers and change                              overflow  M3      M5      M7
====== ============================================== ========= ======= ======= =====
g-p7   M2 to M7, as the flow                          464,787   327,565 131,782 5,391
t3     M2 to M8, M8 open                              1,492     0       0       1,492
t5     M2 to M8, an M8 obstruction over the die       3,537     0       0       3,525
====== ============================================== ========= ======= ======= =====

Every overflowed edge of g-p7 lay over a tile, with a capacity of 0, and M7
carried 1.5% of the wire. OpenROAD's global router closes the top routing
layer over a block whose obstructions reach the layer below it, and the
tile's abstract obstructs M1 to M6. With M7 as the top layer, M7 over all
eight tiles had no capacity, and the crossings that the plan puts on M7 were
routed on M3 and M5 through the tiles. The routability-driven placer read the
same map ("Number of overflowed tiles: 547632 (65.07%)", the tiles' area).
The flow now gives the global router M8 as its top layer, closed by an
obstruction over the die, removes it before detailed routing and fails on
any guide on M8.

The 3,525 edges left on M7 in t5 lay in columns at the M9 strap pitch, one
per M6 supply row. The via stacks from the tiles' M6 pins to M9 left no M7
track under each M9 strap. Each tile now joins the mesh by one pair of M7
straps near each side edge, outside its pin spans.

The crossbar strip was also checked on t5: 2,494 nets cross its middle, at
about 70% of the tracks of M2, M4 and M6, and the strip showed no horizontal
overflow, so its height of 79.95 um stands. The crossbar was packed into
380 um of the strip, and the placement density went from 0.55 to 0.40.

2 Runs cl-r1 to cl-r4
=====================

The runs below used the real flow in ``build/cta_cluster`` with the scan
chains of the top stitched by location (16 chains of 595 to 596 top-level
flops, one DLLx1 lockup where chain 0 passes from ``clk_axi`` to ``clk``).
Runs cl-r2 to cl-r4 restarted from synthesis whenever the tile's views
changed.

====== ============ ========== ========== ========== =============================
run    stage        WNS (ps)   TNS (ps)   hold (ps)  result
====== ============ ========== ========== ========== =============================
cl-r1  place        +20.8      0          -50.8      func paths; stopped for views
cl-r2  clock tree   -182.8     -158,000   --         repair stalled, killed
cl-r3  clock tree   -284.7     -57,437    -367.0     global route overflow 45,923
cl-r4  clock tree   -326.7     -40,817    -375.2     global route overflow 46,877
====== ============ ========== ========== ========== =============================

The placement figures of cl-r3 and cl-r4 (-372.4 and -366.6 ps) include the
16 first scan hops, which the flow times at 1.111 ns and sign-off does not.

The clock tree needed three fixes before its timing meant anything. The tree
builder cloned the divider's clock gate, which the constraints refuse, put
the divider on the tiles' tree, so that ``clk_axi`` registers ran 1.1 ns after
``clk`` registers, and left the tile clock pins about 200 ps early. The
clones are merged back, the divider gate is fed from tile 0's clock net and
each tile clock pin gets 3 to 6 BUFx12. Repair after the tree was then turned
off, because setup repair stalled at -287.5 ps on ``scan_out[6]`` after 20
minutes and hold repair did not end within 1,766 buffers.

The remaining overflow of cl-r4 is east-west over the tiles (8,306 edges)
and in the strip (1,285 edges), as the picture ``cta_cluster_r4_grt.png``
shows. Cells stand in the column channels halfway up the tile rows (logic,
repair buffers and the register tree's root buffer), and their nets to the
next channel must cross a tile east-west, where no open layer runs that way.
A hard placement blockage over the column channels was tried in a scratch
run and stopped in detailed placement (DPL-0033), because the channels'
rows hold taps and end caps; the rows there must be cut instead.

3 Runs cl-r5 to cl-r7
=====================

These runs used the tile of RTL freeze (170 x 135.54 um) and the cluster
outline derived from it, 747.792 x 373.14 um. Three causes found in cl-r4
were mended first:

- The column channels lost their rows and taps, and a hard blockage keeps
  the global placer out of them (3,036 row segments and 6,072 taps removed).
- The scan chains start and end on flip-flops beside the west ports, so the
  SI hops meet the 556 ps port budgets that sign-off times in func mode too.
  The scan ports moved to the north end of the west edge, beside the west
  end of the crossbar strip, and the flow no longer excludes SI setup. The
  placer's repeaters between the scan ports and the tile pins are removed
  when the chains are stitched.
- The clock tree is built of LVT BUFx12, and the tiles and the divider are
  fed from the port after it (spec Section 10.3).

Run cl-r5 used the earlier tile views and a lockup latch beside the tail
flip-flop of each chain. Setup repair after the tree stalled at -138 ps on
the hop from a tile's last scan output to that latch, whose setup at the
slow corner (342 ps) leaves about 210 ps of borrowing. It was stopped.

Run cl-r6 ended each chain on a ``clk`` flip-flop, so that only chain 0,
which holds the ``clk_axi`` registers, has lockup latches. The clock tree
then had the register mean at 930 ps after six delay stages at the root,
because the feed to tile 7 took 547 ps and the tile's own insertion is 390
ps. The stage stopped after 35 minutes:

.. code-block:: text

   [INFO RSZ-0046] Found 3010 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5472 hold buffers.
   [ERROR RSZ-0050] Max utilization reached.

The resizer counts the tiles in the utilization (68% at placement, with the
strips mostly empty), so its limit of 70% was reached long before the strip
filled. Its ``clk_axi`` registers had also come out in two groups 500 ps
apart: the tree builder had copied two of their gates into the crossbar
strip and balanced the domain with 15 BUFx24 behind the divider, whose
output slewed at 474 ps. Run cl-r7 rebuilds the ``clk_axi`` domain by hand
below the divider, moves late port registers up the tree, repairs hold to
8 ps and drops the utilization limit of the repair.

Run cl-r7 after the clock tree (commit 1b181ad):

======================== =============================================
figure                   value
======================== =============================================
register mean at SS      930 ps, after 6 delay stages at the root
tile 7 clock pin         546 ps (tile insertion 390 ps)
setup WNS, TNS (SS)      -101.3 ps, -120.8 ps
hold WNS (FF, flow)      +6.0 ps, with 3,488 hold buffers
cells                    58,807 without taps
repair time              23 minutes
======================== =============================================

The flow's hold figure leaves out the ``clk_axi`` paths (see ``cts.tcl``).
In an estimate of the tree on the same placement, the ``clk_axi`` registers
still spread from 900 to 1,240 ps, so their gated groups are not yet level
with the ungated ones, and the port skew of the AXI ports is expected to
fail at sign-off.

The first global route of cl-r7 started with 54,126 of overflow (M6 21,550,
M2 15,814, M4 13,010), horizontal, in the crossbar strip (15,351) and in
the gcells of the tile pins over the tiles (14,115). The global router's
stage then failed twice after its five rounds: its incremental routes and
its parasitic estimate refuse a route with overflow (GRT-0116, EST-0005).
With the layer derating at 15% instead of 25%, five rounds left 548, most
of it on M3 (477), and detailed routing ran three rounds on that.

4 Run cl-r8 to GDS
==================

The machine's build folder was lost with the route of cl-r7, so both levels
were rebuilt from commit 3246d26 in a clean ``build/``. The tile came out as
tile-r7 had (flow report -10.8 ps, 61% utilization), and its whole sign-off
run so_tile5 passed with the same figures as so_tile4 (27 passed, setup
+9.1 ps, hold +7.0 ps). The top's run cl-r8 then went through ``make
cluster-gds``:

======================== =============================================
figure                   value
======================== =============================================
setup WNS, TNS (SS)      -90.1 ps, -148.0 ps after the clock tree
hold WNS (FF, flow)      +5.2 ps, with 3,659 hold buffers
cells                    59,033 without taps and fill, 8,936 um2
SLVT cells               1,044 (1.8%)
utilization with tiles   69.9% after the clock tree
clock tree stage         35 minutes
global route overflow    344 after five rounds (M3 238, M6 58, M7 33)
detailed route markers   52,260, 16,100, 14,858, 1,518 after rounds 0 to 3
wire, vias               1,987,851 um, 1,019,280 vias
detailed route time      2 hours 10 minutes on 8 threads
GDS                      218 MB, the routed tile merged in
======================== =============================================

The 1,518 markers left by the router are 453 end-of-line keep-outs (M2
243), 428 metal spacings (M3 157), 422 shorts (M2 138, M3 110), 109
end-of-line spacings, 63 cut spacings and 43 rechecks. The flow's own drop
analysis in the final report read 3.28% on VDD and 2.72% on VSS; it feeds
every top strap and is not sign-off's figure.

The own checks on cl-r8 (build/checks): ``check-record-latency`` passed
(L = 3 for all 64 pairs, equal grant and event paths). ``check-xprop``
first failed to build: Icarus does not parse the concurrent assertions of
the crossbar that RTL freeze (commit 6045025) brought in. The check now
reads copies of the RTL without them (doc/checks.rst, Section 2.2), and
its RTL run passed (3,270 cycles, no unknown output); its fault twin still
fails on the forced X. The tile's scan shift passed on the routed tile.
The netlist half of ``check-xprop``, the cluster's ``check-scan-shift``,
``check-flat-timing``, ``check-port-budgets``, ``check-clock-slew`` and
``check-targets`` were not finished on cl-r8.

5 Not done
==========

- The whole sign-off run of the top (run so_cl1 on cl-r8) was started after
  the GDS and ended before it finished; the top has no sign-off verdict.
  Before it ended it reported structure failing (``s_axi_bresp[0]`` and
  ``s_axi_rresp[0]`` constant and not listed; nine clock-tree load cells,
  ``clkload609`` to ``clkload617``, with undriven inputs) and equiv failing
  (``scan_in[0]`` and ``scan_in[2]`` of every tile differ from the
  synthesized netlist), and design, bench, placement, crossings, coverage,
  grid and macros passing.
- Global routing keeps 344 of overflow and detailed routing stops after
  four rounds with 1,518 markers (``cluster.mk``), so the top's DRC cannot
  pass as routed.
- Setup misses by 90.1 ps after the clock tree; the ``clk_axi`` registers'
  gated groups are not level with the ungated ones (Section 3), and the
  flow's hold excludes ``clk_axi``.
- The own checks listed above as not finished have no result on the
  routed top, except that ``check-flat-timing`` finished its func session
  at SS before the end: setup WNS -733.1 ps over 7,874 endpoints and hold
  WNS -279.9 ps over 1,525, with extracted parasitics of both levels. Its
  worst path ends at the enable of the crossbar clock gate ``_76557_``,
  clocked at 848 ps against 1,169 ps at the launching register, so the
  routed tree is far from the estimate of the clock tree stage.
