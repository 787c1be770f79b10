.. ============================================================================
.. tile-eco.rst
.. Forwarding change on the routed tile
.. ============================================================================

===========================
Forwarding ECO on the tile
===========================

1 Method
========

The change of spec Section 9 is made on the routed database of tile-r7 (the
tile that signs off in runs so_tile4 and so_tile5) by ``make tile-eco``. The
patched RTL (``make eco-rtl``) is synthesized with the tile's settings, and
``flow/cta_tile/eco_forward_cones.py`` compares it with the routed netlist on
16,384 simulated patterns, random, biased and with shared indices (random
patterns alone missed 31 real changes: SRAM address and write enable,
``stage1_read``, ``slot_valid[4]``). Each changed endpoint is first given an
existing net of the new value, or one new gate on existing nets; gates that
feed only changed endpoints are kept and their entering nets replaced (the
row-select rewire); the rest is copied from the new netlist, cut at every
net that the routed netlist already has. ``scripts/eco_equivalence.py``
then proves the patched netlist equal to the synthesized one (registers
paired by name, each register's input, clock-gate enable, SRAM input and
non-scan output, Yosys ``equiv_simple`` and ``equiv_induct``); endpoints that
fail take a copy of their whole cone in a second patch, whose proof must
pass. The proof says nothing of scan paths or timing.

The stage script (``flow/cta_tile/eco_forward.tcl``) removes the fillers,
applies the patch inside ``global_route -start_incremental`` and
``-end_incremental``, sweeps dead cells, places new cells in the reserve
beside the SRAM pins where it lies within 20 um of their pins, with every
other cell locked, destroys the wires of touched nets only, and routes them.

2 Run eco-t1
============

Run eco-t1 is the patch of commit 9ec8fd9's scripts, made in
``build/exp/eco_phys`` and copied into ``build/cta_tile_eco``. Its figures
are given below.

============================== ==============================================
figure                         value
============================== ==============================================
changed endpoints              475 (the proof finds the same 475 on the
                               frozen netlist)
cells added, removed           1,245 (810 copied, 342 row-select gates, 93
                               inverters), 718
rewiring                       248 entering nets replaced on 798 kept cells
                               (808 pins); 32 nets taken over by new drivers
first attempt, for comparison  1,805 added, 1,072 removed, every signal wire
                               routed again
new cells in the reserve       746 of 1,245; bands at 18.5% and 17.5%
                               density; largest move 4.5 um
nets rerouted                  3,020 touched, 1,807 wires destroyed
global route                   4,050 nets, 98,091 um, no overflow, about 20
                               minutes
proof                          patched netlist equal; frozen netlist fails
                               on 475 endpoints; a patch with one AND2 made
                               an OR2 fails on 2
============================== ==============================================

Detailed routing was stopped during pin access at the time limit of this
pass, so there is no routed ECO tile, no slack after the change, no GDS and
no views. An earlier patch, later found wrong by the proof, routed with
8,414, 1,401 and 1,246 markers after three rounds; where they lay was not
recorded. One full attempt crashed the global router (signal 11 in
``updateDirtyRoutes``) after about 20 minutes.

The SRAM paths of the frozen tile, timed at SS with extracted parasitics in
the flow's functional mode, have +55.6 ps to the merge (1,088 endpoints),
+99.3 ps to the compare (32) and +594.0 ps to capture (512); the whole tile
reads -3.4 ps there against sign-off's +9.1 ps. The same paths after the
change have not been timed.

``make tile-eco`` from the committed scripts (commit 7c6a051) made the same
patch again (1,245 cells added, 718 removed), its proof passed, and the
incremental global route of 3,706 nets ended without overflow (9.1% usage
overall). Its first round of detailed routing reached half of the tile with
4,191 markers and was stopped there at the end of this pass.

3 Sign-off run so_eco1
======================

``signoff run signoff/cta_tile_eco.toml -j 4`` on the unrouted state gave
SIGNOFF FAIL. Lock, size, design, bench (15 of 15), coverage and mutants
passed; the bench printed ``same_chunk_stalls`` 0 and 1,992 requests per
1,000 cycles, so the goal on ``bench_same_chunk_stalls`` (at most 0) holds,
while the outline goal could not be measured without a layout. Every check
of the layout, timing, decks, frozen, equiv, rtl, structure and crossings
failed for want of the ECO's ``6_final.odb``.

4 Detailed routing of the patch: runs eco-t1 and eco-t2
=======================================================

``make tile-eco`` (commit fbc3f05's scripts, 4 threads) ran run eco-t1's
patch to detailed routing again. Its rounds ended at the marker counts below
and it was stopped in the tenth round at 434. After the sixth and the ninth
rounds, 74% and 75% of the markers lay in one area of 20 by 10 um (x 110 to
130 um, y 100 to 110 um) beside the east SRAMs' pins, where the new cells had been legalized
against each other: end-of-line keep-outs and shorts on M2 at their pins.
Each round there took about 20 minutes on what was effectively one thread.

Run eco-t2 is the same patch with two sites of padding on each side of every
new cell before legalization (commit a12a62b); its new cells moved 1,921 um
in all (eco-t1: 1,330 um), at most 5.7 um, and 801 of the 1,245 stayed in
the reserve bands (eco-t1: 746).

====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
run    0      1     2     3     4     5     6     7     8     9     10    11
====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
eco-t1 12,968 2,609 1,991 1,039 780   660   553   493   448   --    --    --
eco-t2 11,572 1,723 1,431 491   173   106   33    13    6     5     5     0
====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Markers at the end of each round of detailed routing. Run eco-t2 ended
without markers after twelve rounds in 79 minutes on 4 threads, shared with
the top level's runs, and its antenna check found no violation. Its routed
database was moved into ``build/cta_tile_eco``, where the stage's later
steps (extraction, the SRAM paths, closing, checks) and the GDS ran by the
Makefile's own commands.

5 Run eco-t2 after routing
==========================

Run eco-t2's routed database went through the stage's later steps in
``build/cta_tile_eco``: extraction at SS, TT and FF, the frozen tile's SRAM
paths, the closing swaps (commit 406360f, after the first attempt stopped on
signal 11, see the commit), the checks at SS and FF, and the GDS. All
figures are the flow's, on extracted parasitics in the functional mode, one
corner a session.

============================== ================ ================
figure                         frozen (tile-r7) eco-t2
============================== ================ ================
setup at SS                    -3.4 ps          -616.0 ps
hold at SS, FF                 +17.1 ps, --     +17.1 ps, +4.9 ps
setup at FF                    --               +93.7 ps
SRAM to merge (1,088)          +55.6 ps         -122.8 ps
SRAM to compare (32)           +99.3 ps         -389.6 ps
SRAM to capture (512)          +594.0 ps        +316.2 ps
closing swaps                  --               290; SLVT 358 of 47,801 cells
                                                (0.75%)
router markers                 0                0
============================== ================ ================

The worst path (report of ``build/exp/eco_t2/path``) starts at the new
forward-select register u_home.stage1_forward[1], which drives the bypass
muxes of the whole row through a chain of three buffers left from the
frozen tile's placement repair (place7113, place7112, place7111, with 50,
121 and 110 loads and slews of 208 to 243 ps): 677 ps from the register's
clock pin to the first mux. The byte compare after the mux (XNOR, then
OR4, OR4, OR3, AO32, NAND2, AO221, NOR3, all x1) takes another 752 ps, its
NAND2 driving 20 fF at 288 ps of slew. The closing step only swaps the
threshold voltage of the change's own cells on paths under the margin, so
it could not reach the select's buffer tree or size the compare chain; the
patch needs its select buffered by fanout and its compare cells sized
before it can meet the period. The share of SLVT (0.75%) leaves room.

6 Sign-off run so_eco2
======================

``signoff run signoff/cta_tile_eco.toml -j 8`` on run eco-t2 (commit
406360f, 34 minutes) gave SIGNOFF FAIL with no failure outside the
pending rows but these: setup at SS -616.0 ps over 97 of 20,052 endpoints
(TNS -13.04 ns) and at TT -151.3 ps over 7, on the path of Section 5; slew
over 320 ps at 676 pins at SS (452 at TT, 438 at FF, worst 659 ps at
_49703_/B2) in both modes; no row for cta_tile_eco in runs/signoff.csv; and
the ``[frozen]`` exception ``FILLER*``, which matched no change and was
taken out of the configuration; ``--only frozen`` then passed (7 of 7). Every other check passed on the routed
change: lock, design, bench, coverage, mutants, size, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and the
goals (the outline's area and no same-chunk stall), each failing only on its
own pending row, which was then removed.

7 Setup closure: runs eco-t3 and eco-t4
=======================================

Run eco-t2's database showed why the change missed setup. The patch gives
each new load the frozen net of the same value whose driver lies nearest,
and for the two forward selects those were leaves of the frozen tile's
repair buffer trees (nets net7104, net7110 to net7112 and net7103 below
INVx6 _48224_, and net7114 to net7125 below INVx4 _48216_): the 512 bypass
muxes put about 276 new loads on each tree, 26 to 116 on a leaf. The issue
and stale selects took 11 to 85 on theirs. Of the 683 slew misses found on
that database, most lay on those leaves (net7104 168, net7116 150, net7410
78, net7413 45); the rest were frozen x1 gates of the merge driving the new
cells' long wires, which also took SRAM to merge from +55.6 to -122.8 ps.
The version compare's cells, each placed at the mean of the cells before
it, zigzagged 25 to 51 um between the SRAM stacks.

The patch step now, ahead of detailed placement and the incremental route:
moves every new cell to the mean of its neighbours twelve times over nets
of up to 16 pins before the move into the reserve; gives the new loads on
a frozen net that keeps frozen loads a net of their own, driven by a new
buffer beside the frozen driver (at the root of a buffer tree); gives a
select of more than 32 loads a tree of leaf buffers of up to 24 loads per
SRAM stack; and runs repair_design and repair_timing with every frozen cell
and net held and the wire estimate scaled by 1.5 (at that scale eco-t2
reads -564 ps at placement against -616 ps extracted, and the frozen tile
-74.7 ps against -3.4 ps). Run eco-t3 lacked the buffers at the new drivers
of nets into frozen registers, which eco-t4 adds. Figures are the flow's,
extracted, functional mode, one corner a session.

=================== ================ ========== ========== ==========
figure              frozen (tile-r7) eco-t2     eco-t3     eco-t4
=================== ================ ========== ========== ==========
setup at SS         -3.4 ps          -616.0 ps  -35.8 ps   -4.1 ps
setup at TT         --               -151.3 ps  +80.8 ps   +80.1 ps
hold at SS, FF      +17.1 ps, --     +17.1,     +17.4,     +17.1,
                                     +4.9 ps    +6.3 ps    +6.6 ps
SRAM to merge       +55.6 ps         -122.8 ps  +40.1 ps   +79.1 ps
SRAM to compare     +99.3 ps         -389.6 ps  +128.7 ps  +133.5 ps
SRAM to capture     +594.0 ps        +316.2 ps  +422.0 ps  +452.0 ps
=================== ================ ========== ========== ==========

Run eco-t4 (``make tile-eco`` at commit fcb2701's scripts, 51 minutes on 4
threads, 29 of them in detailed routing, 9.5 GB) added 1,907 cells (1,245
of the patch, 593 buffers beside frozen drivers, 29 leaf buffers, 4 driver
buffers, 36 of the repair) and removed 718; the repair resized 431 cells of
the change and the closing step swapped 2. SLVT cells are 683 of 48,463
(1.41%). Global routing took 4,357 nets without overflow, 1,812 wires were
destroyed, and detailed routing ended without markers after seven rounds
(9,651, 1,771, 1,409, 219, 41, 1, 0); the antenna check found none. 977 of
the new cells lie in the reserve bands. Its worst setup path at SS is the
frozen tile's own mesh-port path into u_port.response[85] (-3.4 ps in the
frozen tile); every endpoint of the change has +2.9 ps or more. The closing
step swapped _56375_, a frozen compare gate that the patch rewires, to its
LVT twin; sign-off's frozen check counts it as one resized cell.

8 Sign-off runs so_eco3 and so_eco4
===================================

``signoff run signoff/cta_tile_eco.toml -j 4`` on eco-t4 (run so_eco3) gave
setup +8.0 ps at SS, +87.3 ps at TT and +129.9 ps at FF, hold +17.1, +10.8
and +6.6 ps, and no slew over the limit (worst 298 ps at SS); the frozen
check passed 7 of 7 (1,907 added, 718 removed, 1 resized, 0 moved). It
failed only on the pending rows of slack and electrical, which no longer
had a failure under them and were removed.

``signoff run signoff/cta_tile_eco.toml -j 8 --record`` at commit fcb2701
(run so_eco4, 34 minutes) then gave SIGNOFF PASS for cta_tile_eco: 29
checks passed (antenna, rebuilt, levels and faults not applicable), setup
+8.0 ps at SS and hold +6.6 ps at FF, no same-chunk stall, and its figures
are in ``runs/signoff.csv``.

9 eco-t5: the change on tile-r9
===============================

After the build folder was lost with its machine, ``make tile-eco`` ran
the change again on tile-r9, the tile rebuilt from the committed files on
a second machine (run eco-t5, commit 170a83a, 4 threads). The patch added
1,245 cells, moved 808 input pins on 798 cells and removed 718 dead cells.
Its detailed route stopped in its first round on a pin without access:

.. code-block:: text

   ECO route: round 1 access 1 {u_home.buffer_data\[0\]\[217\]$_DFFE_PP_}

The route was run again in the same session with the wires of that
flip-flop's four signal nets destroyed (``flow/lib/eco_route.tcl``), and
that second route ended its 64 rounds with the detailed router counting
1,619 markers on 933 nets, VDD and VSS among them; the step does not stop
on markers, and no further route followed. Its checks, one corner a
session, read setup -2.3 ps at SS and hold +4.0 ps at FF.

The whole sign-off run (``signoff run signoff/cta_tile_eco.toml -j 4
--record``, run so_eco5) then passed, its routing check finding 0
violations, 0 shorts and 0 opens and its drc deck passing, and wrote the
change's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cta_tile_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

======================== ==========================
figure                   value
======================== ==========================
setup slack SS, TT, FF   +7.9, +89.2, +129.2 ps
hold slack SS, TT, FF    +15.4, +10.7, +4.0 ps
shift setup slack SS     +3.63 ns
clock slew at TT         28.7 ps (limit 60)
port skew                51.4 ps (limit 55.5)
power, IR drop           27.7 mW, 0.21%
cell area                7,410 um2
utilization              61.2%
same-chunk stalls        0
======================== ==========================

The router's 1,619 markers and sign-off's 0 have not been reconciled. The
router's report of that route (``6_eco_forward_drc.rpt`` in the change's
build folder) lists 839 end-of-line keep-outs, 422 shorts, 216 end-of-line
spacings, 114 metal spacings, 21 cut spacings, 4 cut shorts and 3
rechecks, 1,377 of them on M2 and 46 naming VDD or VSS; the database was
not checked again by the router's own rule check. This stands as an open
weakness of the change's route step on tile-r9: the route that the step
runs again in the same session after a stop is not trusted, since the
tile's hold ECO saw the same (``runs/tile-route.rst`` Section 5).

10 eco-t6: the route step in attempts
=====================================

The change's route step now routes once a session (commit 3188ca4,
``flow/lib/eco_attempt.tcl``): a route that stops on a pin without access,
or ends with markers, writes the nets that it names and asks make for
another attempt, which starts from the frozen tile again in a new session
and destroys those nets' wires too. ``make tile-eco tile-eco-views`` on
tile-r9 (run eco-t6, 4 threads, 45 minutes beside the top level's route)
made the same patch as eco-t5 (1,245 cells added, 808 input pins moved on
798 cells, 718 dead cells removed). Its first two attempts stopped in pin
access, each on the scan input of one write-buffer flip-flop that the
change does not touch, and the third routed clean:

.. code-block:: text

   ECO attempt 1 of 4: access 1 {u_home.buffer_data\[0\]\[217\]$_DFFE_PP_}
   ECO attempt 2 of 4: access 1 {u_home.buffer_data\[0\]\[878\]$_DFFE_PP_}
   ECO attempt 3 of 4: 8 nets named by earlier attempts
   markers after each round: 9525 1602 1259 77 8 2 1 1 0
   ECO attempt 3 of 4: clean 0

The flow's checks, one corner a session on extracted parasitics, read
setup -2.1 ps at SS (``u_port.response[136]``; the frozen tile reads
-0.6 ps there) and hold +19.0 ps at SS and +3.8 ps at FF. The SRAM paths
at SS have +88.5 ps to the merge, +103.4 ps to the compare and +450.9 ps
to capture (frozen tile: +63.0, +109.2 and +596.8 ps).

The whole sign-off run (``signoff run signoff/cta_tile_eco.toml -j 3``,
run so_eco6, commit 3188ca4, 36 minutes) passed, without ``--record``, so
the change's rows of ``runs/signoff.csv`` are still so_eco5's:

.. code-block:: text

   SIGNOFF PASS cta_tile_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

======================== ==========================
figure                   value
======================== ==========================
setup slack SS, TT, FF   +5.7, +90.7, +128.5 ps
hold slack SS, TT, FF    +18.3, +11.4, +3.8 ps
shift setup slack SS     +3.64 ns
clock slew               27.4 ps (limit 60)
port skew                52.0 ps (limit 55.5)
power, IR drop           27.7 mW, 0.21%
cell area                7,410 um2
utilization              61.2%
router markers           0 (sign-off's routing check: 0)
same-chunk stalls        0
======================== ==========================

The router's count and sign-off's now agree, which closes the discrepancy
of Section 9. The mutant draw of the changed tile leaves the same seven
survivors as so_eco5: 15, 18, 25, 26 and control 103, whose reasons are
those of the frozen tile's draw in ``runs/bench-mutants.rst`` Section 3,
and control 105 (``place_count[h] != '0`` stuck at 0 in the idle logic of
``cta_rec_source.sv``) and control 107 (``commit_event`` inverted in the
row-age logic of ``cta_home.sv``), which no run of the testbench shows and
which have no better test yet.

11 eco-t7: the change on tile-r11
=================================

The forwarding change on tile-r11, the tile with the mended RTL and the
872 ps mesh-stop budget (``make tile-eco tile-eco-views``, commit 08f7a66,
4 threads). The patch added 1,231 cells, moved 865 input pins on 850
cells and removed 707 dead cells. Three route attempts stopped on a pin
without access (``u_home.row_age[1][426]``, ``u_home.buffer_data[0][840]``
and ``u_home.buffer_data[0][212]``), each naming four nets for the next,
and the fourth ended clean. The stage's checks, one corner a session:

.. code-block:: text

   frozen (slow): setup 16.6 ps, hold 11.4 ps
   check_slow (slow): setup -6.5 ps, hold 12.0 ps
   check_fast (fast): setup 105.3 ps, hold 0.3 ps

Sign-off on eco-t7 (run so_eco7, 4 cores) was stopped after 20 minutes,
when the machine had 5 GB of its memory left beside a CI run and the top
level's route; it had reached two failures:

.. code-block:: text

   FAIL  frozen  5 of 7 items passed
         fail placement: 562 changes: _42591_ (removed), _42855_ (removed), ...
         fail listed: 573 frozen.except names that match no change
   FAIL  slack   35 of 36 items passed
         fail setup/func/SS: -0.006528 ns, u_home.buffer_floor[0][11]$_DFFE_PP_/QN
         to u_home.u_count.result_byte_unverified[15]$_DFF_P_/D

The frozen list in ``signoff/cta_tile_eco.toml`` names the cells that the
change removed from tile-r9, and the rebuilt tile's cells have other
names. The ECO stage prints only the count of the cells it removes, so the
list cannot be copied again from the patch until the stage writes their
names. The setup miss is one endpoint of the change's own compare logic,
already SLVT up to its driver, and is the same in the stage's check.
Both stand in ``signoff/pending``. The whole sign-off ran again on the same
layout beside the tile's sign-off and the top level's detailed route (run so_eco8, 4
cores, 55 minutes), with the bench of commit 08f7a66:

.. code-block:: text

   FAIL  record       17 of 18 items passed
         fail wire_length_um: 3.5574e+05, recorded as 3.6542e+05 (within 7.31e+03)
   SIGNOFF FAIL cta_tile_eco (not signed off): 27 passed; failed: record; open: frozen, slack

Every other group passed, bench, gatesim, mutants, coverage, drc and lvs
among them, with 0 same-chunk stall cycles in the bench. The wire length
is 2.6% below the row of so_eco5, which a run with ``--record`` renews once
frozen and slack are closed; it stands in ``signoff/pending`` too.
