.. ============================================================================
.. cluster-place.rst
.. Cluster placement runs cl-p1 to cl-p3
.. ============================================================================

==============================
Cluster placement, first runs
==============================

1 Setup
=======

The top level is placed with the eight tiles as hardened blocks, timed by
Liberty views written from the placed tile (run tile-p5), one corner per
session. The outline is 747.8 x 366.1 um, with the tiles in two rows of four,
12 um channels, a south strip for the mesh-stop buffers, a north crossbar
strip and a west strip. The picture ``cta_cluster_place.png`` shows run cl-p2
(the standard cells are too small to draw at this scale).

2 Runs
======

Run cl-p1 ended at WNS -585.4 ps and TNS -2,979 ns. Its worst path ran from
``scan_en`` into a tile's scan enable, a path that only the flow times,
because sign-off holds ``scan_en`` by case analysis in each mode; the next
paths ran from the configuration net in ``clk`` to the register block in
``clk_axi``.

Run cl-p2 reached WNS -51.6 ps and TNS -760 ps, within the 5% of the period
aimed at, with the worst path from tile 7 to ``ms7_req_data[88]``. Its scripts
were changed before they were committed.

Run cl-p3, made with the scripts as committed in a463b2f (as far as their
file dates show), ended at
WNS -139.0 ps and TNS -1,665 ps. Its failing endpoints are all mesh-stop
request outputs of tile 7:

.. code-block:: text

   ms7_req_data[54] (output)             356.00  494.98 -138.98 (VIOLATED)
   ms7_req_data[57] (output)             356.00  472.98 -116.98 (VIOLATED)
   ms7_req_data[66] (output)             356.00  431.72  -75.72 (VIOLATED)

The crossbar's stage A and stage B registers sit above their columns as
intended (``place_xbar_stages.txt``: tile 0's stages at a mean x of 111 um in
column 0, tile 3's at 655 um in column 3).

Run cl-p7 keeps repair off the nets that cross the front row from repeaters
placed at the back-row tiles' mesh-stop pins in the row channel, and places
the stage registers and configuration net by script. It ended at WNS +21.3 ps
and TNS 0; the worst paths are ``cfg_rdata`` into the configuration net
(+21.3 ps), ``status[3]`` (+26.0 ps) and a back-row mesh-stop output
(+30.6 ps). A global route in a scratch session still overflowed heavily
(565,332 with the stock router, 82,523 with ``-use_cugr``), so routing needs
work first. Runs swing by about 100 ps between repeats (cl-p3 against cl-p5).

3 Open
======

The mesh-stop outputs of the back-row tile 7 miss the 389 ps left after the
722 ps budget. The cause was not analysed further in this session, and the
difference between cl-p2 and cl-p3 was not traced. Hold (-50.8 ps at FF) is
not repaired, the clock tree is not built and the top level's cell count
(55,868 placed, with 2,720 port buffers) exceeds the planned 34,000.
