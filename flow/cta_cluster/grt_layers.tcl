# ==============================================================================
# grt_layers.tcl
# Global-route layers and derating of the top level
# ==============================================================================

# Sourced by the route stage (grt_open.tcl) and, as the level's
# FASTROUTE_TCL, by the hold ECO's incremental route.

# The tree is built on an estimate of its wires at M6's resistance
# (cts_setup.tcl). Routed on M4 to M8 among the signals (run cl-r18), its
# nets ran about twice their estimated length (the root net of the register
# tree 390 um for 37.5 fF estimated, 76.4 fF routed), and the registers'
# mean arrival came out at 1,135.5 ps at SS against 895.4 ps estimated. The
# clock nets are kept on M6 to M8, over the busiest signal layers.
set ::cta_clock_layers M6-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::cta_clock_layers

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
