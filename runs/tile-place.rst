.. ============================================================================
.. tile-place.rst
.. Tile placement runs tile-p1 to tile-p5
.. ============================================================================

===========================
Tile placement, first runs
===========================

1 Bands for the forwarding change
=================================

The floorplan keeps two bands of 11 x 93.6 um (2,060 um2) beside the SRAM pin
faces below 40% placement density. In run tile-p1 the bands were made with
``create_blockage -density 40 -soft``, and legalization failed on taps and
end caps under them. OpenROAD drops ``-soft`` when a density is given (its
warning ODB-1016; the log of that run was not kept), so the legalizer treated
the bands as full. In run tile-p2 the taps were
placed first, and the bands came out empty of cells, although timing closed
at +10.2 ps with the worst path in a 32-bit counter. Run tile-p3 makes the
bands directly in the database as soft blockages with a maximum density of
40%; they placed at 12.7% and 10.2%.

2 Result
========

Run tile-p3 gave the figures below (``place_summary.txt``).

.. code-block:: text

   setup WNS (slow)             27.5 ps
   setup TNS (slow)             0.0 ps
   hold WNS (fast)              -3.1 ps
   SRAM output slack (slow)     205.6 ps
   cells (no taps)              40134
   utilization with SRAMs       57.7%
   scan flops                   9336
   clock gates                  228
   SLVT cells                   88 (0.2%)

The worst path runs from ``scan_en`` to the scan enables of the home's input
queue, a path that only the flow sees, because sign-off holds ``scan_en`` by
case analysis in each mode. The SRAM to merge and compare paths keep 205.6 ps,
above the 120 ps that the forwarding change needs.

3 Supply connections
====================

The flow check of the placed database found 6,554 supply pins of repair
buffers on no net:

.. code-block:: text

   FAIL   supplies                   6554 unconnected supply pins place6359/VDD ...

Placement now ends with ``global_connect``. Run tile-p4 repeated tile-p3 with
that change at eight threads and gave identical timing; the flow check passes
all three items.

4 Repacked tag and store code
=============================

Run tile-p5 placed the tile after the tag and store code were repacked so that
every request bit carries information. Synthesis gave 40,313 cells; placement
gave WNS +25.9 ps, TNS 0, hold -1.5 ps at FF, 162.0 ps on the SRAM to merge
and compare paths and 58.0% utilization. The worst path is again from
``scan_en``, now to the home's line versions. The flow and floorplan checks
pass.

5 Not checked
=============

Hold is not repaired (-3.1 ps at the SRAM inputs, ideal clocks); the clock
tree, scan stitching and routing are not run. The SRAM figures rest on its
typical-only model with a 10% derate, so they are estimates.
