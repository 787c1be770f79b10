# ==============================================================================
# grt_close.tcl
# Layer range and obstructions restored after global routing
# ==============================================================================

set block [ord::get_db_block]

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::cta_clock_layers

# No guide may stand on M9, where the detailed router has no layer.
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M9"} {
      incr guides
    }
  }
}
if {$guides > 0} {
  error "$guides global-route guides on M9"
}
