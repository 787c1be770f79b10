# ==============================================================================
# cta_tile.sdc
# Agent tile constraints, func and shift modes
# ==============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period [dict get {func 1111 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Sign-off holds scan_en low in func and high in shift. The flow reads no
# mode and leaves scan_en free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

set mesh_inputs   [get_ports {ms_req_credit ms_rsp_valid ms_rsp_data[*]}]
set mesh_outputs  [get_ports {ms_req_valid ms_req_data[*] ms_rsp_credit}]
set north_inputs  [get_ports -filter "direction == input && name !~ ms_* && name != clk" *]
set north_outputs [get_ports -filter "direction == output && name !~ ms_*" *]

# Mesh stop: the cluster's 722 ps plus 150 ps for the top level's port
# buffer, route, clock variation and margin. North edge: 60% of the period.
# The budgets count from a derated register arrival inside the tile, so this
# session already takes the clock variation of the tile's own insertion, and
# only the top level's part of it is in the budgets. Shift: 6 ns outside
# every port, so that a chain hop from one tile to the next keeps 2 ns for
# the top.
set budget [dict get {
  func  {mesh 872  north 667}
  shift {mesh 6000 north 6000}
} $mode]

set_input_delay  {*}$outside -max [dict get $budget mesh]  $mesh_inputs
set_input_delay  {*}$outside -min 0                        $mesh_inputs
set_output_delay {*}$outside -max [dict get $budget mesh]  $mesh_outputs
set_output_delay {*}$outside -min 0                        $mesh_outputs
set_input_delay  {*}$outside -max [dict get $budget north] $north_inputs
set_input_delay  {*}$outside -min 0                        $north_inputs
set_output_delay {*}$outside -max [dict get $budget north] $north_outputs
set_output_delay {*}$outside -min 0                        $north_outputs
