.. ============================================================================
.. integration.rst
.. Integration notes of the cta_cluster block
.. ============================================================================

=============================
taygete-cta integration notes
=============================

1 Overview
==========

``cta_cluster`` is the top level of taygete-cta, the coherence torture agent
cluster of the validation silicon. It holds eight hardened agent tiles
(``cta_tile``, instances ``u_tile0`` to ``u_tile7``), the record crossbar, the
AXI4-Lite register block, the clock divider and the reset, configuration and
scan distribution. The die carries four clusters, one per mesh quadrant, each
attached to eight mesh stops on its south edge (specification, Section 1).

The outline and layers of the block are given below.

=========================== ====================================================== ============================
item                        value                                                  source
=========================== ====================================================== ============================
die area                    747.792 x 373.14 um, 279,032 um2, 2.004 to 1, core     spec Section 10.2
                            1.08 um inside the edge
tiles                       two rows of four, orientation R0, 170 x 135.54 um each spec Sections 10.1, 10.2
signal routing              M2 to M7 by the router, M1 in the cells                flow settings, spec 10.2
supply layers               M8 and M9 mesh over the whole outline                  spec Section 11.1
supply pins                 ``VDD`` and ``VSS`` on M9                              power grid script
cells                       59,033 top-level cells and eight tiles of 47,275       runs cl-r8 and tile-r7
=========================== ====================================================== ============================

The tiles route M1 to M6, and the top level uses M7 over them. M8 and M9
hold only supply straps; die-level routing over the cluster is not yet
specified. The forwarding change of
specification Section 9 keeps the tile's outline, pins and ports, so these
notes hold for both builds.

2 Ports by side
===============

The block has 2,872 signal pins: 152 on the west edge and 2,720 on the south
edge. The north and east edges carry no pins. The order below is computed
from the committed pin placement scripts and flow settings by
``python3 scripts/integration_pins.py``, which needs no build. The pins that
the flow placed in run cl-r10 follow this order on both edges. Exact
coordinates come from the hand-off LEF (Section 9).

2.1 West edge
-------------

The west pins are on M4, placed from y = 19.18 um to 362.06 um at a nominal
spacing of 2.256 um, each snapped to the nearest M4 track. Groups follow in
the order AXI4-Lite, status and interrupt, phase, reset and scan enable, scan
inputs and scan outputs, each sorted by name with bits in ascending order, and
``clk`` is inserted at the middle of the list. The table lists the pins from
the south end (position 1).

========== ================= ======= === ====
position   port              bits    dir pins
========== ================= ======= === ====
1 to 12    ``s_axi_araddr``  0 to 11 in  12
13         ``s_axi_aresetn`` --      in  1
14         ``s_axi_arready`` --      out 1
15         ``s_axi_arvalid`` --      in  1
16 to 27   ``s_axi_awaddr``  0 to 11 in  12
28         ``s_axi_awready`` --      out 1
29         ``s_axi_awvalid`` --      in  1
30         ``s_axi_bready``  --      in  1
31 to 32   ``s_axi_bresp``   0 to 1  out 2
33         ``s_axi_bvalid``  --      out 1
34 to 65   ``s_axi_rdata``   0 to 31 out 32
66         ``s_axi_rready``  --      in  1
67 to 68   ``s_axi_rresp``   0 to 1  out 2
69         ``s_axi_rvalid``  --      out 1
70 to 75   ``s_axi_wdata``   0 to 5  in  6
76         ``clk``           --      in  1
77 to 102  ``s_axi_wdata``   6 to 31 in  26
103        ``s_axi_wready``  --      out 1
104 to 107 ``s_axi_wstrb``   0 to 3  in  4
108        ``s_axi_wvalid``  --      in  1
109        ``irq``           --      out 1
110 to 117 ``status``        0 to 7  out 8
118        ``axi_phase``     --      in  1
119        ``rst_n``         --      in  1
120        ``scan_en``       --      in  1
121 to 136 ``scan_in``       0 to 15 in  16
137 to 152 ``scan_out``      0 to 15 out 16
========== ================= ======= === ====

Every west port except ``clk`` has a port buffer in the west strip beside its
pin, a ``BUFx4_ASAP7_75t_R`` at the floorplan, which timing repair may resize.

2.2 South edge
--------------

The mesh-stop pins are on M5, in four groups of 680, one below each tile
column. A column holds the pins of its front-row tile c and its back-row tile
c + 4. Their pins alternate, ``ms<c>`` at odd and ``ms<c+4>`` at even
positions, in the order of the tile's own south pins, so that each port lies
below the tile pin that it serves. The pins are spread evenly over the free
M5 tracks (48 nm pitch, less those beside the M5 supply straps) between the
tile's first and last south pin, 11.3 to 158.7 um from the tile's west edge
(specification, Section 11.2), which is about 0.22 um per pin on average. The
order within a column is given below from the west end (position 1).

========== ======================== ======== === ====
position   port (tiles c and c + 4) bits     dir pins
========== ======================== ======== === ====
1 to 2     ``ms<c>_req_credit``     --       in  2
3 to 386   ``ms<c>_req_data``       0 to 191 out 384
387 to 388 ``ms<c>_req_valid``      --       out 2
389 to 390 ``ms<c>_rsp_credit``     --       out 2
391 to 678 ``ms<c>_rsp_data``       0 to 143 in  288
679 to 680 ``ms<c>_rsp_valid``      --       in  2
========== ======================== ======== === ====

Bit k of ``ms<c>_req_data`` is therefore at position 3 + 2k and the same bit of
``ms<c+4>_req_data`` at position 4 + 2k. The tiles of columns 0 to 3 stand at
x = 30.672, 212.544, 394.416 and 576.288 um.

Each mesh-stop port has a port buffer of the same kind in the 8.1 um south
strip below its pin. No register stands between a mesh-stop port and the
tile's port register (specification, Section 10.2).

3 Clocks
========

``clk`` is the core clock at 1.111 ns (900 MHz). ``clk_axi`` is made inside the
block by the divider's clock gate, which passes the ``clk`` pulse that follows
each cycle with ``axi_phase`` high (specification, Section 7.1). ``axi_phase``
must be high in the ``clk`` cycle in which the system's AXI4-Lite clock rises,
so that ``clk_axi`` rises with that clock. Every input is synchronous to one of
the two clocks (interface specification, Section 1). The divider has no reset
and takes up the system's phase after power-up, either reset and a scan load.
The clocks are constrained as below.

=========== ====================================== ========= ========= =======================
clock       source                                 func      shift     uncertainty
=========== ====================================== ========= ========= =======================
``clk``     port ``clk``                           1.111 ns  10 ns     33 ps setup, 8 ps hold
``clk_axi`` divider gate output, ``clk`` edges     2.222 ns  10 ns     33 ps setup, 8 ps hold
            1, 3, 5 (func) or 1, 2, 3 (shift)
=========== ====================================== ========= ========= =======================

Cell and net delays carry 5% early and late derates. Setup is signed off at
SS (0.63 V, 100 C), and hold at the slow and fast corners.

The clock enters at the middle of the west edge. One BUFx24 beside the port
is the root of two spines of BUFx24: the front-row spine along the row
channel feeds the front-row tiles' clock pins, and the back-row spine, north
along the west strip and east along the crossbar strip, feeds the back-row
tiles' pins and the register tree of the top level's registers. The
divider hangs on the root. Every register of both levels is aligned to the
mean arrival of the top level's ``clk`` registers at the slow corner
(specification, Section 10.3). The insertion delays known so far are listed
below, all at SS.

=============================== ================================ =========================================
figure                          value                            source
=============================== ================================ =========================================
reference, planned              about 830 ps after the port      spec Section 10.3
``clk`` registers, mean         829.5 ps (estimate at M6)        run cl-r27, placement parasitics
``clk`` registers, mean         903 ps (estimate at M6); 1,039   run cl-r26, one spine; routed and
                                ps routed and extracted          extracted in sign-off run so_cl7
``clk_axi`` registers, mean     823.2 ps (estimate at M6)        run cl-r27, placement parasitics
tile, pin to registers          313 to 466 ps                    spec Section 10.3
spread of the old tree          400 to 1,399 ps at the registers run cl-r8, sign-off run so_cl4
=============================== ================================ =========================================

The insertion delay at TT and FF is not yet measured on its own. The tree
of two spines (run cl-r27) has not yet been extracted within a routed top
level; the tree of one spine (run cl-r26) was, and reached the registers
136 ps later than its estimate.

The port budgets of Section 5 count from the mean clock arrival at the
registers behind the ports, at every corner, and not from the ``clk`` pin.
They hold when the registers outside the block are clocked at that mean, so
the die's clock must reach the cluster's ``clk`` pin about 830 ps at SS ahead
of the registers on the other side of its ports. The port registers are
aligned within 25 ps of the reference (specification, Section 10.3), and
sign-off holds them within 5% of the period of the mean (55.5 ps for ``clk``,
111.1 ps for ``clk_axi``).

4 Resets
========

Both resets are synchronous and active low. Their minimum lengths are given
below (specification, Section 7.3).

================== ========= ============ ================================================
reset              clock     minimum      resets
================== ========= ============ ================================================
``rst_n``          clk       16 cycles    tiles, crossbar, configuration net, staging
``s_axi_aresetn``  clk_axi   2 cycles     register block
================== ========= ============ ================================================

``rst_n`` passes two staging registers in the top level and one in each tile,
so it reaches the tiles through three registers. It must also reset the agent
side of the block's eight mesh stops, and it must stay asserted until they
have completed or discarded every request that they accepted (Section 8).
``s_axi_aresetn`` is timed with the AXI4-Lite ports in ``clk_axi``.

During a core reset alone, the register block keeps its registers, reports
the reset in ``STATUS[0]`` and answers tile register accesses with SLVERR.
During an AXI reset alone the tiles keep running, and ``irq`` is low because
``IRQ_ENABLE`` is cleared.

5 Budgets
=========

A budget is the part of the period that the logic outside the block may take,
counted from the registers' mean clock arrival (Section 3). The cluster's
budgets are given below, from the cluster constraints
(``constraints/cta_cluster.sdc``) and the sign-off limits of the cluster, which
agree.

=============================================================== ===== ======= ============== ===============
ports                                                           mode  clock   input max, min output max, min
=============================================================== ===== ======= ============== ===============
``ms*``                                                         func  clk     722 ps, 0      722 ps, 0
``s_axi_*``, ``s_axi_aresetn`` included                         func  clk_axi 1,000 ps, 0    1,000 ps, 0
``status[7:0]``, ``irq``, ``scan_out[15:0]``                    func  clk     --             556 ps, 0
``axi_phase``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``        func  clk     556 ps, 0      --
every port                                                      shift both    5 ns, 0        5 ns, 0
=============================================================== ===== ======= ============== ===============

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 4 fF.
The constraint file takes the mode from the ``SIGNOFF_MODE`` environment
variable. Sign-off holds ``scan_en`` at 0 in func and at 1 in shift, and the
flow, which runs without a mode, leaves out only the setup of ``scan_en``.

The tile is timed alone with the budgets below, derived from the top level's
paths to and from its pins (specification, Section 12.2). They must hold at
all eight placements.

================================ ====== =================== ===================
ports                            mode   input delay max     output delay max
================================ ====== =================== ===================
``ms_*``                         func   872 ps (78%)        872 ps (78%)
all other ports                  func   667 ps (60%)        667 ps (60%)
all ports                        shift  6 ns                6 ns
================================ ====== =================== ===================

The minimum input and output delay is 0 at every port. The mesh-stop budget
of the tile is the cluster's 722 ps plus 150 ps for the port buffer, the
route on M7 across the front-row tile, 40 ps for the top level's part of the
clock variation between the levels and 20 ps of margin. The tile's own part
of that variation, setup and hold, is inside its timing, because its
budgets count from a derated register arrival inside the tile
(specification, Section 10.3).

6 Power
=======

The supply pins are ``VDD`` and ``VSS`` on the M9 mesh, which covers the whole
outline with 1.6 um straps, a pair every 5.4 um. M8 joins M9 to the tiles'
M6 supply pins through M7 straps over each tile, and to the M5 and M6 straps
of the strips (specification, Section 11.1). The power and drop figures are
given below.

=============================== ============================================= =====================================
figure                          value                                         source
=============================== ============================================= =====================================
tile power                      27.5 mW (39 mA) each, SRAMs at 1.5 mW         sign-off run so_tile4 on tile-r7
top-level cells                 31.0 mW                                       sign-off run so_cl4 on cl-r8
static drop, limit              3%: 1% in the tile, 2% in the top level       spec Section 11.4
tile drop                       0.22%                                         sign-off run so_tile5 on tile-r7
top drop, current grid          1.36% worst cell, 1.29% at a tile             run cl-pdn5 (estimate)
top drop, old grid              13.1% (fails)                                 sign-off run so_cl4 on cl-r8
both levels, current grid       1.58%                                         spec Section 11.4
=============================== ============================================= =====================================

The drops of the two levels add, so the 3% is shared between them. The
tile's figures are estimates, because the SRAM has a typical view only. The
current grid's figures are estimates from OpenROAD's grid analysis, because
sign-off's drop check has not run on it. The share of the die's grid and
package above the bumps, and the block's current in shift mode, are not yet
specified.

The bumps below are an assumption of this design, which the die's bump plan
must confirm (specification, Section 11.3).

=========================== ============================================================
item                        assumption
=========================== ============================================================
array                       flip-chip copper-pillar micro-bumps, 40 um pitch, aligned
                            with the cluster's origin
``VDD`` bumps               at (80i, 80j) um, 50 over the block
``VSS`` bumps               at (80i + 40, 80j + 40) um, 45 over the block
pad                         20 um, feeding every M9 strap of its net beneath it
current                     about 7 mA per bump
=========================== ============================================================

The other sites of the array carry other supplies and signals. Sign-off
takes the 452 ``VDD`` and 545 ``VSS`` strap crossings under the pads as its
sources, which ``make cluster-power-sources`` writes. At an 80 um array pitch
the top level's share is exceeded before its own cells are counted, so a
coarser bump plan needs a new grid and a new drop analysis.

7 Scan
======

Every flip-flop of both levels is on a scan chain. The block has sixteen
chains from ``scan_in[j]`` to ``scan_out[j]``, and each passes through two of
the four chains of one tile (chains ``2 * (j % 2)`` and ``2 * (j % 2) + 1`` of
tile ``j / 2``) between top-level flip-flops (specification, Section 8). The
chains are described below.

=============================== ====================================================== ==============================
item                            value                                                  source
=============================== ====================================================== ==============================
length                          5,287 to 5,288, 84,597 flip-flops in all               run cl-r8, own scan shift check
tile chains                     4 of 2,346 per tile                                    run tile-r7
shift mode                      ``scan_en`` = 1, 10 ns on ``clk`` and ``clk_axi``      constraints
clock gates                     opened by ``scan_en``, the divider's gate included     spec Sections 7.1, 8
domain crossings                a lockup latch (``DLLx1``) where a chain passes        spec Section 8
                                between ``clk`` and ``clk_axi``
polarity                        each flip-flop inverts, so ``scan_out`` delivers the   spec Section 8
                                bit inverted when the chain length is odd
=============================== ====================================================== ==============================

The block has no ``test_mode`` input. ``scan_en`` is the only test control,
and it must be low in functional operation. A full load at 100 MHz takes
5,288 cycles, about 52.9 us. The flow writes the order of every chain beside
its layout. How the die's test controller sequences ``scan_en``, ``rst_n`` and
``axi_phase`` around a load is not yet specified.

8 Fabric duties
===============

The checker in the homes relies on the mesh. The interface specification,
Section 3.4, states the requirements below as interface requirements of the
cluster.

1. Stores to one 64-byte line are serialized, and their acknowledges reach
   the tiles' response ports in that order, at least one cycle apart.
2. A load returns, for each byte, the value of the last store to that byte
   serialized before it, or the value of the run's image store.
3. The data of a load that read a store is registered at the tile no more
   than D = 8 cycles before that store's acknowledge.
4. Every request receives one response.
5. While ``rst_n`` is asserted, the block's mesh stops complete or discard
   every request that they accepted, with its response, and return no
   response. ``rst_n`` stays asserted until this is done, and it also resets
   the agent side of each mesh stop, so that both credit counters restart
   together.
6. Each cluster of the die has a hot set of its own, to which no other agent
   stores while a run is in progress.

The credit rules of the interface specification, Section 3.3, bind the mesh
stops too. The mesh stop returns its initial request credits (at most 31)
after ``rst_n`` is released, the first no earlier than the fourth cycle after
the release. The tile returns one response credit in each of the first two
cycles after its reset ends, and one for each response that it takes. Each
direction returns at most one credit per cycle.

The hot set is a 16 KB region of 256 lines at byte address
``{BASE[25:0], n[7:0], c[1:0], o[3:0]}``, where ``BASE`` is tile register 2,
which holds address bits [39:14] (interface specification, Sections 3.5 and
5.3). On a die with four clusters, software must give each cluster a
different ``BASE``, so that the four regions do not overlap, and the eight
tiles of one cluster hold the same value. The broadcast window ``BCAST_2``
(``0x048``) writes it to all eight. ``BASE`` must not be written while a run
is in progress.

9 Hand-off views
================

``make handoff`` builds the hand-off views into ``build/handoff`` from the
routed cluster's database and GDS and the tile's views; no built view is
committed. ``HANDOFF_CLUSTER_ODB``, ``HANDOFF_CLUSTER_GDS`` and
``HANDOFF_TILE_VIEW_DIR`` name the sources, so that the build of the
forwarding change points the target at its own databases. Each timing view
and each extraction is written in an OpenROAD session of its own. The views
are listed below.

=============================== ==================================================== ===============================
view                            content                                              file
=============================== ==================================================== ===============================
cluster GDS                     the routed top level with the eight tiles merged     ``cta_cluster.gds``
cluster LEF                     abstract: pins of Section 2, supply shapes on M9,    ``cta_cluster.lef``
                                obstructions on M1 to M9
cluster netlist                 final Verilog, physical-only cells removed           ``cta_cluster.v``
cluster Liberty, SS, TT, FF     func-mode timing model for each corner               ``cta_cluster_{ss,tt,ff}.lib``
cluster SPEF, SS, TT, FF        extracted parasitics for each corner                 ``cta_cluster_{ss,tt,ff}.spef``
cluster SDC, func and shift     the cluster constraints resolved for the mode, with  ``cta_cluster_{func,shift}.sdc``
                                each budget tied to its reference register pin
tile LEF, Liberty SS, TT, FF    the tile's abstract and timing views                 ``cta_tile.lef``,
                                                                                     ``cta_tile_{ss,tt,ff}.lib``
tile pin order                  every signal pin with side, layer and position       ``cta_tile_pins.txt``
tile budgets                    port budgets per mode from the tile constraints      ``cta_tile_budgets.txt``
manifest                        checksum of every file, sources and commit           ``MANIFEST.txt``
=============================== ==================================================== ===============================

The Liberty views carry no on-chip-variation derate, since OpenSTA's
``write_timing_model`` leaves derates out. In them the AXI4-Lite arcs are
timed from ``clk`` through the divider's gate, so the die's constraints must
apply them on every second ``clk`` edge, as ``clk_axi`` in Section 3. The kit
has one set of extraction rules, so the three SPEF files differ only in name.
The target has been run on a placed database with its clock tree (run cl-r10),
where every view but the GDS and the SPEF files was written and read back
without warnings; it has not yet run on a routed database.

The tile's south pins follow the order of Section 2.2 on M5. Its north pins,
on M5 between the SRAM stacks, run from the west in five groups sorted by
name: ``rec_in_*``, then configuration, status, ``tile_id``, ``rst_n`` and
scan, then ``clk``, then ``grant_*`` and ``evt_*``, then ``rec_out_*``.

10 Sign-off state
=================

The design is not signed off. The tile passes its whole sign-off, with and
without the forwarding change, and the top level fails. The open items are listed below, as the README and the pending
list of sign-off give them.

================================= ==================================================== ==========================
item                              state                                                run
================================= ==================================================== ==========================
tile sign-off                     SIGNOFF PASS                                         so_tile4, so_tile5, tile-r7
cluster sign-off                  SIGNOFF FAIL, 19 checks pass and 10 fail             so_cl4, cl-r8
equiv, rtl                        pass with the new configuration                      so_cl5, cl-r8
structure                         nine clock-tree load cells with undriven inputs      so_cl5, cl-r8
slack                             setup -733.1 ps at SS, hold -221.6 ps at FF          so_cl4, cl-r8
port budgets                      output setup -144.4 ps at SS (``ms6_req_data[32]``), so_cl4, cl-r8
                                  output hold -128.7 ps at FF
clocks                            ``clk_axi`` port skew 229.4 ps against 111.1 ps,     so_cl4, cl-r8
                                  clock slew 431.9 ps against 60 ps at TT
electrical                        slew over 320 ps at 8,216 pins at SS                 so_cl4, cl-r8
static drop                       13.1% against 2% on the old grid                     so_cl4, cl-r8
routing, DRC, LVS                 1,489 router markers, 14 of 17 DRC rules, 118 shorts so_cl4, cl-r8
flat timing across both levels    setup -733.1 ps, hold -320.8 ps at FF                own check on cl-r8
tile budgets at eight placements  58 negative margins, worst -459.4 ps                 own check on cl-r8
second pass                       new clock tree and grid; a copy of its tree routed   cl-r18, cl-r20
                                  without markers, timing open
tile with the forwarding change   SIGNOFF PASS, setup +8.0 ps at SS, hold +6.6 ps      so_eco4, eco-t4
                                  at FF
cluster with the changed tile     not yet built                                        --
================================= ==================================================== ==========================
