# ==============================================================================
# cts.tcl
# Tile constraints and timing repair after the clock tree
# ==============================================================================

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
