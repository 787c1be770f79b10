# ==============================================================================
# cta_cluster.sdc
# Cluster constraints, func and shift modes
# ==============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

set period [dict get {func 1111 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]

# ------------------------------------------------------------------------------
# AXI clock
# ------------------------------------------------------------------------------

# clk_axi is clk behind the divider's clock gate, which passes every second
# pulse in func mode and every pulse in shift mode, where scan_en opens it.
# The clock is combinational so that its latency is traced through the gate's
# clock pin only, never through the register that drives the enable.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clk_div*]
if {[llength $axi_gate] != 1} {
  error "expected one clock gate in the divider, found [llength $axi_gate]"
}
set axi_edges [dict get {func {1 3 5} shift {1 2 3}} $mode]

create_generated_clock -name clk_axi -combinational -source [get_ports clk] \
  -edges $axi_edges [get_pins [get_full_name $axi_gate]/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Sign-off holds scan_en low in func and high in shift. The flow reads no
# mode and leaves scan_en free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Without a mode the flow would also time scan_en's own setup at the core
# period, across the die to all 9,500 scan enables, which no sign-off mode
# does (func holds it at 0, shift allows 10 ns). Its setup is left out of
# the flow only, and its hold is kept.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk]
set at_axi  [at_mean_arrival clk_axi]

# ------------------------------------------------------------------------------
# Mesh-stop ports
# ------------------------------------------------------------------------------

set budget [dict get {func 722 shift 5000} $mode]
set mesh_inputs  [get_ports -filter "direction == input"  ms*]
set mesh_outputs [get_ports -filter "direction == output" ms*]

set_input_delay  {*}$at_core -max $budget $mesh_inputs
set_input_delay  {*}$at_core -min 0       $mesh_inputs
set_output_delay {*}$at_core -max $budget $mesh_outputs
set_output_delay {*}$at_core -min 0       $mesh_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite ports
# ------------------------------------------------------------------------------

set budget [dict get {func 1000 shift 5000} $mode]
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$at_axi -max $budget $axi_inputs
set_input_delay  {*}$at_axi -min 0       $axi_inputs
set_output_delay {*}$at_axi -max $budget $axi_outputs
set_output_delay {*}$at_axi -min 0       $axi_outputs

# ------------------------------------------------------------------------------
# Status, clock phase, reset and scan ports
# ------------------------------------------------------------------------------

set budget [dict get {func 556 shift 5000} $mode]
set west_inputs  [get_ports {axi_phase rst_n scan_en scan_in[*]}]
set west_outputs [get_ports {status[*] irq scan_out[*]}]

set_input_delay  {*}$at_core -max $budget $west_inputs
set_input_delay  {*}$at_core -min 0       $west_inputs
set_output_delay {*}$at_core -max $budget $west_outputs
set_output_delay {*}$at_core -min 0       $west_outputs
