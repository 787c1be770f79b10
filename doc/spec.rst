.. ============================================================================
.. spec.rst
.. Design specification of taygete-cta
.. ============================================================================

==============================
taygete-cta specification
==============================

1 Design
========

taygete-cta is the coherence torture agent cluster of the server processor's
validation silicon. Eight instances of one hardened agent tile, ``cta_tile``,
issue pseudo-random loads and stores to a hot set of 256 lines through their
own mesh stops. Each tile is also the home of 32 of those lines. The home keeps
a shadow of every byte of its lines and checks the value of every load against
it. Issue, commit and check records travel from the requesting tile to the
line's home over a crossbar in the top level, ``cta_cluster``, which also holds
the AXI4-Lite register block, the clock divider and the reset and configuration
distribution.

The die carries four clusters, one per mesh quadrant, in ASAP7 at 900 MHz.
Ports, flits, records and registers are specified in the interface
specification. This document gives the units, their pipelines, the ordering
scheme, clocks and resets, and the floorplans.

1.1 Units
---------

The tile contains the units below, each one module.

==================== =====================================================================
unit                 function
==================== =====================================================================
``cta_thread``       LFSR request generator, issue window, outstanding table, store sequence
``cta_mesh_port``    request and response port registers, credit counters, response steering
``cta_rec_source``   record queues per home, check delay, order events, launch on grant
``cta_home``         input queue, version tables, bank control, merge, checker, counters
``cta_shadow_ram``   wrapper of one ``fakeram7_64x256``
``cta_tile_ctl``     tile registers, run state, reset staging
``cta_tile``         the tile, with ``THREADS`` threads and four shadow SRAMs
==================== =====================================================================

The top level contains the units below.

==================== =====================================================================
unit                 function
==================== =====================================================================
``cta_xbar``         order FIFOs, allocator, stage A and B registers, home credit counters
``cta_regs``         AXI4-Lite slave and cluster registers, in ``clk_axi``
``cta_clk_div``      clock gate wrapper that makes ``clk_axi``
``cta_cfg_net``      configuration bus to the tiles and status from them, in ``clk``
``cta_reset``        staging of ``rst_n`` to the tiles, crossbar and configuration net
``cta_cluster``      the top level with eight tiles
==================== =====================================================================

1.2 Parameters
--------------

The design parameters are the following.

================== ======= ================================================================
name               value   meaning
================== ======= ================================================================
``THREADS``        2       threads per tile (1 to 3 allowed); set from the first synthesis
``ENTRIES``        8       outstanding table entries per thread
``WINDOW``         8       cycles of a thread's issue window
``CHECK_DELAY``    8       D, cycles from load data to release of its check
``LONG_LIMIT``     64      largest life of a checked load, in cycles
``HOME_QUEUE``     8       records in the home's input queue
``PENDING``        4       records queued or reserved per tile and home
``VERSION_WINDOW`` 64      commits over which versions are compared
================== ======= ================================================================

2 Requests
==========

2.1 Issue window
----------------

Each thread sends at most one request in each window of eight cycles, counted
by a free-running counter of the tile. Thread k prefers cycle
``floor(8k / THREADS)`` of the window. In any cycle the request port takes one
request: the thread whose preferred cycle it is wins, and otherwise the
lowest-numbered waiting thread. A thread that could not send in its preferred
cycle tries again in every later cycle of the same window, and a window
that ends without a request is lost. With two threads the tile therefore sends
one request every fourth cycle.

A thread sends in a cycle only when all of the following hold: the run is in
its image or random phase, an outstanding entry is free, the tile holds a
request credit, the record source accepts the request's records
(Section 4.2), its previous request was sent at least three cycles before,
and no other thread has the port.

2.2 Request generation
----------------------

Each thread has a 32-bit Galois LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1, shifting right with the feedback mask
``0x80200003``. At START it is loaded with
``SEED ^ {tile, thread, 27'h0}``, or with 1 if that value is zero. It steps
once for every request that the thread sends. A request is taken from the
state before its step, and image stores step it too. The fields are taken
from the LFSR state as follows.

============ ============ ==============================================================
field        LFSR bits    use
============ ============ ==============================================================
line         [7:0]        uniform: line index; hot-home: bits [7:3] with ``HOT[10:8]`` as
                          bits [2:0]; hot-line: ignored, ``HOT[7:0]`` is the line
chunk        [9:8]        chunk within the line
first byte   [13:10]      the smaller of the two becomes ``first``, the larger ``last``
last byte    [17:14]
kind         [18]         1 load, 0 store
============ ============ ==============================================================

Half of the requests are therefore loads, and each chunk byte range of 1 to
16 bytes is chosen.

2.3 Store data
--------------

A store writes the store code of interface specification Section 3.6
(``{tile, thread[0], sequence[3:0]}`` with two threads) to every byte in its
mask. The thread's store sequence starts at zero at START and counts
every store that the thread sends, image stores included.

2.4 Outstanding table
---------------------

Each thread has eight entries. An entry is taken when its request is sent. A
store's entry is freed when its acknowledge is registered. A load's entry is
kept, marked as answered, from the registration of its data until its check
has been released and its order event sent; only then is it freed. A tag is
therefore never reused while its issue version may still be read at the home.

The entry keeps the request's kind, line, chunk and mask and, for a load, an
age counter that saturates above ``LONG_LIMIT``. The age counts cycles from
the one before the request is on ``ms_req_valid``, so it is 1 in the cycle in
which the request is on ``ms_req_valid``. A check released while its load's
age is above 64 carries the long flag and is counted as unverifiable at the
home. With the check released at the earliest (Section 4.1), load data on
``ms_rsp_valid`` 55 cycles after the request was on ``ms_req_valid`` makes the
check long, and data 54 cycles after does not.

Commit records of one line are generated at least one cycle apart (Section 3.4
of the interface specification), and a commit generated in the cycle of the
check is ordered before it, so a load checked within 64 cycles has lived
through at most 64 commits of its line.

2.5 Run phases
--------------

A run has the phases below.

1. Idle. After reset and after a STOP the threads send nothing.
2. Image. After START each tile stores the image over its 32 homed lines:
   lines ``t, t+8, ..., t+248`` with every chunk in order, 128 full-chunk
   stores in all, shared among the threads by order (store n is sent by
   thread ``n mod THREADS``). The tile raises ``sts_done`` once every image
   store is acknowledged, and drops it at a START and at a STOP (interface
   specification, Section 5.3).
3. Wait. The tile waits until ``cfg_go`` is high, which the configuration net
   raises once all eight tiles report ``sts_done``. No tile starts random
   traffic before every row of the hot set has been written in full.
4. Random. The threads send requests as in Section 2.2 until STOP.

A STOP leads through a drain until the tile is idle. A START during a run or
its drain is ignored, and a write with both START and STOP acts as STOP.

3 Mesh port
===========

The request port register holds the selected thread's flit and drives
``ms_req_valid`` and ``ms_req_data``. The request credit counter counts the
mesh stop's credits, 5 bits, and is decremented for each request sent.

The response port register captures ``ms_rsp_valid`` and ``ms_rsp_data``. The
response is then written into one of two response slots, from which it is
steered to its thread by the tag's thread field (interface specification
Section 3.7). A store acknowledge is always taken in
the cycle after the port register. Load data is taken when the record source
has a free check slot, and waits in its response slot otherwise. Response
credits are returned as the interface specification gives in Section 3.3.

4 Record source
===============

4.1 Records
-----------

The record source generates three kinds of record, in the cycles given below
in terms of the cycles at the tile's pins.

- issue: in the cycle in which the load is on ``ms_req_valid``;
- commit: in cycle a + 1 for a store acknowledge on ``ms_rsp_valid`` in
  cycle a;
- check: in cycle d + 9 at the earliest (``CHECK_DELAY`` + 1) for load data
  on ``ms_rsp_valid`` in cycle d, later while it waits for a check slot, a
  place in its home queue (Section 4.2) or the release of another check, and
  never in the cycle after a response of the acknowledge type was on
  ``ms_rsp_valid``, whether or not that response completes a store.

A load on ``ms_req_valid`` in cycle a + 1 and an acknowledge on
``ms_rsp_valid`` in cycle a, at the same tile or at two tiles, therefore give
records of one cycle, and the commit is applied first (Section 6.1).

Each record is appended to the queue of its line's home in the cycle it is
generated, and its order event is emitted in the same cycle: commits and
checks on the response lane, issues on the request lane. Within one cycle a
response-lane record is appended before a request-lane record.

4.2 Reservation
---------------

Each home queue holds at most ``PENDING`` records, counting those queued and
those reserved. A load request needs one free place for its issue record,
and a store request reserves one place for its commit record when it is sent,
so a commit always finds its place. A check needs a free place and a free
record slot when it is released, and otherwise waits; a late check is safe
(Section 5.5). The load data of released and waiting checks is held in four
check slots.

Stores may reserve at most ``PENDING - 1`` places of one home. Without that
limit, four stores to a hot home could reserve every place, the check slots
would fill with checks for that home that can not be released, load data
would then fill both response slots, and with no response credit left the
acknowledges that free the reservations could never arrive.

The reservations bound the throughput. With a fabric round trip of up to 20
cycles the tile keeps its threads' windows (249.2 of 250 requests per 1,000
cycles at 20 cycles in a single-tile simulation). At 30 cycles it falls to
247.9, below the share of the 1,990 goal, because home places held by store
reservations run out.

4.3 Launch
----------

A grant registered at the tile selects the head of the granted home's queue,
which is registered into ``rec_out`` in the next cycle. The record carries
the count of records sent from this tile to that home, modulo 16, and the
parity of its data words. Commit data is rebuilt from the store code.

5 Home
======

5.1 Shadow layout
-----------------

The shadow of one 16-byte chunk is one 512-bit row. For each byte it holds
the last committed value and its line version, and the value before it with
its version, each 8 bits, in 32 bits per byte:
``{last value, last version, previous value, previous version}``.

The 128 chunks of the 32 homed lines are split over two banks of 64 rows by
the low chunk bit. Row ``{line[4:0], chunk[1]}`` of bank ``chunk[0]`` holds
the chunk. Bank 0 is SRAMs 0 and 2 and bank 1 is SRAMs 1 and 3. SRAMs 0 and 1
hold bytes 0 to 7, and SRAMs 2 and 3 hold bytes 8 to 15, byte k of the row at
bits ``[32(k mod 8)+31:32(k mod 8)]`` of its SRAM word.

5.2 Tables
----------

The home keeps the following tables in flip-flops.

======================== ================== =========================================================
table                    size               content
======================== ================== =========================================================
line versions            32 x 8 bits        version of each line, zero after reset, incremented by
                                            every commit to it
issue versions           8 x THREADS x 8    line version recorded by each load's issue record
                         x 8 bits
row ages                 128 x 7 bits       commits to the row's line since the row was written,
                                            saturating at 64
row empty flags          128 x 1 bit        set by reset, cleared by the first commit to the row
write buffers            2 x (512 + 6 bits) one row per bank, with its row number and a dirty flag
expected sequence        8 x 4 bits         next record sequence from each source tile
======================== ================== =========================================================

5.3 Pipeline
------------

Records pass through the home in three stages.

- Stage 0 takes the head of the input queue. An issue record writes the
  line's version into the issue version table and is done. A commit
  increments its line's version, updates the row ages of its line and takes
  its row from the write buffer when the buffer holds that row dirty and will
  still hold it in stage 1, or from the commit in stage 1 when that commit
  writes the same row, and otherwise reads it from the bank's SRAMs. A check
  reads its issue version, its row age and empty flag, and its row from the
  SRAMs.
- Stage 1 receives the SRAM data. A commit merges its bytes into the row and
  leaves the merged row in the bank's write buffer. A check compares every
  byte in its mask with the row and registers the result of each byte.
- Stage 2 combines the byte results into the check's outcome and updates the
  counters and the first-error capture.

The write buffer of a bank is written to its SRAMs in every cycle in which it
is dirty and stage 0 does not read that bank. Two rules hold a record in stage
0, and every held cycle is counted in ``STALLS``:

1. A check of a row that the write buffer holds dirty, or that the commit in
   stage 1 writes, waits until the buffer has been written to the SRAMs. A
   check right behind a commit to its row therefore waits two cycles, and one
   cycle later it waits one. The forwarding change of Section 9 removes this
   rule.
2. When the commit in stage 1 will replace a dirty write buffer that holds
   another row, the buffer must be written in this cycle, so a record in
   stage 0 that would read that bank's SRAMs waits one cycle. A commit fed
   from stage 1 reads no SRAM and does not wait.

Without rule 2, a commit to row A, a commit to row B of the same bank and a
third record reading that bank in consecutive cycles would overwrite A's
merged row before it reached the SRAM.

5.4 Merge
---------

A commit of version V (the line's version after its increment) changes the
row as follows. Each masked byte moves its last entry to the previous entry
and takes the new value with version V. Each entry whose version is more than
64 commits older than V, and every entry of a row that is empty or whose row
age has reached 64, has its version clamped to ``V - 64``. The row's age is
cleared and its empty flag cleared.

5.5 Acceptance rule
-------------------

A check compares each masked byte b of the loaded data with the row, using
the issue version I of its load. A version X is newer than I when
``(X - I) mod 256`` lies in 1 to 64. For a row that is stale (row age 64) no
version is newer.

- The byte is correct when it equals the last value, or equals the previous
  value while the last version is newer than I.
- Otherwise it is unverifiable when the previous version is newer than I,
  because a value older than both entries was legal.
- Otherwise it is an error.

A check of an empty row, or one that carries the long flag, is unverifiable
whatever its bytes hold, because an empty row holds no value written since
reset, and a long load's issue version may lie outside the window
(Section 2.4). Such a check is not counted or captured as an error. Any other check is an error when any byte
is an error, unverifiable when no byte is an error and at least one byte is
unverifiable, and otherwise correct.

The window holds because a checked load lived through at most 64 commits of
its line, so I is at most 64 older than the line version, and because every
stored version that is not clamped lies within 127 commits of it. Versions
committed after the issue then give ``X - I`` in 1 to 64, and older ones give
0 or 129 to 255.

5.6 Input queue and credits
---------------------------

The ``rec_in`` port register feeds an input queue of ``HOME_QUEUE`` records.
The crossbar's credit counter for the home starts at ``HOME_QUEUE`` at reset,
is decremented at every grant for the home, and incremented for every pulse on
``rec_credit``. The home checks each record's parity and sequence at entry.

6 Crossbar
==========

6.1 Order FIFOs
---------------

The crossbar registers the order events of all tiles at its inputs. For each
home it keeps a FIFO of arrival cycles: one 24-bit entry for each cycle in
which at least one event for that home arrived, holding one bit for each
commit, check and issue of each tile. The records of one entry are applied in
the order commits, checks, issues, and by tile number within each kind. A
commit registered in the same cycle as a load request is therefore applied
before that load's issue record, in the order the fabric gave them.

At most ``PENDING`` records of each tile wait for each home, so each FIFO
needs 8 x 4 = 32 entries.

6.2 Allocator
-------------

In each cycle every home with input credit offers the record at the head of
its FIFO to that record's tile. A tile that is offered several homes takes
one of them in round-robin order after the home it took last. The grant is
final: it clears the head bit, and the entry leaves the FIFO when it is
empty. A record that heads its home's FIFO waits at most seven grants of its
tile, so no arrival stamp is needed.

6.3 Record path
---------------

The grant is registered at the crossbar's output and again at the tile's
input. The record leaves the tile's ``rec_out`` register two cycles after the
grant reaches the tile, is registered in stage A above its source column, is
selected into stage B above its home's column by the source tile remembered
from the grant, and is registered at the home's ``rec_in``. The latency from
``rec_out`` to ``rec_in`` is three cycles for all 64 pairs.

7 Top-level units
=================

7.1 Clock divider
-----------------

``cta_clk_div`` registers ``axi_phase`` in ``clk`` and uses it as the enable
of a clock gate, so ``clk_axi`` passes the ``clk`` pulse that follows each
cycle with ``axi_phase`` high. With ``axi_phase`` high in the clk cycle in
which the system's AXI clock rises, ``clk_axi`` rises with the system's AXI
clock at the next ``clk`` edge, two edges later, which is again a rising
edge of the system's AXI clock. The divider has no reset and follows the
system's phase after power-up, either reset and a scan load. ``scan_en`` opens
the gate.

7.2 Register block and configuration net
----------------------------------------

``cta_regs`` decodes AXI4-Lite transactions in ``clk_axi``. A tile register
access is passed to ``cta_cfg_net`` by a four-phase handshake: the register
block raises a request with its fields and holds it until the net raises
done, then drops the request, and the net drops done. Both sides are
synchronous to ``clk``, so no synchronizer is needed, and a reset of either
side ends the handshake cleanly. The net sends the command on the
configuration bus, waits the fixed read latency, and returns the data.

The net also registers each tile's ``sts_done``, ``sts_error`` and
``sts_idle``, raises ``cfg_go`` to all tiles in the same cycle once all are
done, and drives ``status`` and ``irq``.

7.3 Resets
----------

Both resets are synchronous and active low.

================== ========= ============ ================================================
reset              clock     minimum      resets
================== ========= ============ ================================================
``rst_n``          clk       16 cycles    tiles, crossbar, configuration net, staging
``s_axi_aresetn``  clk_axi   2 cycles     register block
================== ========= ============ ================================================

``rst_n`` passes two staging registers in ``cta_reset`` and one in each
tile. Its minimum length covers those stages and the pipelines behind them,
and the fabric must also have finished the work of interface requirement 5
before ``rst_n`` is released.

During a core reset alone the register block keeps its registers, reports
the reset in ``STATUS[0]``, and answers tile register accesses with SLVERR.
During an AXI reset alone the tiles keep running, the configuration net
finishes or drops its handshake, and ``irq`` is low because ``IRQ_ENABLE`` is
cleared.

8 Scan
======

Every flip-flop is on a scan chain, and ``scan_en`` opens every clock gate.
Each tile has four chains. The cluster has sixteen. Cluster chain j starts
at a flip-flop of the west strip beside ``scan_in[j]`` and ends at another,
which drives ``scan_out[j]``. On its way it runs east along the lowest rows
of the crossbar strip, through its own tower of the strip's other
flip-flops, and back west, and it passes through chains ``2 * (j % 2)`` and
``2 * (j % 2) + 1`` of tile ``j / 2`` between the two ``clk`` flip-flops
nearest the tile's scan pins. The flip-flops of the west strip hang on the
chain whose head is nearest them. The scan inputs of the library's scan
flip-flop are timed in the functional mode too, so every hop is kept short:
only flip-flops beside the west ports meet the 556 ps port budgets, and a
hop into or out of a front-row tile crosses its back-row neighbour (about
150 um). A lockup latch stands wherever a chain passes between ``clk`` and
``clk_axi``.

Tile chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched after placement in order of location, each through a quarter of the
tile's flip-flops from west to east, and their lengths differ by one at most.
The layout flow writes the order of every chain with its layout.

The scan flip-flop of the library has an inverted output only, so every
flip-flop inverts the chain. The polarity of a bit shifted in at ``scan_in``
is given below, with positions counted from 0 at ``scan_in`` in a chain of N
flip-flops.

=============================== ==============================================
point                           value
=============================== ==============================================
flip-flop at position p         the bit, inverted when p is odd
``scan_out``                    the bit, inverted when N is odd
=============================== ==============================================

9 Forwarding change
===================

The forwarding change is an ECO of the signed-off tile. It removes stall rule
1 of Section 5.3: a check of a row that the write buffer holds dirty, or that
the commit in stage 1 writes, takes that row from the write buffer instead of
waiting for it to reach the SRAMs. Stall rule 2 stays. The change lies in the
home's row select and hazard logic beside the SRAM pins, in the area that
the floorplan keeps for it (Section 10.1), and the tile's outline, pins and
ports are unchanged. It is a patch that ``make eco-rtl``
applies to a copy of the frozen RTL in ``build/eco/rtl``, so the frozen
design still builds as it was signed off.

9.1 Row source of a check
-------------------------

In stage 0 a check chooses the source of its row by the rule that a commit
already follows (Section 5.3). The first choice below that applies is taken.

1. When the commit in stage 1 writes the check's bank, the check takes its
   row from the write buffer if that commit writes the same row, and
   otherwise reads the SRAMs.
2. When the write buffer of the check's bank holds the check's row dirty, the
   check takes its row from the write buffer.
3. Otherwise the check reads the SRAMs.

A forwarded check reads no SRAM in stage 0, so the buffer may be written to
the bank in that cycle. In stage 1 the check takes the buffer's output with
every clamped version at the floor version, which is exactly the image that
the buffer writes to the SRAMs. The forwarded image is thus always the write
buffer's register output. A check one cycle behind a commit to its row gets
that commit's merged row, which is registered in the buffer by the edge that
moves the check into stage 1. The merge output never feeds the checker.

The table below gives the cycles of a check against a commit to the same row
that is in stage 0 in cycle c. It holds when no commit to another row of the
same bank comes between the two.

================== ============================================ ============================================
check in stage 0   frozen design                                with forwarding
================== ============================================ ============================================
c + 1              held in c + 1 and c + 2, stage 1 in c + 4    row from the buffer, stage 1 in c + 2
c + 2              held in c + 2, stage 1 in c + 4              row from the buffer, stage 1 in c + 3
c + 3 or later     held while the buffer is dirty               row from the buffer while it is dirty,
                                                                else from the SRAMs
================== ============================================ ============================================

A commit to another row of the bank between them can delay the check. When
that commit is in stage 1 while the check is in stage 0 and the buffer still
holds the check's row dirty, the check's row leaves the buffer at the next
edge. The check then reads the SRAMs by the first choice above, and rule 2
holds it one cycle while the buffer is written (Section 9.2). With commits to
the check's row in c and to another row of its bank in c + 1, a check in
stage 0 in c + 2 therefore reaches stage 1 in c + 4 in both designs. After
that commit has left stage 1, the buffer holds the other row, and the check
reads its own row from the SRAMs.

The checker applies the acceptance rule of Section 5.5 to the selected row,
with the issue version, row age and empty flag that the check read in stage 0.
A commit writes the line versions, row ages and empty flags at the end of its
stage 1, and stage 0 reads these tables through a bypass from the commit in
stage 1. A record in stage 0 therefore sees the values after every commit
ahead of it, which are the values that the stage 0 update of Section 5.3
gives. When the commit in stage 1 writes the check's row, the row is neither
empty nor stale, and when it writes another row of the line, the row's age
is the one after that commit. The first-error capture (``ERR1``) takes its
entries from the same selected row.

9.2 Ordering and versions
-------------------------

Stage 0 still takes records one at a time in the order of the input queue,
and forwarding only lets a check leave stage 0 earlier. A check therefore
sees every commit ahead of it and none behind it, because a commit behind the
check reaches the buffer at the end of its own stage 1, which is after the
check's stage 1. The hazards of the design review hold as follows.

Back-to-back commits to one bank. Rule 2 is unchanged. When the commit in
stage 1 will replace a dirty buffer that holds another row, a record that
reads that bank's SRAMs waits one cycle while the buffer is written. A check
of the row that the commit in stage 1 writes reads no SRAM and goes on, as a
commit does. A check of the row in the buffer that is being replaced can not
forward, because its row leaves the buffer at the next edge. The first choice
of Section 9.1 sends it to the SRAMs, and rule 2 holds it one cycle, after
which its row is in the SRAMs. This priority of the commit in stage 1 over a
match in the buffer keeps a check from reading a buffer that has just been
replaced.

Tag reuse. A check reads its issue version in stage 0 as before. The issue
record of a reused tag stands behind the check in the queue and writes the
table in its own stage 0, after the check has left, whether the check waited
or not. The tile still keeps an entry until its check is released
(Section 2.4).

Version window. The forwarded row carries the same clamped versions as the
SRAM copy written from it, and the row age and empty flag include the commit
in stage 1. The argument of Section 5.5 is therefore unchanged: a checked
load lived through at most 64 commits of its line, and every stored version
that is not clamped lies within 127 commits of the line version.

9.3 Stall count
---------------

``STALLS`` counts every cycle in which stage 0 holds a record, as before.
With rule 1 gone, it counts only cycles in which a record that reads the
SRAMs waits for the forced write of rule 2. Such a hold lasts one cycle,
because stage 1 is empty in the next cycle, and stage 0 is never held two
cycles in a row.

A commit followed in the next cycle by a check of the same chunk adds no
stall cycle, and the check's outcome includes that commit. These are the
stalls that the change removes. The cluster testbench counts them over its
same-chunk trials as ``same_chunk_stalls``, which must be 0 with forwarding.
``STALLS`` itself stays above 0 in hot-line traffic, because rule 2 still
holds records there (3 cycles in the home case ``mixed_hot_line`` of
Section 9.5).

The cycles held by rule 2 are not a subset of those of the frozen design. A
check held by rule 1 left its bank unread, and the bank's dirty buffer was
written in that cycle. A forwarded check leaves stage 0 at once, the records behind it
may read the bank, and the buffer can stay dirty until a commit to another
row of the bank replaces it. Take a commit to row A, a check of A, a commit
to row B of the same bank and a second commit to A, queued back to back. The
frozen design holds the check two cycles by rule 1 and finds the buffer
written when the second commit to A arrives. With forwarding the check is
not held, and rule 2 holds the second commit to A for one cycle.

A check that the frozen design held by both rules in one cycle is still held
after the change only when its row is the one leaving the buffer
(Section 9.2). A check of the row that the commit in stage 1 writes is
forwarded and not held. In every home case of Section 9.5, ``STALLS`` with
forwarding is at most the frozen count.

9.4 Timing
----------

The frozen checker compares the SRAM output after the bank select, an AND-OR
of the two banks' 512-bit outputs. With the change the checker and the
first-error capture take the row select that already feeds the merge, which
ORs the forwarded buffer row into the bank select. The forwarded term comes
from flip-flops (the buffer, its clamp flags and floor version, and the
registered select) and settles well before the SRAM read data, so the 512-bit
path from the SRAMs to the compare gains one OR input at the row select. No
512-bit multiplexer is added, and no forwarded path passes through the merge.

The critical path of the change is the SRAM read data through the row select
and the checker's byte compare and version offsets to the stage 2 byte result
registers. The row select is the one of the SRAM to merge path. The SRAM
to merge and compare paths of the frozen tile had at least 162 ps of setup
slack at placement (run tile-p5, an estimate on the typical-only SRAM view),
and the change adds to the compare path only the row select's extra OR input and the checker's load on the
select's outputs. In the estimate of Section 9.5 this adds 15.1 ps to the
SRAM to check result path.

9.5 Verification
----------------

The change is checked by the pipeline model with forwarding, by the home
testbench on the patched RTL, and by lint and synthesis of the patched tile.
Each check was also run once on a faulty input and failed. The runs below
were made with ``make model``, ``make test-home-eco``, Verilator
``--lint-only`` and a plain Yosys synthesis (``read_slang``) of the tile.

================================================ ===============================================
run                                              result
================================================ ===============================================
pipeline model, frozen (``cta_home``)            pass, 15,442,070 states, 119 s
pipeline model, forwarding (``home_forward``)    pass, 16,614,734 states, 126 s, stage 0 never
                                                 held two cycles in a row
pipeline model, check's select ignores the       fails after 7,803 states (under 1 s): legal
commit in stage 1 (``home_forward_select``)      load counted as an error
home cases, patched RTL, forwarding expectations 17 of 17 pass
home cases, patched RTL, frozen expectations     9 fail, on ``STALLS`` only
home cases, frozen RTL, forwarding expectations  9 fail, on ``STALLS`` only
home cases, patched RTL with the faulty select   5 fail (``correct_loads``, ``bank_commits``,
                                                 ``check_after_commit`` and both mixed cases),
                                                 legal loads counted as errors
Verilator lint of the patched tile               clean; with ``-Wall`` the same four warnings
                                                 as the frozen tile (unused scan pins and
                                                 package parameters)
Yosys synthesis to RVT cells, frozen and patched 43,557 and 43,540 cells, 9,384 flip-flops
                                                 each, 6,047.5 and 6,095.1 um2 of cells
SRAM to check result path, SS, ideal clock,      arrival 774.9 ps frozen, 790.0 ps patched
no wires (estimate)
================================================ ===============================================

The model runs used two threads each, two at a time, and the largest took
0.86 GB. The model of the change leaves out what the pipeline model leaves
out (Section 14.1), and also the select between the two banks' buffers,
because it has one bank. Its counterexample for the faulty select is a
commit to row 1 in stage 1 while the buffer still holds row 0, with a check
of row 0 behind it, which compares the buffer after row 1 has replaced row
0. The home case ``bank_commits`` gives the RTL the same hazard with the
buffer still dirty (commits to two rows of one bank, then a check of the
first row), and fails with the faulty select.

The expected ``STALLS`` of the home cases change only where rule 1 held a
check. The forwarding expectations are generated by the reference model with
forwarding (``model/make_cases.py --forward``), and ``make eco-cases``
compares them with the patched case files. The changed points are listed
below.

====================== ======== ================= =====================
case                   points   frozen STALLS     forwarding STALLS
====================== ======== ================= =====================
``correct_loads``      1        4                 0
``both_newer``         1        4                 0
``version_wrap``       1        4                 0
``row_age``            2        42                41
``check_after_commit`` 1        2                 0
``check_after_commit`` 2 to 4   3                 0
``link_errors``        1 to 3   1                 0
``tag_reuse``          1        1                 0
``mixed_uniform``      1        9                 2
``mixed_hot_line``     1        11                3
====================== ======== ================= =====================

The cluster testbench, timing of the placed and routed change, and its
equivalence and sign-off belong to the testbench and the physical change and
were not run here.

10 Floorplans
=============

10.1 Tile
---------

The tile is 170 um wide and 135.54 um high. Synthesis at RTL freeze gives
11,869 um2 of cells and SRAMs (6,224 um2 of it in the four SRAMs), which
fills a core of 167.84 x 133.38 um (494 rows, 22,387 um2) to 53%. The first
synthesis gave 11,564 um2 and a height of 132 um, and the plan's estimate of
160 x 125 um rested on 25,000 cells (Section 13). The
four SRAMs (33.25 x 46.8 um, pins on one 46.8 um edge on M4) stand in two
stacks of 93.648 um at the west and east edges, running down from the north
edge with their pins facing the centre, so the west stack is mirrored. The two
SRAMs of a stack stand one M4 pitch (48 nm) apart, because the lowest read
pin of the upper SRAM lies 48 nm above the lower one's M4 obstruction where
wide M4 needs 72 nm. SRAMs 0 and
1 (bytes 0 to 7) form the west stack and SRAMs 2 and 3 (bytes 8 to 15) the
east stack. The merge, write buffer and compare logic of each half sits against
its stack's pins. The home control, input queue and version tables sit between
the stacks near the north edge, the record source below them, and the threads
and mesh port in a band of about 30 um along the south edge.

The mesh-stop pins are on the south edge on M5 and every other pin is on the
north edge on M5. One pin order serves all eight instances, which are all
placed in orientation R0.

An area of at least 2,000 um2 beside the SRAM pin faces is kept below 40%
placement density for the forwarding change of Section 9, and the SRAM to
merge and compare paths keep at least 120 ps of setup slack at placement.

10.2 Cluster
------------

The cluster is 747.792 x 373.14 um (2.004 to 1). The tiles stand in
orientation R0 in two rows of four, with channels of 11.872 um between the
columns and 11.88 um between the rows. A margin of 1.08 um lies between the
die edge and the core on every side, and the core is divided as below.

=================== =========== ===================================================
part                size (um)   contents
=================== =========== ===================================================
west strip          29.592      register block, clock divider, reset staging, the
                                buffers of the west ports and the clock's roots
tile columns        715.616     4 x 170 of tiles and 3 x 11.872 of channels
east margin         0.42        less than a site
south strip         8.1         one buffer for each of the 2,720 mesh-stop ports,
                                below its column
tile rows           282.96      2 x 135.54 of tiles and 11.88 of channel
crossbar strip      79.92       crossbar and configuration net
=================== =========== ===================================================

The column pitch of 181.872 um keeps every tile on the 0.432 um grid that the
sites and the M1, M3 and M5 tracks share, and every height is a whole number
of 0.27 um rows (1,374 in the core).

The column channels carry wires only. Their rows are removed, because a cell
there could reach the next channel or a strip only east-west across a tile,
where no layer runs that way. The row channel keeps its rows for the
repeaters of the back row's mesh-stop outputs.

The height of the crossbar strip is set by the horizontal routing across its
middle. Each stage A register drives its record bit to the eight selects, so
8 x 169 = 1,352 record signals cross the middle (bit 6 of the record is not
carried). The order FIFOs, the allocator and the select enables add about as
many again, and a global route of the cluster placed at a density of 0.55
counted 2,494 nets across the middle of the strip. The top level routes
signals on M2 to M7, and M8 and M9 carry the grid alone. M2, M4 and M6 run
east-west, which gives 1/0.036 + 1/0.048 + 1/0.064 = 64 tracks per um. The
global router keeps 70% of M2's, so that the cells' pins stay reachable,
and 90% of M4's and M6's, and the supply straps take 7% of M6. That leaves
about 51 tracks per um, so 79.92 um holds the 2,494 nets at 61% of its
tracks. The strip is one row less than 80 um, so that the core is a whole
number of rows. With more of M2 and M3 held back (50% and 35%), the middle
of the strip still overflowed along its south edge after ten rounds of the
global router's rip-up (runs/cluster-closure.rst, Section 18).

A back-row tile reaches its mesh-stop buffers on M7 over its front-row
neighbour, and a front-row tile reaches the crossbar strip on M7 over its
back-row neighbour. These routes use M7 between 11.3 and 158.7 um from a
tile's west edge (35.4 to 134.4 um for the north pins), between the M7
supply straps over the tile (Section 11.2).

No register is added on the mesh-stop paths, so the 389 ps left of the
period after the 722 ps budget covers the port buffer, the route, the clock
variation between the levels (Section 10.3) and the tile's own path to its
port register (Section 12.2).

10.3 Clock distribution
-----------------------

The clock enters at the middle of the west edge, where one BUFx24 beside the
port is the root of two spines of BUFx24. The front-row spine runs from the
port down to the row channel and east along it; the back-row spine runs
north along the west strip and east along the crossbar strip, 4 um above
the back-row tiles. The register tree, which the tree builder makes of LVT
BUFx12 over the top level's registers and clock gates, hangs on the
back-row spine at a BUFx24 in the crossbar strip, at the x of the
builder's root buffers; the repeaters that the builder's clock-net repair
puts on the net from the port to its root are taken out. Every register
of both levels is aligned to the mean clock arrival of the top level's
``clk`` registers at the slow corner, as given below.

================== ===================================================== ============================================
sink               feed                                                  aligned so that
================== ===================================================== ============================================
top registers      the back-row spine, then the register tree, with      their mean is the reference
                   delay buffers at its root
tile clock pin     its row's spine, then a BUFx12 branch at the pin's x  the tile's registers, its own insertion delay
                   and delay buffers at the pin                          behind the pin, arrive with the reference
divider clock gate the spines' root and delay buffers at the gate        the ``clk_axi`` registers arrive with the
                                                                         reference
clock gates        the register tree, each gate moved to the centre of   their registers arrive with the reference
                   its registers before the tree is built
port registers     the register tree, moved up past their leaf buffer    they arrive within 25 ps of the reference
                   while late, and delayed while early
================== ===================================================== ============================================

The spines have one BUFx24 every 120 um, which is about the optimum
repeater spacing of a clock wire on M5 (19 ohm and 0.17 fF per um in the
platform's estimate). The tree is built and aligned on the placement's
estimate with every clock wire at M6's resistance (12 ohm per um): with
M5's, the clock nets of run cl-r11, routed and extracted, reached the
registers 82 ps earlier than estimated, and with M6's 12 ps later. Each
tile takes a BUFx12 at its pin's x on its own row's spine, so that no clock
net crosses a tile: over a tile only M7 is open to the top level, and its
tracks there carry the tiles' buses to the crossbar and the ports. Fed
from the row channel across their tiles, three of the four back-row
branches of run cl-r26 were routed around the tiles (456 um for 143 um,
427 ps at the slow corner), and the register tree's root net, repeated
across the front-row tile of the west column, was routed 800 um long.
Each alignment adds BUFx12 delay stages of about 32 ps at the slow corner.

The reference follows from the farthest tile. The tile's insertion delay is
313 to 466 ps at the slow corner (393 ps at its middle), and the front-row
spine reaches the east column's pin about 414 ps after the port in the
estimate at M6, the back-row spine about 430 ps (run cl-r27). That tile's
registers therefore arrive about 830 ps after the port, and the register
tree is delayed behind its root buffer to meet them (seven stages in run
cl-r27). Every other tile pin is delayed to the same point.

A path between a tile and the top level shares only the port, the spines'
root buffer and, for a back-row tile, the back-row spine up to its branch,
so most of the insertion of about 830 ps is not common to its two clock
paths. With the 5% derates on each side that costs about 0.05 x 2 x 800 =
80 ps of setup and hold on every such path. The same holds between the two
sides of the register tree only below their last common buffer. A faster
feed would need clock wires above M7, which the top level does not route
(Section 10.2), so the cost is taken in the budgets of Section 12.2. The
tile's budgets count from a derated register arrival inside the tile, so the
tile's own timing already carries the part of the cost that falls on its
insertion of about 430 ps at SS (about 0.05 x 2 x 430 = 43 ps). The part
that falls on the top level's insertion to the tile pin, about 0.05 x 2 x
400 = 40 ps, is left to the top level in the tile's budgets.

The ``clk_axi`` domain (103 registers and three clock gates, in the west
strip and in the crossbar strip west of its middle) is built by the tree builder below the divider's gate. The builder
copies the gate when it splits the gates' and the registers' branches, so
the copy's loads are moved back onto the gate, behind one BUFx24. A branch
more than 40 um from that buffer is fed by a BUFx12 every 100 um, north
along the west strip and then east, the last one at the branch, and each
branch is then delayed to the latest branch's mean. A clock gate with more
than four loads left unbuffered gets a BUFx12 beside it.

11 Power
========

11.1 Grid
---------

The tile has M1 and M2 rails under its rows and M5 and M6 straps. Its supply
pins are its M6 straps: 25 pairs at a pitch of 5.4 um, each strap 0.288 um
wide and running from 1.08 to 168.912 um across the tile (VSS at
y = 1.449 + 5.4k um, VDD 0.384 um above it). The top level repeats the
tile's rails and M5 straps in its strips and channels, keeps every second
M6 pair there, and carries a mesh on M8 and M9, which hold no signals. M9
is dense, and over the strips and channels M8's straps are narrow. The
straps of the top level are listed below (widths and pitches per net, in
um).

=========== ============================ ======= ======= ====================================
layer       where                        width   pitch   role
=========== ============================ ======= ======= ====================================
M1, M2      strips and channels          0.018   0.54    rails under the rows
M5          strips and channels          0.12    5.4     as in the tile
M6          strips and channels          0.288   10.8    every second pair of the tile's
M7          over each tile, 9 pairs      0.544   20.8    from the tile's M6 pins to M8
M8          over each tile               1.6     5.4     mesh, no via below M7
M8          strips and channels          0.5     10.8    mesh, via stacks down to M5
M9          everywhere                   1.6     5.4     mesh, fed by the bumps
=========== ============================ ======= ======= ====================================

The strips reach M8 by via stacks from their M5 straps. Each M8 strap there
lies between two M6 pairs (VDD 2.95 to 3.45 um and VSS 7.0 to 7.5 um in each
10.8 um from the core's edge), and the straps are 0.5 um wide, so that their
stacks block about as many M6 tracks of the crossbar strip as a pair of
1.2 um straps at 21.6 um would. VDD leads, so that the south strip holds one
strap of each net. Over a tile the tile grid's M8 replaces the strips' M8,
and no via stands outside a strap.

The M6 pairs stand at 10.8 um in the strips and channels, where the tile
has them at 5.4 um, so that the crossbar strip keeps more M6 tracks. The
drop of the top level's cells rises little with that: 9.51 mV (1.36%)
against 9.32 mV (1.33%; run cl-pdn2) at the worst cell (run cl-pdn5, Section 11.4). M5
stays at 5.4 um: with its straps at 10.8 um as well, the clock delay
buffers beside tile 5, which stand in one place, drop 14.35 mV (2.05%;
run cl-pdn4), over the top level's share.

11.2 Straps over the tiles
--------------------------

Each tile carries nine pairs of M7 straps, VSS then VDD, 0.544 um wide and
0.096 um apart, at a pitch of 20.8 um. One pair stands on the tile's centre
line (VSS 84.464 to 85.008 um, VDD 85.104 to 85.648 um from the west edge in
column 0), and the others step out from it to 1.264 and 168.848 um, so all
nine fit on the M6 pins. The straps sit on the M7 tracks, which moves those
of the other columns by 32 nm at most. A strap runs over all 25 pins of its
net. The M6 to M7 vias are arrays of 21 cuts at 80 nm (48 nm apart, where the
deck asks for 45 nm), and the M7 to M8 vias stand where a strap crosses an M8
strap of its net, every 5.4 um.

The pitch bounds the drop along the M6 pins between two straps. A pin
carries 1/25 of the tile's 39 mA along 167.8 um, 9.3 uA per um, over
0.38 / 0.288 = 1.32 ohm per um, and the drop halfway between straps p apart
is 9.3 uA/um x 1.32 ohm/um x p x p / 8. Holding it to 0.1% (0.7 mV) gives
p at most 21.4 um, and nine pairs about the centre line fit on the pins at
20.8 um, where the drop is 0.66 mV. In sign-off run so_cl4 each tile's
current entered the grid at the middle of each of its M6 pins, which puts it
on the centre pair.

The pairs take M7 tracks from the signals that cross the tiles
(Section 10.2). M7 has a pitch of 64 nm, and a signal track within 88 nm of
a strap (72 nm of spacing to a wide wire and half a wire) is lost, so a pair
1.184 um wide takes 21 tracks. The table below counts the tracks of one tile.

====================================== ======== ====== ===== ===============
span (um from the tile's west edge)    tracks   pairs  taken  left
====================================== ======== ====== ===== ===============
whole tile, 0 to 170                   2,656    9      189   2,467
south pin span, 11.3 to 158.7          2,303    7      147   2,156
north pin span, 35.4 to 134.4          1,547    5      105   1,442
====================================== ======== ====== ===== ===============

A column needs about 700 tracks for its crossing signals, 32% of what is
left in the south span and 49% in the north span.

11.3 Bumps
----------

The die's bumps are an assumption of this design, which the die's bump plan
must confirm. They form a flip-chip array of copper-pillar micro-bumps at a
pitch of 40 um, aligned with the cluster's origin. VDD bumps stand at
(80i, 80j) um and VSS bumps at (80i + 40, 80j + 40) um, so the bumps of
each net repeat at 80 um, and the other sites carry other supplies and
signals. Each bump has a 20 um pad and feeds every M9 strap of its net under
the pad, at each crossing with an M8 strap of that net. The cluster has 50
VDD and 45 VSS bumps, and each carries about 7 mA. Sign-off takes them
as its sources: 452 VDD and 545 VSS points, each the crossing of an M9 and
an M8 strap of the net under a pad, which ``make cluster-power-sources``
writes from the floorplan's grid.

The kit's M9 has 0.4 ohm per square, so the bump pitch sets most of the
drop. The table below gives the worst static drop of the top level with the
eight tiles at 27.5 mW each for several pitches, each with a pad of half
the pitch, with the array at the cluster's origin or shifted so that the
centre of tile 0 lies midway between two bumps of one net.

=========== ============ ========== ================= ========
array pitch net's pitch  placement  worst drop        run
=========== ============ ========== ================= ========
none        (all of M9)             2.87 mV, 0.41%    cl-pdn1
40 um       80 um        origin     8.95 mV, 1.28%    cl-pdn1
40 um       80 um        shifted    8.23 mV, 1.18%    cl-pdn1
50 um       100 um       origin     9.51 mV, 1.36%    cl-pdn1
60 um       120 um       shifted    10.72 mV, 1.53%   cl-pdn1
80 um       160 um       shifted    15.24 mV, 2.18%   cl-pdn1
=========== ============ ========== ================= ========

At 80 um the worst node exceeds the top level's share before its own cells
are added, and at 60 um only 0.5% is left for them and for the way
sign-off maps a feed point to the grid, so the array is taken at 40 um.

11.4 Drop budget
----------------

The 3% static drop is split into 1% for the tile and 2% for the top level,
because the drops of the two levels add. Each SRAM is taken at 1.5 mW. The
table below gives the split with the estimates of the top level, which are
OpenROAD's analyze_power_grid with the kit's resistances (0.401 ohm per
square on M7 to M9), fed by the bumps of Section 11.3 at their origin.
Run cl-pdn1 is the floorplan of the grid with the tiles' power alone, and
run cl-pdn2 rebuilds the grid, with the M6 pairs of the strips at 5.4 um,
on the routed top level of run cl-r8 and adds the power of every top-level
cell from sign-off run so_cl4 (31.0 mW). Runs cl-pdn4 and cl-pdn5 repeat
cl-pdn2 with the strips' M5 straps and with their M6 pairs at 10.8 um; the
grid as built is cl-pdn5's. All are estimates, since sign-off's drop check needs the routed database
and its workload power, and it has not run on this grid.

========================== ====== ==================================================
part                       limit  figure
========================== ====== ==================================================
tile, below its M6 pins    1%     0.22% (sign-off run so_tile5 on tile-r7)
top, at a tile             2%     VDD 8.95 mV (1.28%), VSS 6.64 mV (0.95%), cl-pdn1;
                                  VDD 9.01 mV (1.29%), VSS 6.85 mV (0.98%), cl-pdn5
top, worst cell            2%     VDD 7.78 mV (1.11%), VSS 9.51 mV (1.36%), cl-pdn5,
                                  at the clock delay buffers beside tile 5
both levels                3%     1.58% (0.22% and 1.36%)
========================== ====== ==================================================

Of a tile's drop, about 0.4% lies between its M6 pins and M9 (the drop with
every M9 strap fed) and the rest in the mesh between the bumps and the tile.
The M8 and M9 resistances of the flow's final report, lower than the kit's,
give 8.12 mV at the same node of cl-pdn1.

12 Budgets
==========

12.1 Cluster
------------

The cluster's port budgets are given in Section 2.2 of the interface
specification. They count from the mean clock arrival at the registers.

12.2 Tile
---------

The tile is timed alone with the budgets below, derived from the top level's
paths to and from its pins.

================================ ====== =================== ===================
ports                            mode   input delay max     output delay max
================================ ====== =================== ===================
``ms_*``                         func   872 ps (78%)        872 ps (78%)
all other ports                  func   667 ps (60%)        667 ps (60%)
all ports                        shift  6 ns                6 ns
================================ ====== =================== ===================

The minimum input and output delay is 0 at every port in both modes.

The mesh-stop budget is the cluster's 722 ps plus 150 ps for the top level:
about 40 ps for the port buffer in the south strip, about 50 ps for the route
of about 150 um on M7 from the strip to a back-row tile, 40 ps for the top
level's part of the clock variation between the levels (Section 10.3) and
20 ps of margin. The tile keeps 239 ps from its pin to its port register.

The north pins connect to the crossbar. The top level's leg takes about 60 ps
of clock-to-output or setup, 40 ps of buffer, 50 ps for about 150 um of M7
across the neighbouring tile and 40 ps for its part of the clock variation,
which is about 190 ps of the 444 ps left to it by the tile's 667 ps.

For hold, the tile's own part of the clock variation is likewise inside its
timing. The top level's part is covered by the minimum delay of its own leg,
the port buffer and the route, and the project's check of the port budgets
measures the margin that remains at all eight placements.

In shift mode a chain passes from one tile's ``scan_out`` to the next
element of its chain at the top level or in the west strip. The tile keeps
4 ns on each side of such a hop, which leaves the top level 2 ns of the
10 ns period for the route between them.

13 Size
=======

The first synthesis of the tile with two threads gave 39,234 cells, of which
9,299 are flip-flops, 228 clock gates and 4 SRAMs, against the plan's
estimate of 25,000. The home alone is about 23,500 generic cells, mostly its
tables: the input queue (1,296 flip-flops), the issue versions (1,024), the
write buffers (1,036) and the row ages (896). One thread fewer saves about
4,000 cells, but the throughput goal of 1,990 requests per 1,000 cycles needs
16 threads, so ``THREADS`` is 2. The top level maps to about 38,000 cells, of
which the crossbar's order FIFOs (8 x 32 entries of 24 bits) are about 80%.
The sign-off limits plan 50,000 cells for the tile and 34,000 for the top
level, and allow synthesis 1.5 times that.

14 Models
=========

14.1 Murphi models
------------------

Two Murphi models are checked by ``make model`` with rumur. Both check
ownership, data, order and deadlock, and each rule that they rely on is shown
to matter by a copy of the model with that rule turned off, which must fail.

The message model has two tiles, one line homed at tile 0, two threads, two
outstanding entries, two places per home and a fabric skew of two cycles,
with every path collapsed to one cycle and one core reset per run. It leaves
out request and response credits, issue pacing and the check-slot limit,
and with one home it does not exercise the round robin between homes. It
passes with 307,000 states in 159 s. With the check delay below the fabric's
skew, with a load's entry freed at its data, or with a fabric that keeps its
requests across a reset, it fails.

The pipeline model follows the home cycle by cycle with its tables, the write
buffer and both stall rules. Versions are 3 bits with a window of 2, a
quarter of the range as 64 is of 256. It has one line, one bank of two rows
of two bytes, and one live load, and it leaves out the queue, credits, parity,
sequence and counters. It passes with 15.4 million states in 92 s, and fails
without stall rule 2, without clamping, or without row ages.

14.2 Results
------------

The models settled the following points, which the sections above state.

- A check right behind a commit to its row waits two cycles, one cycle later
  it waits one, and stage 0 is never held more than two cycles in a row.
- Stall rule 2 holds only records that read the bank's SRAMs.
- The empty flag is cleared by the first commit whatever its mask, so
  correctness depends on the image pass writing every row in full before any
  load is issued, which ``cfg_go`` ensures.

Each counterexample is a directed case of the home in ``tests/cases``,
generated with the Python reference model ``model/cta_ref.py``: lost commit,
untouched bytes, row age, check before its commit and tag reuse. The last two
expect an error on a legal load, to show the hazard that the tile must
prevent.
