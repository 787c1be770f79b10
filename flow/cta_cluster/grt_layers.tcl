# ==============================================================================
# grt_layers.tcl
# Global-route layers and derating of the top level
# ==============================================================================

# Sourced by the route stage (grt_open.tcl) and, as the level's
# FASTROUTE_TCL, by the hold ECO's incremental route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# With M2 to M7 all derated by 15%, detailed routing of runs cl-r11d and
# cl-r13 left 42,027 and 44,692 markers after its first round, two thirds
# of them on M2 and M3 at the cells' pins. M8 between the strips' supply
# straps takes the crossbar's long runs, and M2 and M3 keep room for pin
# access (run cl-r16, runs/cluster-closure.rst Section 12).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# The platform gives M8 no resistance; the extraction rules' value is used
# for the estimates of the wires on it.
set_layer_rc -layer M8 -resistance 8.4e-3
