# ==============================================================================
# place.tcl
# Tile timing repair and report after placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/lib/report.tcl

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100 \
  -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose

detailed_placement
optimize_mirroring
check_placement

# Buffers from repair have no supply connection until the rules run again.
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_stage place
