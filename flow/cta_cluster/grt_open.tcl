# ==============================================================================
# grt_open.tcl
# Global-route layers: signals on M2 to M8, the low layers derated
# ==============================================================================

# The global router blocks the top routing layer over a block whose
# obstructions reach the layer below it. M9 is made the top layer for the
# global router alone and closed by an obstruction over the die, which keeps
# every guide on M2 to M8 and M7 open over the tiles.
set block [ord::get_db_block]
set die   [$block getDieArea]
set m9    [[ord::get_db_tech] findLayer M9]

odb::dbObstruction_create $block $m9 [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# Over a tile the top's M8 straps are 1.6 um wide, 1.0 um apart and 5.4 um
# in pitch. A wire beside a strap of 1 um or more needs 1.0 um of spacing
# once it runs 1.8 um along it, so the gaps of 1.0 and 1.2 um hold no
# signal track, and 1,240 of the 1,407 M8 markers of run cl-r17's second
# round were such spacings over the tiles. M8 is closed to the global
# router over each tile; it stays open over the strips and channels.
set m8 [[ord::get_db_tech] findLayer M8]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
source $::env(PROJECT_DIR)/flow/cta_cluster/grt_layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M9 -clock $::cta_clock_layers

source $::env(PROJECT_DIR)/flow/cta_cluster/legalize.tcl
