.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=================
taygete-cta runs
=================

1 Table
=======

Every run that decided something is listed below, failed ones too. Timing is
at the SS corner (0.63 V, 100 C) with 5% derates, 33 ps setup uncertainty,
ideal clocks and placement parasitics; hold is at FF. Overflow is the global
placer's final overflow. No run has reached routing, so there is no DRC
count yet. The commit is the one whose files the run used.

========= ========= ========== ========= ========= ========== ======== ========== ======== ============= =================
run       level     stage      WNS (ps)  TNS (ps)  hold (ps)  overflow DRC        cells    area (um2)    commit
========= ========= ========== ========= ========= ========== ======== ========== ======== ============= =================
tile-p1   cta_tile  legalize   --        --        --         --       --         --       --            before 90f78a9
tile-p2   cta_tile  place      +10.2     0         --         --       --         40,005   6,301         before 90f78a9
tile-p3   cta_tile  place      +27.5     0         -3.1       0.195    --         40,134   6,328         90f78a9
tile-p4   cta_tile  place      +27.5     0         -3.1       0.195    --         40,134   6,328         14a981c
tile-p5   cta_tile  place      +25.9     0         -1.5       0.193    --         40,484   6,388         8325372
cl-p1     cluster   place      -585.4    -2,979,405 -65.5     --       --         52,899   8,242         before a463b2f
cl-p2     cluster   place      -51.6     -760       -50.8      0.194    --         55,749   8,530         before a463b2f
cl-p3     cluster   place      -139.0    -1,665     -50.8      --       --         55,868   8,573         a463b2f
cl-p7     cluster   place      +21.3     0          -50.8      --       --         55,309   8,417         this commit
========= ========= ========== ========= ========= ========== ======== ========== ======== ============= =================

Area is standard-cell area without taps; in the tile the four SRAMs add
6,224 um2, and the cluster's cells are counted without its eight tiles.
Runs cl-p1 and cl-p2 used earlier versions of the cluster scripts that were
not kept; cl-p3 is the first run of the committed ones.
