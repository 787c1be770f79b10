# ==============================================================================
# grt_open.tcl
# Global-route layer range that leaves M7 open over the tiles
# ==============================================================================

# The global router blocks the top routing layer over a block whose
# obstructions reach the layer below it. The tiles obstruct M1 to M6, so with
# M7 on top every route that crosses a tile is put on a blocked layer. M8 is
# made the top layer for the global router alone and closed by an obstruction
# over the die, which keeps every guide on M2 to M7.
set block [ord::get_db_block]
set die   [$block getDieArea]
set m8    [[ord::get_db_tech] findLayer M8]

odb::dbObstruction_create $block $m8 [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M7

source $::env(PROJECT_DIR)/flow/cta_cluster/legalize.tcl

# Repair after global routing is skipped: the tree stage has repaired what
# it can, and a full repair here would take longer than detailed routing.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The first full pass keeps the overflow that five rounds of rip-up leave
# (54,126 on the placement of run cl-r7, horizontal, in the crossbar strip
# and in the gcells of the tile pins), so that detailed routing, the GDS and
# sign-off show every open item. Thirty rounds took 1.5 minutes each.
set ::env(GLOBAL_ROUTE_ARGS) "-allow_congestion -congestion_iterations 5 -verbose"

# The stage routes again incrementally after power recovery, and that call
# stops on any overflow (GRT-0116) whatever the first one allowed. With
# -allow_congestion there, the routes were then lost to the parasitic
# estimate (EST-0005), so the overflow error of that call alone is reported
# and passed over.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-end_incremental" ni $args} {
      return [global_route_stock {*}$args]
    }
    if {[catch {global_route_stock {*}$args} message]} {
      if {![string match *GRT-0116* $message]} {
        error $message
      }
      puts "incremental global route left overflow: $message"
    }
  }
}
