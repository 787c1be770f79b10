# ==============================================================================
# grt_close.tcl
# Layer range and obstructions restored after global routing
# ==============================================================================

set block [ord::get_db_block]

# The route stage repairs what the global router's parasitics still show,
# with the route's obstructions in place (grt_repair.tcl).
if {![info exists ::cta_eco]} {
  cta_repair_after_route
}

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::cta_clock_layers

# No guide may stand on M8 or M9, which carry the grid alone.
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M8 M9}} {
      incr guides
    }
  }
}
if {$guides > 0} {
  error "$guides global-route guides on M8 or M9"
}
