# ==============================================================================
# routed_timing.tcl
# Extracted setup and hold of a routed level
# ==============================================================================

set mode   $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)

# A database before routing is timed on the placement's wire estimate, with
# the clock wires at M6's resistance as in the top's tree stage.
set estimated [expr {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "placement"}]
set stem   [expr {$estimated ? "placed_timing" : "routed_timing"}]
set name   ${stem}_${mode}_${corner}
set report $::env(REPORTS_DIR)/$name.txt

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# The corner's list holds the tile's Liberty view of that corner.
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]

source $::env(PLATFORM_TCL)
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ROUTED_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A database without routing would extract nothing and be timed on pin loads
# alone.
proc annotate {} {
  if {$::estimated} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}

set spef $::env(RESULTS_DIR)/$name.spef
if {!$estimated} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  if {[$clock_net getWire] eq "NULL"} {
    error "$::env(ROUTED_ODB) has no routed clk net"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
annotate

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# in shift mode would leave every register behind a gate unclocked. Each
# gate's SE is held at 0 instead, ahead of the constraints, and its enable
# is timed as a gating check.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure on the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The port loads came after the first annotation, so the parasitics are read
# again to time them.
annotate
file delete -force $spef

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup_wns   [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns    [worst_slack -min]
set hold_tns    [total_negative_slack -min]
set hold_count  [sta::endpoint_violation_count min]

set summary [format "%s %s: setup WNS %.1f ps, TNS %.3f ns (%d endpoints); hold WNS %.1f ps, TNS %.3f ns (%d endpoints)" \
  $mode $corner $setup_wns [expr {$setup_tns / 1000.0}] $setup_count \
  $hold_wns [expr {$hold_tns / 1000.0}] $hold_count]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set paths [sta::redirect_string_end]

set channel [open $report w]
puts $channel $summary
puts $channel ""
puts $channel "database    $::env(ROUTED_ODB)"
puts $channel "parasitics  [expr {$estimated ? "placement estimate" : $::env(RCX_RULES)}]"
puts $channel "libraries   [join $libs "\n            "]"
puts $channel ""
puts $channel $paths
close $channel

puts $summary
