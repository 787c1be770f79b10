# ==============================================================================
# config.mk
# Agent tile flow settings
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = cta_tile
export DESIGN_NICKNAME = cta_tile

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(TILE_RTL)
export SDC_FILE           = $(PROJECT_DIR)/constraints/cta_tile.sdc
export FLOW_SDC_FILE      = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# RVT is named first, so flops and clock buffers are RVT. Synthesis maps to
# RVT alone, and timing repair may move cells to LVT or SLVT later.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/lib/synth.tcl
export SYNTH_DONT_USE_CELLS   = *_ASAP7_75t_L *_ASAP7_75t_SL
export DFF_LIB_FILE           = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS   = 8

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Synthesis at RTL freeze gives 11,869 um2 with the four SRAMs, which fills
# a 170 x 135.54 um outline (494 rows, 22,387 um2 of core) to 53%.
export DIE_AREA          = 0 0 170 135.54
export CORE_AREA         = 1.08 1.08 168.92 134.46
export TAPCELL_TCL       = $(PROJECT_DIR)/flow/cta_tile/floorplan.tcl
export PDN_TCL           = $(PROJECT_DIR)/flow/cta_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Supply straps as width, spacing, pitch and offset, read by the grid and by
# the pin placement, which keeps M5 pins off the M5 straps
export M5_STRAPS = 0.12 0.072 5.4 0.3
export M6_STRAPS = 0.288 0.096 5.4 0.513

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/cta_tile/stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/cta_tile/place.tcl
export SETUP_REPAIR_MARGIN    = 20
export REPAIR_MAX_UTILIZATION = 70

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# Kept apart, so that a change there reruns only the stages from the tree on
include $(PROJECT_DIR)/flow/cta_tile/route.mk
