.. ============================================================================
.. tile-route.rst
.. Tile runs from placement to GDS
.. ============================================================================

==========================
Tile, clock tree to GDS
==========================

1 Runs
======

All runs used 8 threads. The first three stopped or were rebuilt, and each
fix went into the next run. Run tile-r4 is the tile that the top level and
the sign-off run use (commit 6faaa2b).

1.1 tile-c1: setup repair on the scan enable
---------------------------------------------

The first clock tree run had scan chains stitched after global placement
(four chains of 2,346 flip-flops). Setup repair after the tree started at
-199.9 ps on 5,691 endpoints, all SE pins fed from ``scan_en``, and stalled
at -83.8 ps. Sign-off holds ``scan_en`` by case analysis in both modes, so
these paths exist only in the flow, which now cuts them after reading the
constraints. Shift paths into SI keep their checks.

1.2 tile-c2: hold repair out of buffers
---------------------------------------

With a 20 ps hold margin, repair stopped at its buffer limit:

.. code-block:: text

   Found 7480 endpoints with hold violations
   Inserted 8916 hold buffers
   [ERROR RSZ-0060] Max buffer count reached

The worst misses at FF were the SRAM write data, because the SRAM clock
pins hung on leaves up to 42 um away and were clocked 50 ps after the
launching flip-flops, and the SRAM asks for 50 ps of hold. Each SRAM clock pin
now has a BUFx12 of its own fed from the net above its nearest leaf, the
margin is 8 ps and the HB delay cells are allowed for hold repair. Run tile-c3
then needed 3,511 hold buffers.

1.3 tile-r3: two markers at the SRAM joints
-------------------------------------------

Global routing had no overflow (M2 43.2%, M3 43.9%, M4 22.8% usage) and
detailed routing ended with two markers that no routing could clear:

.. code-block:: text

   Viol/Layer M4, Metal Spacing 2

Both lay where the two SRAMs of a stack abut. The lowest read pin of the
upper SRAM lies 48 nm above the lower SRAM's M4 obstruction, where wide M4
needs 72 nm. The floorplan now places the SRAMs of each stack one M4 pitch
apart, and the tile was rebuilt.

1.4 tile-r4: the tile as used
-----------------------------

Run tile-r4 rebuilt the tile from synthesis. Detailed routing went from 17,148
violations after the first pass to 0. An ECO stage on the routed database
then swapped 114 cells to another threshold voltage, which needs no new
routing, before the GDS was written.

================ =========== =========== ========== ======================
stage            setup (ps)  hold (ps)   cells      note
================ =========== =========== ========== ======================
place            +21.3       -1.8        40,564     ideal clocks
clock tree       +9.1        -15.1       46,872     4,069 hold buffers
global route     +7.6        -8.1        --         no overflow
final            +9.3        -10.4       --         per-corner SPEF
ECO              +3.1        +1.3        47,123     114 Vt swaps
================ =========== =========== ========== ======================

Setup is at SS and hold at FF, as the flow measures them with both corners in
one session. The stages took 55 minutes, of which detailed routing took 19.

2 Sign-off
==========

The whole sign-off run on tile-r4 (``signoff run signoff/cta_tile.toml``)
ended SIGNOFF FAIL, with 24 checks passed and gatesim, structure, slack and
record failed. Its figures were as follows.

======================== ==========================
figure                   value
======================== ==========================
setup slack SS, TT, FF   +9.3, +99.2, +135.5 ps
hold slack SS, TT, FF    +2.2, +2.7, -6.2 ps
clock slew at TT         32.2 ps (limit 60)
port skew                40.8 ps (limit 55.5)
clock latency, skew      413 ps, 90.1 ps
router markers           0
power, IR drop           27.5 mW, 0.24%
utilization              62.2%
wire                     340,127 um, 494,830 vias
======================== ==========================

Sign-off times each corner in a session of its own, and with only the fast
corner loaded the mean clock arrival that the port budgets count from moves
about 7 ps against the flow's two-corner session. The flow therefore saw
+1.3 ps where sign-off sees -6.2 ps on 53 mesh-stop response input
registers. The constant record bit ``rec_out_data[6]`` is now listed as an
allowed constant output, and the gatesim failure comes from the crossbar's
own assertions at a random start (see ``signoff/pending``).

A second whole run on the same tile with ``--record``, after these entries
(commit 6faaa2b with these two entries, run so_tile), ended as follows and wrote the tile's row of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN cta_tile (not signed off): 25 passed; open: gatesim, slack;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 tile-r5: hold ECO with one corner a session
=============================================

The hold ECO stage (``flow/cta_tile/eco_hold.tcl``, commit a2388c8) runs each
step in a session with one corner loaded, as sign-off does. It found the 53
misses at FF, swapped 114 cells to a slower threshold voltage, added 85 delay
cells (83 HB1xp67, 2 HB2xp67) with incremental global and detailed routing
(78 violations after the first pass, then 0), and swapped 24 cells back to a
faster threshold voltage to restore setup. The stage took about 16 minutes
on 4 threads, of which the incremental detailed route took 14. That route
ran with 4 threads, where make runs it with 8, so a rebuild may route the 85
nets differently.

A whole sign-off run on the result (``signoff run signoff/cta_tile.toml
--record``, run so_tile2) ended as follows.

.. code-block:: text

   SIGNOFF OPEN cta_tile (not signed off): 26 passed; open: gatesim;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============== ============= =============
corner         setup (ps)    hold (ps)
============== ============= =============
SS             +8.1          +14.2
TT             +90.8         +11.7
FF             +134.5        +1.0
============== ============= =============

The FF hold of +1.0 ps (``u_port.response[125]``) is below the 5 ps aimed
at, because these mesh-stop input paths have only 13 to 32 ps of setup at
SS, and flat timing of both levels has read hold inside a block 4 to 6 ps
worse than the block alone. Clock slew at TT is 32.2 ps, port skew 40.4 ps,
IR drop 0.24%, and there are 0 router markers, 47,208 placed cells and 62.3%
utilization.

4 tile-r6 and tile-r7: the outline of RTL freeze
================================================

Run tile-r6 rebuilt the tile from synthesis with the outline derived at RTL
freeze, 170 x 135.54 um (commit c1bcc07), and the tile's shift budget of
6 ns. Synthesis gave the same netlist as before, byte for byte, once the
assertions were dropped ahead of optimization. All stages took 50 minutes
on 8 threads, of which detailed routing took 14.

================ =========== =========== ========== ======================
stage            setup (ps)  hold (ps)   cells      note
================ =========== =========== ========== ======================
place            +31.1       -1.4        40,493     ideal clocks
clock tree       +10.6       -8.6        46,999     4,271 hold buffers
global route     +7.7        -0.3        47,205     no overflow
final            -10.8       +3.3        --         per-corner SPEF
ECO              +3.0        +3.3        --         43 Vt swaps
hold ECO         +9.1        +7.0        --         31 swaps, 70 delay cells
================ =========== =========== ========== ======================

The whole sign-off run on tile-r6 (run so_tile3) ended SIGNOFF FAIL with 26
checks passed, and gatesim among them now that the crossbar's assertions
wait for reset. Only electrical failed:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst _44134_/A2 0.3367 ns (at most 0.32)

All eight pins lie on the output net of one write-buffer flip-flop
(``u_home.buffer_floor[0][6]``). The ECO stage now swaps the driver of every
net over the slew limit to its faster twin, and run tile-r7 repeated the
final stages from the same routed database with that step (commit a3cdf13).
It swapped that flip-flop to LVT and left no slew violation.

The whole sign-off run on tile-r7 (``signoff run signoff/cta_tile.toml
--record``, run so_tile4) passed, and wrote the tile's row of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cta_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

======================== ==========================
figure                   value
======================== ==========================
setup slack SS, TT, FF   +9.1, +88.0, +129.1 ps
hold slack SS, TT, FF    +15.9, +10.5, +7.0 ps
shift setup slack SS     +3.64 ns
clock slew at TT         27.4 ps (limit 60)
port skew                51.6 ps (limit 55.5)
clock latency, skew      426 ps, 98.3 ps
router markers, DRC      0, 0
power, IR drop           27.5 mW, 0.22%
placed cells             47,275
utilization              60.5%
wire                     339,841 um, 493,275 vias
======================== ==========================

The SRAMs have typical-only views, so the slack on their paths, the power
and the drop are estimates.

5 tile-r8 and tile-r9: the tile rebuilt on a second machine
===========================================================

The build folder was lost with the machine it was on, and ``make
tile-views`` rebuilt the tile from synthesis on a second machine of the
same kind, with the same tools by name (run tile-r8, commit 546fff5, 8
threads). Synthesis to placement took 10 minutes, and the stages up to the
hold ECO 36 minutes. The result is not tile-r7's: the final stage's ECO
made 46 swaps (43 in tile-r6), and the hold ECO planned 97 endpoints under
its 7 ps margin, swapped 30 cells (31) and kept 69 delay cells (70). Its
route step then stopped in the detailed router's second round, after the
first had left 6 markers:

.. code-block:: text

   [ERROR DRT-1231] Pin u_home.row_age\[1\]\[192\]$_SDFFCE_PN0P_/SE does not have access point

Four routes of that step's database in scratch sessions followed, each
with the same 69 delay cells:

================================================ ==============================
change                                           result
================================================ ==============================
that pin's net (the scan enable) without wire,   6 markers after 64 rounds
routed again in the same session
one free site on either side of each delay cell  DRT-1231 again; 7 markers
                                                 after routing again
every wire destroyed, routed from the guides     6 markers after 64 rounds
each delay cell half a micron beside its         DRT-1231 again; 6 markers
flip-flop, in its row                            after routing from the guides
================================================ ==============================

Every marker lay on the net of a delay cell or on a net beside one:
shorts of the scan-enable nets net7874 and net7665 on M2 to the nets of
delay cells on the scan inputs of ``u_home.buffer_clamp_last[0][8]`` and
``u_home.u_queue.slot_data[2][136]``, and an M2 spacing between
``_01470_`` (the input of the delay cell on the scan input of
``u_home.buffer_data[0][276]``) and ``_32102_`` at the pins of ``_61315_``.
A first version that routed again in one session, taking back the delay
cells on the markers' nets each round, crashed the router in its third
route (signal 11 in ``FlexDR::guideTilesFlow``).

The route step now routes once a session (commit 170a83a,
``flow/lib/eco_route.tcl``). When the router stops on a pin without access
or ends with markers, the delay cells within 3 um of that pin's cell or on
a marker's net are named, their endpoints are written to an exclusion
list, and make runs the step again from the same database without them,
at most four times. Run tile-r9 (``make tile-views`` at that commit)
repeated tile-r8 up to the route step; its first attempt named the delay
cells on the scan inputs of ``u_home.buffer_data[0][276]`` and
``u_home.buffer_clamp_last[0][8]``, whose hold at FF was 5.12 and 6.82 ps
before the ECO, and its second attempt, with 67 delay cells, routed without
markers in 4 rounds. The step's checks, one corner a session on the
extracted routes:

.. code-block:: text

   ECO hold result (slow): setup 10.6 ps, hold 15.8 ps, hold misses 0
   ECO hold result (fast): setup 128.0 ps, hold 5.1 ps, hold misses 0

Its design area is 13,544 um2, of which the SRAMs take 6,224 (61%
utilization in the final report).
The whole sign-off run on tile-r9 (``signoff run signoff/cta_tile.toml
--record``, run so_tile6, 4 cores) passed and wrote the tile's row of
``runs/signoff.csv``; tile-r7's runs so_tile4 and so_tile5 stand for
tile-r7 only.

.. code-block:: text

   SIGNOFF PASS cta_tile: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

======================== ==========================
figure                   value
======================== ==========================
setup slack SS, TT, FF   +10.6, +91.9, +128.0 ps
hold slack SS, TT, FF    +15.8, +11.1, +5.1 ps
shift setup slack SS     +3.64 ns
clock slew at TT         27.5 ps (limit 60)
port skew                51.4 ps (limit 55.5)
clock latency, skew      428 ps, 99.9 ps
power, IR drop           27.5 mW, 0.21%
cell area                7,267 um2
utilization              60.5%
wire                     339,813 um
======================== ==========================

6 tile-r10 and tile-r11: the mended RTL and the budgets derived again
=====================================================================

Both runs rebuilt the tile from synthesis with the mended record source
and tile control (commit 08f7a66) and the mesh-stop budget derived again
with the clock variation between the levels (specification, Sections 10.3
and 12.2), ``make tile-views`` on 8 threads, outline and pins kept.

Run tile-r10 had 912 ps on the mesh-stop pins and a minimum of -40 ps at
every func port. Its final stage first stopped in the threshold-voltage
ECO, because an output port is a hold endpoint with a negative minimum
and the ECO looked endpoints up as pins only:

.. code-block:: text

   [WARNING STA-0363] pin 'ms_req_data[107]' not found.
   [ERROR STA-0511] find_timing_paths command failed.

Both hold ECOs now take a port where no pin has the name, and put a port's
delay cell on the port's own net (commit 53460fb). Run again, the hold ECO
planned 346 endpoints under its margin, and the 146 misses were all inputs
of the response port register (``u_port.response[*]``, ``response_valid``
and ``credit_in``). On ``ms_rsp_data[138]`` at FF the input arrives 40 ps
before the early arrival of the reference register and the port register
is clocked 33 ps after the mean, so hold missed by 70.5 ps, while the same
path had 48.7 ps of setup at SS:

.. code-block:: text

   ECO hold before (fast): setup 91.9 ps, hold -70.5 ps, hold misses 146
   ECO hold trim after (slow): setup 6.0 ps, hold -56.4 ps, hold misses 146

The run was stopped in the ECO's route step. The numbers showed the
cause: the budgets count from a register of the tile, and that arrival is
derated like any clock path (at SS 409 ps early and about 452 ps late
against about 430 ps), so the tile's own timing already carries the
variation of its own insertion, about 43 ps at SS. Only the top level's
part, about 40 ps, belongs in the budgets, so the mesh-stop budget is now
722 + 40 + 50 + 40 + 20 = 872 ps with a minimum of 0 ps (commit e55b2db).

Run tile-r11 used those budgets. After the clock tree setup was +16.9 ps
at SS and hold -34.7 ps at FF, the final stage's ECO made 162 swaps, and
the hold ECO planned 226 endpoints, kept 129 delay cells and routed them
clean in its first attempt (4 rounds). Its checks, one corner a session:

.. code-block:: text

   ECO hold result (slow): setup 8.1 ps, hold 17.3 ps, hold misses 0
   ECO hold result (fast): setup 103.5 ps, hold 2.0 ps, hold misses 0

Sign-off on tile-r11 (run so_tile7, 4 cores) passed every physical group
(placement, structure, lvs, grid, equiv, parasitics, electrical, slack,
corners, macros, clocks, sdc, routing, drc, rtl) and failed bench,
coverage, mutants, gatesim, power, ir and record. Every bench run failed
on one line of the bench, which still expected ``STATUS[1]`` high after a
run's STOP, where the mended design drops ``done``; power and IR take the
workload's activity, and record found the bench's figures missing and the
wire length (332,470 um) outside the recorded 339,810 +- 6,800 um. The
bench now expects what the interface specification gives (commit 08f7a66).
The whole sign-off on the same layout (run so_tile8, 4 cores, 38 minutes)
then passed every group but record, whose only miss is the wire length
against tile-r9's row:

.. code-block:: text

   FAIL  record       17 of 18 items passed
         fail wire_length_um: 3.3247e+05, recorded as 3.3981e+05 (within 6.8e+03)
   SIGNOFF FAIL cta_tile (not signed off): 28 passed; failed: record

The mutant draws of the mended RTL caught 26 of 30 and 17 of 20 (86.7% and
85.0%). Run so_tile9 is the same sign-off with ``--record``, which writes
tile-r11's row of ``runs/signoff.csv`` (6 cores, 38 minutes):

.. code-block:: text

   SIGNOFF PASS cta_tile: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record


======================== ===================== =====================
figure                   tile-r9 (so_tile6)    tile-r11 (so_tile7)
======================== ===================== =====================
mesh-stop budget, min    833 ps, 0 ps          872 ps, 0 ps
setup slack SS           +10.6 ps              +8.1 ps
hold slack SS, FF        +15.8, +5.1 ps        +17.3, +2.0 ps
clock slew TT, port skew 27.5, 51.4 ps         37.0, 18.1 ps
synthesized cells        40,309                40,666
cell area                7,267 um2             7,284 um2
wire                     339,813 um            332,470 um
======================== ===================== =====================

7 Not done
==========

``tile-check-fault``, ``tile-flow-check``
and ``tile-flow-check-fault`` were not rerun on the routed tile. The SRAM
read paths end with 69.6 ps of setup slack, with the SRAM's typical-only
view, so this figure is an estimate.
