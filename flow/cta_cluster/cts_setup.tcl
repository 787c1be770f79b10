# ==============================================================================
# cts_setup.tcl
# Clock wire estimate and sinks tapped after the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. With M5's resistance the tree of run cl-r11 read 82 ps later
# at its registers than its clock nets routed and extracted, and with M6's
# 12 ps (runs/cluster-closure.rst Section 10), so M6 is taken. The tree is
# aligned on this estimate.
set_wire_rc -clock -layer M6

source $::env(PROJECT_DIR)/flow/cta_cluster/legalize.tcl

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

# The placer leaves a clock gate where its enable logic pulls it, up to
# 300 um from the registers it gates. Each gate is moved to the centre of
# its registers, so that its gated branch is short and its clock pin is
# tapped where the registers' own branch runs.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# ------------------------------------------------------------------------------
# Tapped sinks
# ------------------------------------------------------------------------------

# The tiles' clock pins must lead the top's registers by the tiles' own
# insertion delay, and the divider's gate must lead them by the clk_axi
# tree below it. The builder puts both on a macro tree of its own, split
# from the registers' tree at the root, so they are taken off the clock here
# and tapped from the registers' tree once it is built (cts.tcl).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cta_tile"} {
    [$inst findITerm clk] disconnect
  }
}
[[$block findInst u_clk_div.u_gate] findITerm CLK] disconnect
