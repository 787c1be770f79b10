# ==============================================================================
# grt_open.tcl
# Global-route layers: signals on M2 to M7, the low layers derated
# ==============================================================================

# The route stage repairs the design rules first (grt_repair.tcl).
source $::env(PROJECT_DIR)/flow/cta_cluster/legalize.tcl
source $::env(PROJECT_DIR)/flow/cta_cluster/grt_repair.tcl
if {![info exists ::cta_eco]} {
  cta_repair_before_route
}

# The global router blocks the top routing layer over a block whose
# obstructions reach the layer below it, which would close M7 over the
# tiles. M9 is made the top layer for the global router alone, and M8 and M9
# are closed by obstructions over the die, which keeps every guide on M2 to
# M7 and M7 open over the tiles. M8 and M9 carry the grid alone.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach name {M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
source $::env(PROJECT_DIR)/flow/cta_cluster/grt_layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M9 -clock $::cta_clock_layers
