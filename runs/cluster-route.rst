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

The own checks on cl-r8 are in Section 6, and its sign-off run in Section 5.

5 Sign-off run so_cl4
=====================

``signoff run signoff/cta_cluster.toml -j 8 --record`` ran whole on the
files of cl-r8 (commit 3767c3c, whose configuration and constraints are
those of 3246d26) and ended after 136 minutes with SIGNOFF FAIL: 19 checks
passed and 10 failed (equiv, rtl, structure, routing, ir, drc, lvs, slack,
clocks and electrical). Its figures are in runs/signoff.csv, and the
verdict and failing lines of each check in
runs/signoff-cta_cluster-so_cl4.txt.

Two earlier whole runs on the same files were ended by the kernel's
out-of-memory killer, which took the sign-off process itself: so_cl2 at
``-j 11`` (12 GB, beside two Yosys runs of 8.8 and 3.9 GB and the own
checks' Verilator build of 4.5 GB) and so_cl3 at ``-j 12``, alone (15 GB,
while the two proof runs of ``mutants`` held 14.5 GB each); the machine has
48 GB. In run so_cl1 (previous section) the killer had taken one Yosys run
of 16 GB before the session's end stopped it. Run so_cl4 had eight cores
and 24 GB of swap, and its memory in use peaked at 45 GB without reaching
the swap.

The checks of so_cl4, in the order they ended:

=========== ======= ================================================================
check       verdict failing items and figures
=========== ======= ================================================================
lock        pass
size        pass
design      pass
structure   fail    ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant outputs not
                    listed under ``[[allow]]``; 9 clock-tree load cells
                    (``clkload609`` to ``clkload617``) have no driver on ``A``
crossings   pass
placement   pass
bench       pass    15 of 15
coverage    pass
grid        pass
equiv       fail    16 of 3,008 tile inputs (``scan_in[0]`` and ``scan_in[2]`` of each
                    tile) differ from the synthesized netlist; the registers pass
gatesim     pass    24 of 24
parasitics  pass
electrical  fail    slew over 320 ps at 8,216 pins (SS), worst 1,468 ps at the enable
                    of clock gate ``clone_1__76555_``; capacitance over 46.08 fF at 3
                    pins, worst 61.9 fF at ``_61559_/Y``; both modes, every corner
slack       fail    setup at SS -733.1 ps, 8,020 of 22,011 endpoints, TNS -1,853 ns
                    (``u_xbar.g_home[5].u_fifo.offer[4]`` to the enable of gate
                    ``_76557_``); hold -204.1 ps at SS (``u_cfg_net.access_rdata``
                    to ``u_regs.s_axi_rdata``), -221.6 ps at FF over 1,970 endpoints
                    (``u_tile1/rec_out_data`` to ``u_xbar.stage_a_data``); output
                    setup -144.4 ps at SS (``ms6_req_data[32]``), output hold
                    -128.7 ps at FF (``ms4_req_data[137]``); setup at TT -222.7 ps
                    and at FF -190.9 ps (``ms4_rsp_data[101]`` into ``u_tile4``)
corners     pass
macros      pass
power       pass
rtl         fail    2,352 of 3,645 registers' next states differ from the RTL, 24
                    tile inputs differ; 5,892 registers of the RTL, 5,568 of them
                    the crossbar's FIFO bodies (``u_xbar.g_home[].u_fifo.body``),
                    have no partner among the final netlist's 5,843 unnamed ones
mutants     pass    survivors 13, 26 (all draw), 94, 102 (control draw)
ir          fail    13.1% on VDD (91.7 mV) and 13.1% on VSS (91.9 mV), at the
                    centre of a tile instance
lvs         fail    118 shorts traced in the GDS, one of them VDD to VSS
exceptions  pass
clocks      fail    ``clk_axi`` port skew 229.4 ps at SS (limit 111.1), 93 of 98 port
                    registers over, 209.4 ps at TT, 197.4 ps at FF; clock slew at TT
                    431.9 ps at ``scan_lockup_0_1/CLK`` (limit 60), 42 pins over
constrained pass
sdc         pass
routing     fail    26 of 30 items fail: the router's check lists 1,489 markers (415
                    shorts, 428 metal spacings, 453 end-of-line keep-outs, 109
                    end-of-line spacings, 63 cut spacings, 21 cut shorts), and the
                    trace of the wires finds 324 shorts
drc         fail    14 of 17 rules fail on 570 of the die's 2,850 windows (the
                    deck's draw): M6.W.2 (M6 wider than 640 nm) 640 markers,
                    M4.AUX.3 74, M4.S.1 50, M4.S.2 36, M7.W.2 31, M5.S.2 20,
                    M6.S.1 18, M5.AUX.3 16, V3.S.2 14, V3.S.1 4, M6.AUX.3 2, V3.W.1,
                    V4.S.1-2-3 and V6.S.1-2-3 one each; 225,463 markers in 18 rules
                    that stock blocks break too are not judged
levels      pass    the tile's own run (so_tile5) passes on the same GDS and RTL
goals       pass
=========== ======= ================================================================

What the failing items show:

- The drop is lumped: each tile's power (27.5 mW, 39 mA) enters the top's
  grid as one node at the tile's centre, on the tile's M6 supply pins,
  which the top joins only through the two pairs of M7 straps near the
  tile's side edges (``pdn.tcl``). All 8 tile nodes read 88.9 to 91.9 mV;
  no other node of the top drops more than 11.2 mV (1.6%), the clock
  delay buffers beside tile 5. M7 straps over the tiles' middle would give
  that node a short path to the mesh.
- The slack misses come from the routed clock tree and from long routed
  wires in the crossbar strip. Section 6 gives the clock paths read at SS:
  the launching register of the worst path is clocked at 1,169 ps through
  the top's register tree, the clock gate that it feeds at 848 ps, and the
  tile register of the worst hold path at 810 ps, so that the path into
  the gate loses 321 ps and the tile outputs into the crossbar miss hold
  by up to 222 ps at FF. The data path
  of the worst setup path alone takes 1,467.7 ps, with slews up to 323 ps
  on 20 fF nets, where the flow's estimate after the clock tree gave -90.1
  ps in all.
- The unnamed registers of ``rtl`` are the crossbar FIFOs' storage, which
  synthesis maps from memories without keeping the RTL's names; equiv with
  the synthesized netlist proves them.
- Of the 1,489 markers that sign-off's router check lists, 1,073 lie in
  the middle of the crossbar strip (x 285 to 445 um, y 285 to 350 um).
  Every net of the five shorts that ``lvs`` names also has router markers.

6 Own checks on cl-r8
=====================

The own checks ran on tile-r7 and cl-r8 with the scripts of commit 3767c3c
(``make`` targets, reports in build/checks); ``check-record-latency`` ran
on the same databases before, with the same script.

======================= ======= ==============================================================
check                   verdict figures
======================= ======= ==============================================================
check-record-latency    pass    L = 3 for all 64 pairs, grant and event paths equal
check-scan-shift        pass    tile: four chains of 2,346 hold all 9,384 flops; cluster: 16
                                chains hold all 84,597 flops (9,525 top-level, 8 x 9,384)
check-xprop             pass    RTL 3,270 cycles, netlists 850 cycles, no unknown control
                                output after the resets
check-flat-timing       fail    func SS: setup -733.1 ps (7,874 endpoints), hold -279.9 ps
                                (1,525); func FF: hold -320.8 ps (3,610); shift SS: hold
                                -279.9 ps (1,524); shift FF: hold -320.8 ps (3,609)
check-port-budgets      fail    58 negative margins over the eight placements; worst input
                                setup -459.4 ps (``u_tile0/scan_in[2]``), worst output hold
                                -327.2 ps at FF (``u_tile1/rec_out_data[166]``)
check-clock-slew        pass    neither level's constraints limit clock-path slew, so nothing
                                is measured; sign-off's clocks check holds the limit
check-targets           fail    static drop 13.125% at the top (limit 2%) and 13.341% over both
                                levels (limit 3%), from so_cl4 and so_tile5; SLVT share
                                tile 0.76%, cluster 1.77%; tile start utilization 53.02%,
                                routed 60.52%; channels 11.872 and 11.880 um; outline 2.004:1
======================= ======= ==============================================================

Flat timing and sign-off's slack name the same worst setup path (-733.1 ps).
Its clock paths, read in a session of their own (func, SS): the launching
register ``u_xbar.g_home[5].u_fifo.offer[4]`` is clocked through six
``clock_tree_delay`` buffers, the root, four wire buffers (one of them
168 ps) and thirteen buffers of the register tree, 1,169.2 ps in all; the
clock gate ``_76557_`` shares the root and the wire buffers and then passes
twelve ``delaybuf`` cells and two ``clkbuf`` levels, 847.7 ps. The clock
arrivals at all 86,438 pins named ``CLK`` in both levels (registers, clock
gates and SRAMs) spread from 400 to 1,399 ps: 12,653 in 800 to 899 ps,
43,543 in 900 to 999, 13,743 in 1,000 to 1,099 and 15,633 in 1,100 to
1,199 ps.

7 Not done
==========

- The top fails sign-off in structure, equiv, electrical, slack, rtl, ir,
  lvs, clocks, routing, drc (Section 5); each stands in signoff/pending
  with its figure.
- Global routing keeps 344 of overflow and detailed routing stops after
  four rounds with 1,518 markers (``cluster.mk``).
- The flow's hold repair leaves out the ``clk_axi`` paths, and the
  ``clk_axi`` registers' gated groups are not level with the ungated ones.
