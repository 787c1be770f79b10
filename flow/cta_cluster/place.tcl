# ==============================================================================
# place.tcl
# Cluster timing repair and reports after placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/lib/report.tcl
source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl
source $::env(PROJECT_DIR)/flow/cta_cluster/stages.tcl
source $::env(PROJECT_DIR)/flow/cta_cluster/legalize.tcl

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# The port buffers and crossbar registers placed by the floorplan script are
# released, so that legalization can make room when repair resizes them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/cta_cluster/scan_chains.tcl

# The chains' new hops are buffered before the timing repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100 \
  -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Repair buffers join the supply nets here, not only at a later stage.
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_stage place

# Crossbar stages by tile: the column under the registers' mean position
# against the column they belong above
lassign $::env(TILE_ORIGIN) origin_x
lassign $::env(TILE_PITCH) pitch_x
set file [open $::env(REPORTS_DIR)/place_xbar_stages.txt w]
puts $file [format "%-6s %-6s %6s %8s %8s %8s %7s %7s" \
  stage tile flops "mean x" "min x" "max x" column wanted]
foreach tile [find_macros_by_master cta_tile] {
  regexp {([0-9]+)$} [$tile getName] -> index
  foreach stage {a b} {
    set xs [lmap inst [stage_registers $tile $stage] {
      ord::dbu_to_microns [lindex [$inst getLocation] 0]
    }]
    set mean [expr {[tcl::mathop::+ {*}$xs] / max([llength $xs], 1)}]
    puts $file [format "%-6s %-6d %6d %8.1f %8.1f %8.1f %7d %7d" $stage $index \
      [llength $xs] $mean [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [expr {int(floor(($mean - $origin_x) / $pitch_x))}] [expr {$index % 4}]]
  }
}
close $file

# Worst paths of the tile-to-crossbar, crossbar and mesh-stop legs
set tile_outputs [get_pins -quiet {u_tile*/rec_out_data* u_tile*/rec_out_valid u_tile*/evt_*}]
set tile_inputs  [get_pins -quiet {u_tile*/rec_in_data* u_tile*/rec_in_valid u_tile*/grant_*}]
set stage_a      [get_cells -quiet {u_xbar.stage_a_data*}]
set stage_b      [get_cells -quiet {u_xbar.rec_in_data*}]
set reports $::env(REPORTS_DIR)

report_checks -path_delay max -corner slow -through $tile_outputs -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > $reports/place_tile_to_xbar.txt
report_checks -path_delay max -corner slow -from $stage_a -to $stage_b -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > $reports/place_xbar_paths.txt
report_checks -path_delay max -corner slow -through $tile_inputs -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > $reports/place_xbar_to_tile.txt
report_checks -path_delay max -corner slow -from [get_ports ms*] -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > $reports/place_mesh_inputs.txt
report_checks -path_delay max -corner slow -to [get_ports ms*] -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 > $reports/place_mesh_outputs.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
  > $reports/place_worst_groups.txt
