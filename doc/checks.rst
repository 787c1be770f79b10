.. ============================================================================
.. checks.rst
.. Project checks beside the sign-off command
.. ============================================================================

==========
Own checks
==========

The command ``signoff`` signs off the tile and the cluster each on its own.
It does not time the two levels together, does not compare the tile's port
budgets with the paths that the cluster builds around each of the eight
instances, does not count the register stages of the record crossbar, does
not shift the scan chains and does not measure some targets of the
requirements. Seven scripts of the project cover these points, and
``make signoff`` runs them after the sign-off of all four configurations,
once on the frozen tile and cluster and once on the build with the
forwarding change (Section 3). Each is a make target that writes a short
report under ``build/checks/<name>/`` and exits non-zero on a violation, and
also when it cannot run (a missing input, a crash or a session that ends
without its summary).

The checks and their failure conditions are listed below.

========================== ======================================================= ==========================================
target                     checks                                                  fails on
========================== ======================================================= ==========================================
``check-flat-timing``      setup at SS, hold at SS and FF, in func and shift mode,  negative slack, an unconstrained endpoint
                           across both levels with extracted parasitics
``check-port-budgets``     the tile's port budgets at each pin of all eight        a negative margin at any pin
                           instances, from the flat sessions
``check-record-latency``   register stages from each ``rec_out`` to each           any of the 64 pairs off L = 3, a grant or
                           ``rec_in``, grant and order event paths                 event path that differs between tiles
``check-clock-slew``       slew at each clock tree pin, where the constraints      a pin over the limit
                           set ``set_max_transition -clock_path``
``check-scan-shift``       a shift through every chain of both levels' netlists    a lost or inverted bit, a wrong length
``check-xprop``            four-state simulation of RTL and netlists               an unknown control output after reset
``check-targets``          SLVT share, utilization, channels, outline, IR split    a target missed or a figure missing
========================== ======================================================= ==========================================

Each target has a twin with the suffix ``-fault``, which breaks one input on
purpose and passes only when the check fails on it.

1 Timing across both levels
===========================

1.1 Flat timing
---------------

OpenSTA (``sta``) reads the cluster's final netlist and the tile's, links
``cta_cluster`` with all eight ``cta_tile`` instances as the tile's netlist, and
reads the cluster's parasitics and the tile's parasitics once for each
instance (``read_spef -path u_tileN``). Each session holds one mode and one
corner, because a generated clock's latency mixes corners when several are
loaded. The sessions are func and shift at SS, with setup and hold judged,
and func and shift at FF, with hold judged. The cells are read with the
Liberty of the corner in all three Vt flavours, and the SRAM with its only
(typical) view.

The cluster constraints are read as they stand, with ``SIGNOFF_MODE`` set to
the session's mode. Two additions are made, for the following reasons.

- The SRAM arcs get the 10% early and late derate of the tile constraints,
  because the cluster constraints name no SRAM.
- The SE pin of each ICG is held at 0 ahead of the constraints. OpenSTA
  passes no rising edge through an ICG whose SE is held at 1, so in shift
  mode the registers behind a gate would otherwise be left unclocked. The
  gate enables are then timed as gating checks, which shift mode does not
  need.

The report gives setup WNS and TNS, hold WNS and TNS and the count of
unconstrained endpoints for each session. The five worst paths of each clock
group are kept in ``paths.rpt`` beside it.

1.2 Tile port budgets
---------------------

The tile is signed off with the input and output delays of its sign-off
configuration, which must hold in all eight placements. For each pin of each
instance, the flat sessions record the worst late and early arrival at the
pin and the worst required time, and the mean clock arrival at the
instance's own registers. Times count from the launching clock edge.

The time that the cluster spends outside the tile is taken as follows.

======== ======= ===============================================================
pin      check   time outside the tile
======== ======= ===============================================================
input    setup   latest arrival at the pin, less the mean clock arrival
input    hold    earliest arrival at the pin, less the mean clock arrival
output   setup   period plus mean clock arrival, less setup uncertainty and the
                 earliest late required time at the pin
output   hold    latest early required time at the pin, less the mean clock
                 arrival and the hold uncertainty
======== ======= ===============================================================

The margin is the budget less that time for setup, and the time less the
minimum delay for hold. Setup is judged at SS and hold at SS and FF.
A pin is read at the cells on its net inside the tile, so the short wire
from the tile's edge to its first cell counts against the cluster. The
budgets are read from the tile's sign-off configuration, where for each key
the first ``[[timing.port]]`` entry that names the pin and the mode binds
(``ms_*`` 872 ps and other pins 667 ps in func mode, every pin 6 ns in
shift mode, and a minimum of 0 ps at every pin). The report
gives the worst margin of each instance by direction and check with its pin,
a table of the worst margin of each pin group (``ms_*``, scan and the other
north pins), and the pins without a timed path.

1.3 Record latency
------------------

All pairs of tiles must see one record latency, L = 3 cycles from the
``rec_out`` register to the ``rec_in`` register, so that records reach each
home in their order of generation. The check walks the cluster's final
netlist as a graph of Liberty cells. A register's D pin adds one stage.
Other register pins (scan input and enable, clock), clock gates and latches
end the walk, and a loop from a register back to itself is not counted. Both port registers lie in the tiles, so each
pair's latency is one more than the count of top-level registers between the
pins. The check then requires the following.

- All bits of all 64 pairs have latency 3.
- The stage B select of each home follows the grant of each tile by the
  same count, 4 registers from the grant register to ``rec_in``: 2 in the
  tile from grant to ``rec_out`` and 2 in the cluster.
- The fewest registers from each tile's order event pins to each tile's
  grant pins are equal for all 64 pairs.

1.4 Clock tree slew
-------------------

Neither ``constraints/cta_tile.sdc`` nor ``constraints/cta_cluster.sdc`` sets
``set_max_transition -clock_path``. The check therefore reports that nothing
is measured and passes, and the clock slew of 60 ps at TT at the register
clock pins is held by sign-off alone. Once either file sets such a limit, the
check reads each level alone with its own constraints in func and shift mode
at SS, TT and FF, takes the limit as the constraints apply it, and compares
the slew at each pin of the clock network (buffers, gates, muxes and clock
pins) with it.

1.5 Inputs
----------

Each input is a make variable, with the routed levels as default. The main
ones are listed below.

============================ ==================================================================
variable                     default
============================ ==================================================================
``TIMING_TILE_NETLIST``      ``build/cta_tile/results/asap7/cta_tile/base/6_final.v``
``TIMING_CLUSTER_NETLIST``   ``build/cta_cluster/results/asap7/cta_cluster/base/6_final.v``
``TIMING_TILE_SPEF_SS``      ``build/cta_tile/views/cta_tile_ss.spef`` (also ``_TT``, ``_FF``)
``TIMING_CLUSTER_SPEF_SS``   ``build/cta_cluster/results/asap7/cta_cluster/base/6_final.spef``
``TIMING_TILE_LIB_SS``       ``build/cta_tile/views/cta_tile_ss.lib`` (also ``_TT``, ``_FF``)
``FLAT_SDC``                 ``constraints/cta_cluster.sdc``
``BUDGET_LIMITS``            ``signoff/cta_tile.toml``
``RECORD_NETLIST``           the cluster netlist
``SLEW_TILE_SDC``            ``constraints/cta_tile.sdc``
``SLEW_CLUSTER_SDC``         ``constraints/cta_cluster.sdc``
``TIMING_PARASITICS``        ``extracted``
============================ ==================================================================

With ``TIMING_PARASITICS=estimated`` the checks read the placed databases
instead (``TIMING_TILE_ODB`` and ``TIMING_CLUSTER_ODB``, by default each
level's ``3_place.odb``). Netlists are written from them and parasitics are
estimated from placement, and the clocks are ideal. Figures from such a run
are estimates.

1.6 Fault twins
---------------

Each twin runs its check on a broken copy of one input, as listed below.

================================ ==============================================================
target                           broken input
================================ ==============================================================
``check-flat-timing-fault``      the cluster constraints with a 711 ps core clock in func mode,
                                 func at SS only
``check-port-budgets-fault``     the tile's sign-off configuration with every func budget at
                                 100 ps
``check-record-latency-fault``   the cluster netlist with the stage B register in front of
                                 one ``rec_in_data`` bit of tile 2 replaced by an inverter
``check-clock-slew-fault``       both constraint files with a 1 ps limit on every clock path
================================ ==============================================================

1.7 Results on the placed databases
-----------------------------------

The checks were run with ``TIMING_PARASITICS=estimated`` on the placed tile
and the placed cluster, before either level had a clock tree or routing.
All figures below are estimates with ideal clocks.

========================== ======= ===========================================================
check                      result  figures
========================== ======= ===========================================================
flat timing, func SS       fail    setup WNS -1,447.8 ps, TNS -12,930 ps (32 endpoints),
                                   hold +30.3 ps
flat timing, func FF       fail    hold WNS -0.6 ps (24 endpoints, SRAM write data in the tiles)
flat timing, shift SS      pass    setup +2,949.4 ps, hold +30.3 ps
flat timing, shift FF      fail    hold WNS -0.6 ps (the same 24 endpoints)
port budgets, func SS      fail    worst setup margin -760.2 ps (``u_tile3`` ``scan_out``),
                                   -179.3 ps on the other north pins, -80.0 ps at ``ms_*``
port budgets, shift SS     fail    worst setup margin -871.2 ps (``u_tile3`` ``scan_out``),
                                   -191.0 ps at ``ms_*``
port budgets, hold         pass    worst margin +0.1 ps at SS and +0.3 ps at FF (back row,
                                   ``rec_out_data``)
record latency             pass    L = 3 for all 64 pairs, grant to ``rec_in`` 4 stages, event
                                   to grant 3 stages for all 64 pairs
clock slew                 pass    no clock path limit in either constraint file
========================== ======= ===========================================================

The worst setup path of func mode runs from the ``scan_in`` ports into the
scan inputs of the crossbar registers, whose net has a 4.3 ns slew at
placement. The next ones run from a tile's last scan flop to the cluster's
``scan_out`` port (556 ps output delay in func mode). The back-row tiles
(``u_tile4`` to ``u_tile7``) miss the ``ms_*`` output budget by about 80 ps.
In shift mode the cluster's 5 ns port budget and the tile's 5 ns budget
both apply to pins joined only by buffers and wire, so no top-level path can
meet both. All four fault twins failed their check as required.

2 Simulation and targets
========================

2.1 Scan shift
--------------

Every flip-flop of both levels is an ASAP7 ``SDFH`` scan flop. It stores
``SI`` while ``scan_en`` is high and drives only ``QN``, so every flop
inverts the bit that it passes on, and a chain of odd length delivers its
input inverted. The tile has four chains from ``scan_in[i]`` to
``scan_out[i]``. Cluster chain j passes through top-level flops with chains
0 and 1 (even j) or 2 and 3 (odd j) of tile j / 2 among them, with the
tile's netlist inside.

``make check-scan-shift`` simulates the final netlist of each level in
Verilator, with cell models read from the kit's slow Liberty, a model of the
``ICG`` clock gate, to which Liberty gives no function, and the SRAM model of
the project. ``scan_en`` is held high, so every clock gate is open, and
``axi_phase`` toggles as in functional mode. A random bit enters each chain
in every cycle. A chain is aligned when 48 bits at its output match a
stretch of its input, and it passes when the next 256 bits match too. Its
length is the distance between the two in cycles. The check fails when any
of the following holds:

- A chain never aligns, because its output is stuck or its bits are lost.
- A chain loses alignment after it was confirmed.
- The polarity of a chain does not follow its length.
- A chain's length differs from the chain list that the flow writes beside
  each level's results (``scan_chains.txt``).
- The lengths of all chains do not add up to the number of flip-flops in
  the netlists.

The simulation stops once every chain is confirmed, or after as many cycles
as the level has flip-flops.

2.2 Four-state simulation
-------------------------

``make check-xprop`` runs the cluster in Icarus Verilog, first as RTL and
then as the final netlists of both levels with the same cell models. Both
resets are held for 20 clk cycles from power-up and then released. The
testbench reads the ``ID`` register, enables the interrupt, writes ``SEED``,
``BASE`` and ``START`` to every tile and polls ``STATUS`` while the tiles
store their image and run random traffic. Each mesh stop returns eight
request credits, then one for each request, and answers every request after
four to eight cycles with zero load data, so the homes count errors and the
status path is exercised. The run ends with a ``STOP``.

Icarus does not parse concurrent assertions with implication and ``$past``,
such as the crossbar's, so the RTL run reads copies of the sources from which
each ``assert property`` statement is removed (five in ``cta_xbar.sv`` and
``cta_xbar_fifo.sv``); the report counts them, and a statement that is left
in fails the check. The sign-off bench runs those assertions.

From the release of the resets on, the outputs below are sampled at every
falling clk edge. Any X or Z fails the check, as does a register access
that stalls or a run in which no tile sends a request.

=============================================== ===============================
outputs                                         sampled
=============================================== ===============================
``status``, ``irq``                             every cycle
``s_axi_awready``, ``wready``, ``bvalid``,      every cycle
``bresp``, ``arready``, ``rvalid``, ``rresp``
``ms<i>_req_valid``, ``ms<i>_rsp_credit``       every cycle
``s_axi_rdata``                                 while ``s_axi_rvalid`` is high
``ms<i>_req_data``                              while ``ms<i>_req_valid`` is high
=============================================== ===============================

The RTL runs 3,000 cycles and the netlists 600 (``XPROP_CYCLES``,
``XPROP_NETLIST_CYCLES``).

2.3 Targets
-----------

``make check-targets`` reads the final database of each level in OpenROAD,
and the report of a whole sign-off run of each level, for the targets that
the sign-off command does not judge. The limits are the following.

========================== ================= =====================================
target                     limit             measured as
========================== ================= =====================================
SLVT share of cells        28% a level       ``*_ASAP7_75t_SL`` cells over all
                                             cells, without fill, decap, taps
                                             and macros
tile start utilization     53% (within 1)    synthesized cells and SRAMs over the
                                             final core
tile final utilization     reported          cells, taps and SRAMs over the core
channels between tiles     12 um             facing edges of neighbouring tiles,
                                             in a row and between the rows
outline                    2:1 (within 10%)  die width over height, with two rows
                                             of four tiles
static IR drop             tile 1%, top 2%,  ``ir_drop_pct`` of each level's
                           3% together       sign-off report
========================== ================= =====================================

A missing figure fails, so a sign-off report from a partial run, or one in
which the ir check could not run, fails the IR rows.

2.4 Fault runs
--------------

Each check has a twin that passes only when the check fails on a planted
fault, as listed below.

========================== ====================================================
target                     fault
========================== ====================================================
check-scan-shift-fault     one scan link in the middle of a chain reads a
                           constant, in a copy of each level's netlist
check-xprop-fault          the tile status registers of the configuration net
                           are forced to X for four cycles in the RTL run
check-targets-fault        tile 1 is moved 6 um east in a copy of the cluster
                           database, which widens its west channel to 17.9 um
========================== ====================================================

2.5 Results
-----------

The checks were first run on the databases that existed before routing: the
tile after global routing (``5_1_grt.odb``) and the cluster after placement
(``3_place.odb``), each written out as a netlist, with the chain lists that
the flow wrote beside them and the tile's synthesized database. The results
are given in the table below.

========================== ======= ===================================================
check                      verdict figures
========================== ======= ===================================================
scan shift, tile           pass    four chains of 2,346, not inverted, hold all 9,384
                                   flops and match the list
scan shift, cluster        pass    11 chains of 5,287 (inverted) and five of 5,288
                                   hold all 84,597 flops (9,525 top-level and
                                   8 x 9,384) and match the lists, the lockup latch
                                   of chain 0 included
four-state, RTL            pass    3,270 cycles and 5,933 requests, no unknown output
four-state, netlists       pass    850 cycles and 1,096 requests, no unknown output
SLVT share                 pass    tile 0.63%, cluster 0.18%
tile start utilization     fail    54.57% (11,869 um2 of synthesized cells and SRAMs)
tile utilization           shown   61.93% after global routing
channels                   pass    11.872 um in the rows, 11.910 um between them
outline                    pass    747.792 x 366.12 um, 2.042 to 1
static IR drop             fail    no whole sign-off run of either level exists yet
========================== ======= ===================================================

The start utilization is above the 53% of the floorplan, because synthesis
now gives 11,869 um2 against the 11,564 um2 from which the outline was
derived.

Every fault run failed its check as intended, as listed below.

========================== ======= ===================================================
fault run                  verdict figures
========================== ======= ===================================================
check-scan-shift-fault     pass    tile chain 0 stuck at 0 and cluster chain 4 stuck
                                   at 1, each level one chain short of its flops
check-xprop-fault          pass    ``status`` and ``irq`` unknown in five cycles
check-targets-fault        pass    17.872 um between ``u_tile0`` and ``u_tile1``
========================== ======= ===================================================

On the routed levels (tile-r7 and cluster run cl-r8, commit 3246d26, with
the scripts of commit 3767c3c and the assertion copies above), every check
ran; the results are below. The static drop comes from the sign-off runs
so_tile5 and so_cl4.

========================== ======= ===================================================
check                      verdict figures
========================== ======= ===================================================
record latency             pass    L = 3 for all 64 pairs, grant and event paths equal
scan shift, tile           pass    four chains of 2,346 hold all 9,384 flops
scan shift, cluster        pass    16 chains hold all 84,597 flops
four-state, RTL            pass    3,270 cycles and 5,933 requests, no unknown output
four-state, netlists       pass    850 cycles and 1,096 requests, no unknown output
flat timing                fail    func SS setup -733.1 ps, hold -279.9 ps; func FF
                                   hold -320.8 ps; shift SS hold -279.9 ps; shift FF
                                   hold -320.8 ps
port budgets               fail    58 negative margins; worst input setup -459.4 ps,
                                   worst output hold -327.2 ps at FF
clock slew                 pass    no clock-path limit in either level's constraints
SLVT share                 pass    tile 0.76%, cluster 1.77%
tile start utilization     pass    53.02%
tile utilization           shown   60.52% routed
channels, outline          pass    11.872 and 11.880 um; 2.004 to 1
static IR drop             fail    tile 0.216%, cluster 13.125%, both 13.341%
check-xprop-fault          pass    ``status`` and ``irq`` unknown (RTL with copies)
========================== ======= ===================================================

The simulation treats the gated ``clk_axi`` as arriving with ``clk``, so a
hold race between the two clocks on a chain is not seen here. Shift timing
is judged by the sign-off command in the ``shift`` mode. Verilator takes about
half an hour to build the cluster's bench, and the fault run builds it again.

3 Build with the forwarding change
==================================

``make signoff`` runs every check a second time, on the tile with the
forwarding change and the top level that holds it, and fails when either
build fails a check. The target ``check-<name>-eco`` runs ``check-<name>``
with the inputs of that build, and ``check-<name>-fault-eco`` runs the fault
twin on them, for each of the seven checks. Their reports are written under
``build/checks/eco/<name>/``, so the two builds never overwrite each other's.
Only the cell models in ``build/checks/cells/`` are shared.

The inputs of both builds are listed below. ``<tile>`` stands for
``results/asap7/cta_tile/base`` and ``<top>`` for
``results/asap7/cta_cluster/base`` in the build folder named.

=========================== ======================================== ============================================================
input                       frozen build                             build with the forwarding change
=========================== ======================================== ============================================================
tile netlist                ``build/cta_tile/<tile>/6_final.v``      ``build/cta_tile_eco/<tile>/6_final.v``
tile Liberty and parasitics ``build/cta_tile/views/``                ``build/cta_tile_eco/views/``
tile database               ``build/cta_tile/<tile>/6_final.odb``    ``build/cta_tile_eco/<tile>/6_final.odb``
cluster netlist             ``build/cta_cluster/<top>/6_final.v``    ``build/cta_cluster_eco/<top>/6_final.v``
cluster parasitics          ``build/cta_cluster/<top>/6_final.spef`` ``build/cta_cluster_eco/<top>/routed_timing_func_slow.spef``
cluster database            ``build/cta_cluster/<top>/6_final.odb``  ``build/cta_cluster_eco/<top>/6_final.odb``
tile port budgets           ``signoff/cta_tile.toml``                ``signoff/cta_tile_eco.toml``
RTL of the four-state run   ``rtl/``                                 ``build/eco/rtl/``
sign-off reports            ``build/signoff/cta_tile/`` and          ``build/signoff/cta_tile_eco/`` and
                            ``build/signoff/cta_cluster/``           ``build/signoff/cta_cluster_eco/``
scan chain lists            ``scan_chains.txt`` of each level        those of the frozen build
tile synthesized database   ``build/cta_tile/<tile>/1_synth.odb``    that of the frozen build
=========================== ======================================== ============================================================

The top level of the forwarding change keeps its routed database, and its
parasitics are the extraction that its routed timing step writes from that
database. ASAP7 has one set of extraction rules, so that file serves every
corner and mode. The change writes no scan chain list and no synthesized
database. Its netlists are therefore held to the frozen levels' chain lists,
and a flop that the change adds off the chains fails the flop count of
Section 2.1. The start utilization of Section 2.3 is that of the frozen tile,
whose floorplan the change keeps.
