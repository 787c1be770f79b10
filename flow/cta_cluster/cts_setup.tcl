# ==============================================================================
# cts_setup.tcl
# Clock wire estimate and early sinks ahead of the clock tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. M5's resistance is taken instead, so the builder does not
# insert a buffer level for wire it will not see.
set_wire_rc -clock -layer M5

source $::env(PROJECT_DIR)/flow/cta_cluster/legalize.tcl

# ------------------------------------------------------------------------------
# Early sinks
# ------------------------------------------------------------------------------

# The tiles' clock pins must lead the top's registers by the tiles' own
# insertion delay, and the divider's gate must lead them by the clk_axi
# tree below it. The builder would put both on its macro tree, which arrived
# later than the registers, so they are taken off the clock here and fed
# from the clock port after the tree is built (cts.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cta_tile"} {
    [$inst findITerm clk] disconnect
  }
}
[[$block findInst u_clk_div.u_gate] findITerm CLK] disconnect
