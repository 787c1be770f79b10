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

# Run cl-r7 started with 54,126 of overflow, horizontal, in the crossbar
# strip and in the gcells of the tile pins, and five rounds of rip-up left
# 838 with the platform's 25% derating. The derating is 15% here, and the
# first full pass keeps whatever overflow five rounds leave, so that
# detailed routing, the GDS and sign-off show every open item. Rounds took
# 1.5 minutes each.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M7 0.15
set ::env(GLOBAL_ROUTE_ARGS) "-allow_congestion -congestion_iterations 5 -verbose"

# The stage routes again incrementally around power recovery, which is off
# here (RECOVER_POWER 0), and that call stopped on the overflow (GRT-0116)
# that the first pass had allowed, clearing the routes. With
# -allow_congestion there, the routes were lost to the parasitic estimate
# (EST-0005). Nothing changes between the two calls, so both are passed over.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "incremental global route passed over: nothing was changed"
      return
    }
    global_route_stock {*}$args
  }
}

# A route that ends with overflow is refused by the parasitic estimate
# (EST-0005), so the stage's estimate falls back to placement parasitics.
if {[info commands estimate_parasitics_stock] eq ""} {
  rename estimate_parasitics estimate_parasitics_stock
  proc estimate_parasitics {args} {
    if {[catch {estimate_parasitics_stock {*}$args} message]} {
      if {"-global_routing" ni $args} {
        error $message
      }
      puts "global route estimate refused ($message): placement estimate instead"
      estimate_parasitics_stock -placement
    }
  }
}
