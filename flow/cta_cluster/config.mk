# ==============================================================================
# config.mk
# Cluster top-level flow settings
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = cta_cluster
export DESIGN_NICKNAME = cta_cluster

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The tiles are hardened blocks. Their Liberty view makes synthesis keep
# cta_tile as a black box, and their LEF abstract places them.
export VERILOG_FILES      = $(CLUSTER_RTL)
export SDC_FILE           = $(PROJECT_DIR)/constraints/cta_cluster.sdc
export FLOW_SDC_FILE      = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS    = $(TILE_VIEW_DIR)/cta_tile.lef
export ADDITIONAL_LIBS    = $(TILE_VIEW_DIR)/cta_tile_ss.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/lib/synth.tcl
export SYNTH_DONT_USE_CELLS   = *_ASAP7_75t_L *_ASAP7_75t_SL
export DFF_LIB_FILE           = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS   = 8

# The crossbar FIFOs' storage keeps its RTL names (synth.tcl), which the
# sign-off comparison with the RTL pairs registers by.
export SYNTH_KEEP_MEMORY_NAMES = 1

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/cta_tile_ss.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/cta_tile_ff.lib
export HOLD_SLACK_MARGIN = 20

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Tiles of 170 x 135.54 um in two rows of four. Columns step 181.872 um
# (11.872 um channels), which keeps every tile on the 0.432 um grid common to
# the sites and the M1, M3 and M5 tracks. The first column starts 29.6 um in
# from the west core edge for the register strip, and the last ends 0.42 um,
# less than a site, short of the east core edge. Rows: 8.1 um of south strip,
# 135.54, 11.88 um of channel, 135.54 and 79.92 um of crossbar strip, 1,374
# rows of 0.27 um in all. With 1.08 um margins the die is 747.792 x 373.14 um.
export DIE_AREA          = 0 0 747.792 373.14
export CORE_AREA         = 1.08 1.08 746.712 372.06
export TILE_ORIGIN       = 30.672 9.18
export TILE_PITCH        = 181.872 147.42
export TAPCELL_TCL       = $(PROJECT_DIR)/flow/cta_cluster/floorplan.tcl
export PDN_TCL           = $(PROJECT_DIR)/flow/cta_cluster/pdn.tcl
# Signals and clocks route on M2 to M7; M8 and M9 carry the grid alone
# (spec Section 10.2).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Port buffers are inserted and placed by the floorplan script.
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_CELL  = BUFx4_ASAP7_75t_R

# Supply straps as width, spacing, pitch and offset to the first centre line.
# M5 repeats the tile's grid in the strips and channels, and M6 has half its
# pairs there (spec Section 11.1). M9 carries no signals, so its mesh is
# dense over everything; M8 has narrow straps over the strips and channels.
# Each M8 strap (VDD 2.95 to 3.45 um, VSS 7.0 to
# 7.5 um in each 10.8 um) lies between the M6 pairs (0.37 to 1.04 um in each
# 10.8 um), because pdngen drops a via stack whose M6 cut would land on the
# other net's strap. The M8 straps are narrow so that their via stacks block
# few M6 tracks in the crossbar strip.
export M5_STRAPS = 0.12 0.072 5.4 0.3
export M6_STRAPS = 0.288 0.096 10.8 0.513
export M8_STRAPS = 0.5 3.55 10.8 3.2
export M9_STRAPS = 1.6 1.0 5.4 0.5

# Over each tile: nine M7 pairs at 20.8 um on its M6 pins, one of them over
# the centre line, which take 189 of its 2,656 M7 tracks, and M8 pairs at
# 5.4 um in place of the strips' M8.
export M7_TILE_STRAPS = 0.544 0.096 20.8 1.524
export M8_TILE_STRAPS = 1.6 1.0 5.4 2.385

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The routability mode diverged in run cl-r9a (wire length from 2.0e6 to
# 2.3e7 um over 1,300 iterations, overflow swinging between 0.45 and 0.59)
# with the crossbar homes fixed in the strip, so it is left off. At a
# density of 0.55 the crossbar packed into the middle 380 um of the strip,
# where about 2,500 nets crossed on 80% of the derated M2, M4 and M6 tracks,
# so it is spread.
export PLACE_DENSITY          = 0.40
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export DETAIL_PLACEMENT_ARGS  = -max_displacement {10 80}
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/cta_cluster/place.tcl
export SETUP_REPAIR_MARGIN    = 20
export REPAIR_MAX_UTILIZATION = 70

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# LVT BUFx12 alone, with the clock wires estimated on M5 (cts_setup.tcl),
# brought the registers' mean insertion from 1,220 to about 680 ps at the
# slow corner on the placement of run cl-r4. A buffer every 100 um on the
# tree's trunks took it from 748 to 655 ps on the placement of cl-r8.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
                                -distance_between_buffers 100 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cta_cluster/cts_setup.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cta_cluster/cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/cta_cluster/grt_open.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/cta_cluster/grt_close.tcl

# The stage's own repair at the global router's parasitics is left out.
# repair_design alone took 7,511 s for 1,512 buffers (run cl-r13g; 6,196 s
# in cl-r11), each change routed again incrementally, and timing repair then
# started from -426 ps over 7,712 endpoints at the slow corner alone, where
# the placement estimate of the same database reads -18.9 ps over 94: the
# router's estimate puts the registers' clock 118 ps later than extraction
# does (runs/cluster-closure.rst Sections 10 and 12). Design rules and
# timing are repaired after routing, on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

export ADDITIONAL_GDS       = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/cta_cluster/final.tcl
