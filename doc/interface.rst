.. ============================================================================
.. interface.rst
.. Ports, flits, records and registers of taygete-cta
.. ============================================================================

=======================================
taygete-cta interface specification
=======================================

1 Overview
==========

taygete-cta is a coherence torture agent cluster. It attaches to the coherent
mesh of the server processor through eight mesh stops, one for each agent tile,
and is controlled by software through one AXI4-Lite slave port. All logic runs
on the core clock ``clk`` at 1.111 ns and on ``clk_axi``, which is ``clk``
divided by two inside the cluster in the phase given by ``axi_phase``. Every
input is synchronous to one of these two clocks.

Bit numbering is little-endian. A field written ``[h:l]`` occupies bits ``h``
down to ``l``. Byte ``k`` of a 128-bit data field is bits ``[8k+7:8k]``.

2 Cluster ports
===============

2.1 Port list
-------------

The cluster ports are listed below by interface. The edge column gives the
side of the cluster outline on which the pins are placed.

========================= === ===== ======= ===========================================================
port                      dir width clock   function
========================= === ===== ======= ===========================================================
``clk``                   in  1     --      core clock, 1.111 ns
``axi_phase``             in  1     clk     high in the clk cycle in which the system's AXI clock rises
``rst_n``                 in  1     clk     core reset, synchronous, active low
``scan_en``               in  1     clk     scan shift enable
``scan_in[15:0]``         in  16    clk     scan chain inputs
``scan_out[15:0]``        out 16    clk     scan chain outputs
``status[7:0]``           out 8     clk     bit i is high while tile i has counted an error
``irq``                   out 1     clk     error interrupt, level
``s_axi_aresetn``         in  1     clk_axi AXI4-Lite reset, synchronous, active low
``s_axi_awvalid``         in  1     clk_axi write address valid
``s_axi_awready``         out 1     clk_axi write address ready
``s_axi_awaddr[11:0]``    in  12    clk_axi write byte address
``s_axi_wvalid``          in  1     clk_axi write data valid
``s_axi_wready``          out 1     clk_axi write data ready
``s_axi_wdata[31:0]``     in  32    clk_axi write data
``s_axi_wstrb[3:0]``      in  4     clk_axi write strobes
``s_axi_bvalid``          out 1     clk_axi write response valid
``s_axi_bready``          in  1     clk_axi write response ready
``s_axi_bresp[1:0]``      out 2     clk_axi write response
``s_axi_arvalid``         in  1     clk_axi read address valid
``s_axi_arready``         out 1     clk_axi read address ready
``s_axi_araddr[11:0]``    in  12    clk_axi read byte address
``s_axi_rvalid``          out 1     clk_axi read data valid
``s_axi_rready``          in  1     clk_axi read data ready
``s_axi_rdata[31:0]``     out 32    clk_axi read data
``s_axi_rresp[1:0]``      out 2     clk_axi read response
``ms<i>_req_valid``       out 1     clk     request flit valid, tile i (i = 0 to 7)
``ms<i>_req_data[191:0]`` out 192   clk     request flit
``ms<i>_req_credit``      in  1     clk     one request credit returned by the mesh stop
``ms<i>_rsp_valid``       in  1     clk     response flit valid
``ms<i>_rsp_data[143:0]`` in  144   clk     response flit
``ms<i>_rsp_credit``      out 1     clk     one response credit returned to the mesh stop
========================= === ===== ======= ===========================================================

The clock, reset, AXI4-Lite, status, interrupt and scan pins are on the west
edge. The mesh-stop pins are on the south edge, each tile's group below its
column. The mesh-stop group is 8 x 340 = 2,720 pins.

2.2 Port timing
---------------

Every output is driven by a register. Every mesh-stop input is captured by a
register with no logic on the path other than buffering, and the other inputs
pass at most one level of next-state logic before their register. The budgets below
are counted from the mean clock arrival at the registers.

======================== ====== ================ =================
ports                    mode   input delay max  output delay max
======================== ====== ================ =================
``ms*``                  func   722 ps           722 ps
``s_axi_*``              func   1,000 ps         1,000 ps
``status*``, ``irq``     func   --               556 ps
all other ports          func   556 ps           556 ps
all ports                shift  5 ns             5 ns
======================== ====== ================ =================

The ``s_axi_*`` delays are counted against ``clk_axi``. Minimum delays are
0 ps. The board side drives each input with a ``BUFx4_ASAP7_75t_R`` and loads
each output with 4 fF.

3 Mesh-stop interface
=====================

3.1 Request flit
----------------

A tile sends one request flit in each cycle in which ``ms<i>_req_valid`` is
high. The request flit is laid out as follows.

=========== ======== ===========================================================
field       bits     content
=========== ======== ===========================================================
type        [1:0]    ``01`` load, ``10`` store; other codes are never sent
address     [41:2]   physical address of the lowest byte in the mask
mask        [57:42]  byte mask within the 16-byte chunk; bit k is byte k
tag         [62:58]  ``{generation, thread, entry[2:0]}`` (Section 3.7)
data        [190:63] store data, byte k at ``[63+8k+7:63+8k]``; zero for a load
parity      [191]    even parity over bits [190:0]
=========== ======== ===========================================================

The mask is contiguous: it covers bytes ``first`` to ``last`` of one chunk,
with 1 to 16 bytes. Data bytes outside the mask are zero. The chunk address is
``address[39:4]``, and ``address[3:0]`` equals ``first``.

3.2 Response flit
-----------------

The mesh stop sends one response flit in each cycle in which
``ms<i>_rsp_valid`` is high. The response flit is laid out as follows.

=========== ======== ===========================================================
field       bits     content
=========== ======== ===========================================================
type        [1:0]    ``01`` load data, ``10`` store acknowledge
tag         [6:2]    tag of the request
status      [15:7]   zero for a completed request; any other value is a fabric error
data        [143:16] load data, byte k at ``[16+8k+7:16+8k]``; don't care for an acknowledge
=========== ======== ===========================================================

A response is taken by the tile's thread that owns the tag. A response is
dropped, and counted in the tile's ``DROPPED`` register, when its tag is not
outstanding, when its generation differs from the entry's, when its type does
not match the outstanding request, or when its type code is ``00`` or
``11``. A response with a non-zero status completes its request as usual and
is counted in ``FABRIC``. A dropped response is counted in ``DROPPED`` alone,
whatever its status.

3.3 Credits
-----------

Each direction uses credits, with at most one credit returned per cycle.

- Requests. The tile sends a request only while it holds a request credit. A
  pulse on ``ms<i>_req_credit`` returns one credit. The tile holds no credit
  after reset, and the mesh stop returns its initial credits (at most 31)
  after ``rst_n`` is released, the first of them no earlier than the fourth
  cycle after the release, because the reset reaches the tiles through three
  staging registers.
- Responses. The mesh stop sends a response only while it holds a response
  credit. The tile has two response slots. It returns one credit on
  ``ms<i>_rsp_credit`` in each of the first two cycles after its reset ends,
  and afterwards one credit for each response that it has taken. The credit
  of an acknowledge or of a dropped response is on ``ms<i>_rsp_credit`` two
  cycles after the response was on ``ms<i>_rsp_valid``, and that of load data
  in the cycle after the data leaves its slot, three cycles after at the
  earliest. A credit due in a cycle that already returns one follows in a
  later cycle.

3.4 Requirements on the fabric
------------------------------

The checker relies on the following properties of the mesh. They are
interface requirements of the cluster.

1. Stores to one 64-byte line are serialized. Their acknowledges are
   registered at the tiles' response ports in the order of serialization, and
   at least one cycle apart.
2. A load returns, for each byte, the value of the last store to that byte
   serialized before the load, or the value of the image store of the run
   (specification, Section 2.5).
3. The data of a load that read a store is registered at the tile no more
   than D = 8 cycles before that store's acknowledge is registered.
4. Every request receives exactly one response.
5. While ``rst_n`` is asserted, the mesh stops of the cluster complete or
   discard every request that they accepted before, together with its
   response, and return no response to the tiles. ``rst_n`` must stay asserted
   until this is done. The agent side of each mesh stop is reset by
   ``rst_n``, so that the credit counters on both sides restart together.
6. Software gives each cluster of the die a hot set of its own (Section 5.3),
   which no other agent stores to while a run is in progress.

3.5 Address and hot set
-----------------------

Every request falls in the hot set, a 16 KB region of 256 lines. The address
of byte ``o`` of chunk ``c`` of line ``n`` is
``{BASE[25:0], n[7:0], c[1:0], o[3:0]}``, where ``BASE`` is the tile register
of Section 5.3. The home of line ``n`` is tile ``n[2:0]``. Line ``n`` is line
``n[7:3]`` within its home.

3.6 Store data
--------------

Every byte of a store carries the 8-bit store code
``{tile[2:0], thread, sequence}``. The thread field has ``TW`` bits (Section
3.7) and the sequence field the remaining ``5 - TW`` bits, the low bits of the
count of stores of that thread since the start of the run. With two threads
the code is ``{tile[2:0], thread[0], sequence[3:0]}``. A load whose byte matches
neither the last nor an allowed earlier value is reported as an error.

3.7 Tag
-------

The 5-bit tag names the outstanding entry. Its fields depend on the number of
threads per tile, so that every bit carries information.

========== ============ ================== ================================================
THREADS    entry        thread             generation
========== ============ ================== ================================================
1          [2:0]        none (TW = 0)      [4:3]
2          [2:0]        [3] (TW = 1)       [4]
3          [2:0]        [4:3] (TW = 2)     none
========== ============ ================== ================================================

The generation counts the allocations of the entry modulo ``2^(2 - TW)``. It
is zero for the first allocation after reset. A response that carries the
entry's number but another generation belongs to an earlier request of that
entry and is dropped.

4 Record interface between tiles and crossbar
=============================================

The ports below connect each tile to the crossbar in the top level. They are
the tile's north-edge pins, and they are given here because the tile is
delivered as a hardened block with its own timing views.

4.1 Tile ports
--------------

The tile ``cta_tile`` has the following ports. ``tile_id`` is tied to the
instance number in the top level.

======================== ===== ====== ===========================================================
port                     dir   width  function
======================== ===== ====== ===========================================================
``clk``                  in    1      core clock
``rst_n``                in    1      core reset from the top level's reset staging
``tile_id[2:0]``         in    3      instance number, static
``scan_en``              in    1      scan shift enable
``scan_in[3:0]``         in    4      scan chain inputs
``scan_out[3:0]``        out   4      scan chain outputs
``ms_req_valid``         out   1      request flit valid
``ms_req_data[191:0]``   out   192    request flit
``ms_req_credit``        in    1      request credit
``ms_rsp_valid``         in    1      response flit valid
``ms_rsp_data[143:0]``   in    144    response flit
``ms_rsp_credit``        out   1      response credit
``evt_rsp_valid``        out   1      response-lane order event
``evt_rsp_check``        out   1      the response-lane event is a check (else a commit)
``evt_rsp_home[2:0]``    out   3      home of the response-lane record
``evt_req_valid``        out   1      request-lane order event (an issue record)
``evt_req_home[2:0]``    out   3      home of the request-lane record
``grant_valid``          in    1      grant from the allocator
``grant_home[2:0]``      in    3      home whose queue head is to be launched
``rec_out_valid``        out   1      record launched to the crossbar
``rec_out_data[169:0]``  out   170    record
``rec_in_valid``         in    1      record delivered to this tile's home
``rec_in_data[169:0]``   in    170    record
``rec_credit``           out   1      the home has taken one record out of its input queue
``cfg_valid``            in    1      configuration bus command, one cycle
``cfg_write``            in    1      write (else read)
``cfg_bcast``            in    1      write to every tile
``cfg_tile[2:0]``        in    3      addressed tile, when not broadcast
``cfg_addr[3:0]``        in    4      tile register number
``cfg_wdata[31:0]``      in    32     write data
``cfg_rdata[31:0]``      out   32     read data, zero when not answering
``cfg_go``               in    1      every tile reports ``done`` (Section 5.3)
``sts_done``             out   1      ``done`` of ``CTRL`` (Section 5.3)
``sts_error``            out   1      this tile's home has counted an error since the last clear
``sts_idle``             out   1      no request outstanding and no record pending
======================== ===== ====== ===========================================================

4.2 Record format
-----------------

Every record is 170 bits. The fields are the following.

=========== ========== ================================================================
field       bits       content
=========== ========== ================================================================
type        [1:0]      ``01`` issue, ``10`` commit, ``11`` check
tile        [4:2]      source tile
thread      [6:5]      source thread
entry       [9:7]      outstanding table entry (the low tag bits)
line        [14:10]    line within the home (line index bits [7:3])
chunk       [16:15]    chunk within the line
mask        [32:17]    byte mask within the chunk
long        [33]       check of a load that lived more than 64 cycles; the check is unverifiable
sequence    [37:34]    count of records from this source tile to this home, modulo 16
parity      [41:38]    bit k is the even parity of data word k (bits [32k+31:32k] of data)
data        [169:42]   commit: store data; check: load data; issue: zero
=========== ========== ================================================================

The home counts a record whose parity or sequence does not match in its
``LINK`` register, and applies it all the same.

With one or two threads per tile the thread field's high bit is always 0. The
crossbar does not carry that bit and delivers it to the home as 0, so no
crossbar register holds a constant.

4.3 Order events and grants
---------------------------

A tile emits an order event for every record that it generates. Commits and
checks use the response lane (``evt_rsp_*``), and issues use the request lane
(``evt_req_*``). The event outputs are registered, so an event is on the pins
in the cycle after its record is generated. The records are generated in the
cycles below, counted at the tile's pins (specification, Section 4.1).

======== ============================================================ ==================
record   generated in                                                 event on the pins
======== ============================================================ ==================
issue    cycle q, with the load on ``ms_req_valid`` in cycle q        cycle q + 1
commit   cycle a + 1, with the store acknowledge on ``ms_rsp_valid``  cycle a + 2
         in cycle a
check    cycle d + 9 at the earliest, with the load data on           the cycle after
         ``ms_rsp_valid`` in cycle d, and never in the cycle after    the release
         any acknowledge was on ``ms_rsp_valid``
======== ============================================================ ==================

A grant at the tile's pins in cycle g makes the tile launch the head record of
that home's queue, which appears at ``rec_out`` in cycle g + 2. A tile receives
at most one grant a cycle, and only for a home for which it has a record
pending.

A record launched at ``rec_out`` in cycle r is delivered at the home's
``rec_in`` in cycle r + 3, for every pair of tiles. The home returns one pulse on
``rec_credit`` for each record that it takes out of its input queue, which
holds eight records.

4.4 Configuration bus
---------------------

The configuration bus carries register accesses from the register block to the
tiles. A command is valid for one cycle. A write goes to the addressed tile,
or to every tile when ``cfg_bcast`` is set. A read addresses one tile, which
drives ``cfg_rdata`` in the second cycle after the command and zero otherwise.

5 Registers
===========

5.1 Access rules
----------------

The AXI4-Lite slave serves one transaction at a time. When a read and a write
are both waiting, the write is served first. A write is complete when both
its address and its data have been accepted, in either order. Every register
is 32 bits wide and word aligned.

The responses are the following.

===================================================================== ==========
case                                                                  response
===================================================================== ==========
access to a defined register                                          OKAY
address with bits [1:0] not zero                                      SLVERR
address that no register occupies                                     SLVERR
write with ``s_axi_wstrb`` other than ``1111``                        SLVERR, no effect
write to a read-only register                                         OKAY, no effect
access to a tile register while the core is in reset                  SLVERR, no effect
===================================================================== ==========

Read data is zero with an SLVERR response.

5.2 Cluster registers
---------------------

The cluster registers occupy the low part of the address space.

========= =============== ===== =======================================================
address   name            type  content
========= =============== ===== =======================================================
``0x000`` ``ID``          RO    ``0x435441nn``, where nn is the number of threads per tile
``0x004`` ``STATUS``      RO    [0] core in reset, [1] every tile reports ``done`` (Section 5.3),
                                [2] every tile is idle, [3] some tile has counted an error,
                                [15:8] error flag of each tile
``0x008`` ``IRQ_ENABLE``  RW    [0] enables ``irq``; reset value 0
``0x040`` ``BCAST_<r>``   WO    ``0x040 + 4r``: write tile register r of every tile
``0x100`` ``TILE<t>_<r>`` RW    ``0x100 + 0x40t + 4r``: tile register r of tile t
========= =============== ===== =======================================================

``irq`` is high while ``IRQ_ENABLE[0]`` is set and some tile has counted an
error. Reads of the broadcast window return SLVERR.

5.3 Tile registers
------------------

Each tile holds the registers below. The counters are 32 bits wide and wrap.
The ``CLEAR`` command and a core reset clear the counters, ``ERR0`` and
``ERR1``, so that the next error is captured.

=== ============ ===== ============================================================================
r   name         type  content
=== ============ ===== ============================================================================
0   ``CTRL``     RW    write: [0] START, [1] STOP, [2] CLEAR (commands, read as zero); [5:4] PATTERN
                       (0 uniform, 1 hot-home, 2 hot-line, 3 uniform); read: [5:4] PATTERN,
                       [8] running (from START until the drain ends, the wait for ``cfg_go``
                       included), [9] image pass in progress, [10] done, [11] idle
1   ``SEED``     RW    LFSR seed of the run
2   ``BASE``     RW    [25:0] hot set base, address bits [39:14]
3   ``HOT``      RW    [7:0] hot line of the hot-line pattern, [10:8] hot home of the hot-home pattern
4   ``REQUESTS`` RO    requests sent by this tile's threads
5   ``CHECKS``   RO    checks applied at this tile's home
6   ``ERRORS``   RO    checks with at least one erroneous byte
7   ``UNVERIF``  RO    checks with no erroneous byte and at least one unverifiable byte
8   ``COMMITS``  RO    commits applied at this tile's home
9   ``STALLS``   RO    cycles in which the home pipeline held a record for its bank
10  ``DROPPED``  RO    responses dropped by this tile
11  ``FABRIC``   RO    responses with a non-zero status
12  ``LINK``     RO    records received with a parity or sequence mismatch
13  ``ERR0``     RO    first error: [31] valid, [26:24] source tile, [23:22] thread, [21:19] entry,
                       [18:14] line, [13:12] chunk, [11:8] byte (the lowest erroneous byte of
                       the check), [7:0] loaded value
14  ``ERR1``     RO    first error: [31:24] last value, [23:16] last version, [15:8] previous value,
                       [7:0] issue version
15  ``LONG``     RO    checks sent with the long flag by this tile's threads
=== ============ ===== ============================================================================

The registers ``SEED``, ``BASE``, ``HOT`` and ``PATTERN`` must not be written
while a run is in progress. Their reset value is zero. Every ``CTRL`` write
writes PATTERN, so a command written during a run carries the run's pattern.
Bits outside the fields read as zero and ignore writes.

``done`` (``CTRL`` [10]) rises when every image store of the tile's run has
been acknowledged. It falls at a core reset, at a START that starts a run and
at every ``CTRL`` write with STOP to the tile, broadcast or its own. A tile
stopped before its image pass ends does not raise ``done`` in that run.

5.4 Run control
---------------

A run is started by a broadcast write of ``CTRL`` with START set. Each tile
then stores the image (specification, Section 2.5) over its own 32 homed
lines, reports ``sts_done`` when every image store is acknowledged, and starts
random traffic once ``cfg_go`` shows that all eight tiles are done. A STOP
command ends the issue of new requests; outstanding requests complete and the
tile becomes idle. A START while a run is in progress is ignored. The
counters are read at any time.

A START written to one tile (``TILE<t>_CTRL``) starts that tile alone. It
stores its image and then waits until all eight tiles report ``done``. Because
a STOP clears ``done``, a tile started alone after a broadcast STOP sends no
random request until every tile has stored its image in a new run. A tile
already in its random phase goes on when another tile's ``done`` falls.
