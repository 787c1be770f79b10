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
