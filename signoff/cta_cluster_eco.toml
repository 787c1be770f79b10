# ==============================================================================
# cta_cluster_eco.toml
# Sign-off of the cluster with the forwarding change's tile
# ==============================================================================

include = ["signoff/cta_cluster.limits.toml", "signoff/cta_cluster.sources.toml"]
design  = "designs/cta_cluster_eco.json"

[files]
synth = "build/cta_cluster_eco/results/asap7/cta_cluster/base/1_2_yosys.v"
odb   = "build/cta_cluster_eco/results/asap7/cta_cluster/base/6_final.odb"
gds   = "build/cta_cluster_eco/results/asap7/cta_cluster/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cta_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cta_cluster.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

[[inserted]]
hold   = { scan_en = 0, "u_tile*/scan_in[0]" = 0, "u_tile*/scan_in[2]" = 0 }
stage  = "layout"
reason = "the top's chains are stitched through the tiles after synthesis, so each tile's chains 0 and 2 start behind top-level flops instead of at the scan_in ports; a tile reads its scan inputs only in shift"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) where a scan chain passes between clk_axi and clk flops, clocked by the launching flop's clock"

# ------------------------------------------------------------------------------
# Register block
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers only OKAY or SLVERR (interface specification Section 5.1), so bit 0 of each response is always 0"

[[macro]]
name = "cta_tile"
lef  = "build/cta_tile_eco/views/cta_tile.lef"
gds  = "build/cta_tile_eco/results/asap7/cta_tile/base/6_final.gds"
lib  = { slow = "build/cta_tile_eco/views/cta_tile_ss.lib", typical = "build/cta_tile_eco/views/cta_tile_tt.lib", fast = "build/cta_tile_eco/views/cta_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Frozen top level
# ------------------------------------------------------------------------------

# The change lies inside the tiles (spec Section 9), so the top level keeps
# its logic, ports, pins, their order and its outline as signed off.
[frozen]
start  = "build/cta_cluster/results/asap7/cta_cluster/base/6_final.odb"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the forwarding change replaces the tiles' layout and views only; the top level is the signed-off one"

# ------------------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------------------

# The hot-line run prints the stall cycles between a commit and a check of
# the same chunk, which forwarding removes.
[[goal]]
figure = "bench_same_chunk_stalls"
max    = 0
