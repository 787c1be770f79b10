# ==============================================================================
# cta_tile.toml
# Sign-off configuration of the agent tile
# ==============================================================================

include = "signoff/cta_tile.limits.toml"
design  = "designs/cta_tile.json"

[files]
synth = "build/cta_tile/results/asap7/cta_tile/base/1_2_yosys.v"
odb   = "build/cta_tile/results/asap7/cta_tile/base/6_final.odb"
gds   = "build/cta_tile/results/asap7/cta_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cta_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cta_tile.sdc"]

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

[[allow]]
what   = "constant_output"
names  = ["rec_out_data[6]"]
reason = "the record thread field's high bit is 0 with two threads, and the crossbar does not carry it (interface specification, Section 4.2)"

# ------------------------------------------------------------------------------
# Port budgets, derived from the top level
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["ms_*"]
modes     = ["func"]
input_ns  = [0.0, 0.872]
output_ns = [0.0, 0.872]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
