# ==============================================================================
# cluster.mk
# Cluster top-level build targets
# ==============================================================================

# Included by the repository Makefile after the tile targets and views, whose update_stamp,
# DONT_USE_CELLS, TILE_WORK, TILE_RESULTS and TILE_RTL it uses.

CLUSTER_CORES := 8

# The detailed router, in the route stage and in the final stage's ECOs, is
# the longest step and runs alone, on all but one of the machine's 15 cores.
# Its results repeat at this count, which is therefore fixed as well.
CLUSTER_ROUTE_CORES := 14

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

# The top's sources are the cluster's list without the tile's own units,
# which the tile's Liberty view stands in for. The package is shared.
CLUSTER_RTL ?= $(shell $(PYTHON) -c 'import json; \
  tile = set(json.load(open("designs/cta_tile.json"))["files"]) - {"rtl/cta_pkg.sv"}; \
  print(" ".join(f for f in json.load(open("designs/cta_cluster.json"))["files"] if f not in tile))')

CLUSTER_WORK    ?= build/cta_cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/cta_cluster/base
CLUSTER_STAMPS  := $(CLUSTER_WORK)/stamps

CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cta_cluster/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(CLUSTER_WORK)) \
  CLUSTER_RTL="$(abspath $(CLUSTER_RTL))" \
  TILE_VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) \
  TILE_GDS=$(abspath $(TILE_GDS)) \
  NUM_CORES=$(CLUSTER_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

CLUSTER_SETTINGS := $(CLUSTER_CORES) $(DONT_USE_CELLS)

# The routed tile's layout, merged into the top's GDS
TILE_GDS := $(TILE_RESULTS)/6_final.gds

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-route cluster-gds cluster-image
.PHONY: cluster-grt cluster-route-image

cluster-synth:     $(CLUSTER_RESULTS)/1_synth.odb
cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb
cluster-place:     $(CLUSTER_RESULTS)/3_place.odb
cluster-cts:       $(CLUSTER_RESULTS)/4_cts.odb
cluster-grt:       $(CLUSTER_RESULTS)/5_1_grt.odb
cluster-route:     $(CLUSTER_RESULTS)/5_route.odb
cluster-gds:       $(CLUSTER_RESULTS)/6_final.gds

# Synthesis
$(CLUSTER_STAMPS)/synth: $(TILE_VIEWS) FORCE
	$(call update_stamp,$(CLUSTER_RTL) $(TILE_VIEW_DIR)/cta_tile_ss.lib flow/cta_cluster/config.mk constraints/cta_cluster.sdc flow/lib/synth.tcl,$(CLUSTER_SETTINGS))

$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_STAMPS)/synth
	$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, tiles, pins, port buffers, taps, scan flops and power grid
$(CLUSTER_STAMPS)/floorplan: $(CLUSTER_RESULTS)/1_synth.odb FORCE
	$(call update_stamp,$(CLUSTER_RESULTS)/1_2_yosys.v $(TILE_VIEWS) flow/cta_cluster/config.mk constraints/cta_cluster.sdc flow/cta_cluster/floorplan.tcl flow/cta_cluster/stages.tcl flow/cta_cluster/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl,$(CLUSTER_SETTINGS))

# The tiles are placed by the floorplan script in the tap step, so the
# platform's macro placer is passed over.
$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_STAMPS)/floorplan
	$(CLUSTER_ORFS) do-2_1_floorplan
	cp $(CLUSTER_RESULTS)/2_1_floorplan.odb $(CLUSTER_RESULTS)/2_2_floorplan_macro.odb
	$(CLUSTER_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement
$(CLUSTER_STAMPS)/place: $(CLUSTER_RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(CLUSTER_RESULTS)/2_floorplan.odb flow/cta_cluster/config.mk flow/cta_cluster/place.tcl flow/cta_cluster/stages.tcl flow/cta_cluster/scan_chains.tcl flow/cta_cluster/legalize.tcl flow/lib/floorplan.tcl flow/lib/report.tcl,$(CLUSTER_SETTINGS))

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_STAMPS)/place
	$(CLUSTER_ORFS) do-place

# Clock tree, hold repair with the slow and fast corners
$(CLUSTER_STAMPS)/cts: $(CLUSTER_RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(CLUSTER_RESULTS)/3_place.odb flow/cta_cluster/config.mk constraints/cta_cluster.sdc flow/cta_cluster/cts_setup.tcl flow/cta_cluster/cts.tcl flow/cta_cluster/stages.tcl flow/cta_cluster/legalize.tcl flow/lib/floorplan.tcl flow/lib/report.tcl,$(CLUSTER_SETTINGS))

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_STAMPS)/cts
	$(CLUSTER_ORFS) do-cts

# Global and detailed routing, antenna repair and filler cells
$(CLUSTER_STAMPS)/route: $(CLUSTER_RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(CLUSTER_RESULTS)/4_cts.odb flow/cta_cluster/config.mk flow/cta_cluster/grt_open.tcl flow/cta_cluster/grt_close.tcl flow/cta_cluster/grt_layers.tcl flow/cta_cluster/grt_repair.tcl flow/cta_cluster/legalize.tcl,$(CLUSTER_SETTINGS))

# The global route is kept on its own, so that a detailed route that stops
# starts again from it.
$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_STAMPS)/route
	$(CLUSTER_ORFS) do-5_1_grt

$(CLUSTER_STAMPS)/detail: $(CLUSTER_RESULTS)/5_1_grt.odb FORCE
	$(call update_stamp,$(CLUSTER_RESULTS)/5_1_grt.odb flow/cta_cluster/config.mk,$(CLUSTER_SETTINGS) $(CLUSTER_ROUTE_CORES))

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_STAMPS)/detail
	$(CLUSTER_ORFS) NUM_CORES=$(CLUSTER_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database and report, the design rules repaired on extracted
# parasitics (its incremental route once a session, in up to four attempts),
# the hold ECO one corner a session as in the tile, the GDS with
# the routed tile merged in, and the extracted timing of both modes at both
# corners
$(CLUSTER_STAMPS)/gds: $(CLUSTER_RESULTS)/5_route.odb FORCE
	$(call update_stamp,$(CLUSTER_RESULTS)/5_route.odb $(TILE_GDS) flow/cta_cluster/config.mk flow/cta_cluster/final.tcl flow/cta_cluster/eco_drv.tcl flow/cta_cluster/grt_open.tcl flow/cta_cluster/grt_close.tcl flow/cta_cluster/grt_layers.tcl flow/cta_cluster/grt_repair.tcl constraints/cta_cluster.sdc flow/cta_cluster/eco_hold.tcl flow/lib/eco_route.tcl flow/lib/eco_attempt.tcl flow/lib/routed_timing.tcl,$(CLUSTER_SETTINGS) $(CLUSTER_ROUTE_CORES))

# The ECOs' incremental routes use the route stage's layers: the design-rule
# repair its hooks, the hold ECO their layers as its FASTROUTE_TCL.
CLUSTER_ECO_GRT := ECO_GRT_OPEN=$(CURDIR)/flow/cta_cluster/grt_open.tcl \
  ECO_GRT_CLOSE=$(CURDIR)/flow/cta_cluster/grt_close.tcl \
  FASTROUTE_TCL=$(CURDIR)/flow/cta_cluster/grt_layers.tcl

# The tile's last step stops on setup under 5 ps at the slow corner. The
# top's GDS is written whatever its setup, which sign-off then judges.
CLUSTER_ECO_HOLD_STEPS := $(filter-out check_slow,$(TILE_ECO_HOLD_STEPS))

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_STAMPS)/gds
	$(CLUSTER_ORFS) do-finish
	rm -f $(CLUSTER_RESULTS)/6_eco_drv_extra.txt $(CLUSTER_RESULTS)/6_eco_drv_again
	for attempt in 1 2 3 4; do \
	  $(CLUSTER_ORFS) NUM_CORES=$(CLUSTER_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/cta_cluster/eco_drv.tcl \
	    RUN_LOG_NAME_STEM=6_eco_drv_$$attempt ECO_ATTEMPT=$$attempt ECO_ATTEMPTS=4 \
	    ECO_SDC_FILE=$(CURDIR)/constraints/cta_cluster.sdc $(CLUSTER_ECO_GRT) && break; \
	  test -f $(CLUSTER_RESULTS)/6_eco_drv_again -a $$attempt -lt 4 || exit 1; \
	done
	for step in $(CLUSTER_ECO_HOLD_STEPS); do \
	  for attempt in 1 2 3 4; do \
	    $(CLUSTER_ORFS) NUM_CORES=$(CLUSTER_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/cta_cluster/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold_$$step \
	      ECO_STEP=$$step ECO_SDC_FILE=$(CURDIR)/constraints/cta_cluster.sdc $(CLUSTER_ECO_GRT) && break; \
	    test -f $(CLUSTER_RESULTS)/6_eco_hold_again -a $$attempt -lt 4 || exit 1; \
	  done; \
	done
	$(CLUSTER_ORFS) do-gds
	$(MAKE) --no-print-directory cluster-routed-timing CLUSTER_WORK=$(CLUSTER_WORK)

# Placement picture
cluster-image: $(CLUSTER_WORK)/cta_cluster_place.png

$(CLUSTER_WORK)/cta_cluster_place.png: $(CLUSTER_RESULTS)/3_place.odb
	printf '%s\n' 'read_db $(abspath $<)' 'save_image -width 1200 $(abspath $@)' > $(CLUSTER_WORK)/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(CLUSTER_WORK)/image.tcl

# Routed picture, about 800 pixels wide
cluster-route-image: $(CLUSTER_WORK)/cta_cluster_route.png

$(CLUSTER_WORK)/cta_cluster_route.png: $(CLUSTER_RESULTS)/6_final.gds scripts/layout_image.tcl
	IMAGE_ODB=$(abspath $(CLUSTER_RESULTS)/6_final.odb) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.95 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

# Extracted setup and hold of the routed top, the tiles by their Liberty view
# of each corner, one session for each mode and corner.
ROUTED_TIMING_ODB     ?= $(CLUSTER_RESULTS)/6_final.odb
ROUTED_TIMING_REPORTS := $(CLUSTER_WORK)/reports/asap7/cta_cluster/base

.PHONY: cluster-routed-timing

cluster-routed-timing: $(ROUTED_TIMING_ODB)
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    report=$(ROUTED_TIMING_REPORTS)/routed_timing_$${mode}_$${corner}.txt; \
	    rm -f $$report; \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/routed_timing.tcl \
	      RUN_LOG_NAME_STEM=routed_timing_$${mode}_$${corner} \
	      ROUTED_ODB=$(abspath $<) SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner > /dev/null \
	      || { echo "routed timing $$mode $$corner failed"; exit 1; }; \
	    test -s $$report || { echo "routed timing $$mode $$corner wrote no report"; exit 1; }; \
	  done; \
	done
	@head -q -n 1 $(ROUTED_TIMING_REPORTS)/routed_timing_{func,shift}_{slow,fast}.txt

# The same, one session a mode and corner, on the tree's database with the
# placement's wire estimate. The tree's own stage loads both corners, where a
# generated clock's latency mixes them (clk_axi up to its divider at the
# fast corner's delays), so this is the figure that sign-off will compare.
PLACED_TIMING_ODB ?= $(CLUSTER_RESULTS)/4_cts.odb

.PHONY: cluster-cts-timing

cluster-cts-timing:
	@test -f $(PLACED_TIMING_ODB) || { echo "no database $(PLACED_TIMING_ODB): run make cluster-cts"; exit 1; }
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    report=$(ROUTED_TIMING_REPORTS)/placed_timing_$${mode}_$${corner}.txt; \
	    rm -f $$report; \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/routed_timing.tcl \
	      RUN_LOG_NAME_STEM=placed_timing_$${mode}_$${corner} TIMING_PARASITICS=placement \
	      ROUTED_ODB=$(abspath $(PLACED_TIMING_ODB)) SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner > /dev/null \
	      || { echo "placed timing $$mode $$corner failed"; exit 1; }; \
	    test -s $$report || { echo "placed timing $$mode $$corner wrote no report"; exit 1; }; \
	  done; \
	done
	@head -q -n 1 $(ROUTED_TIMING_REPORTS)/placed_timing_{func,shift}_{slow,fast}.txt

# ------------------------------------------------------------------------------
# Power sources
# ------------------------------------------------------------------------------

# Sign-off's feed points of the grid: the crossings of the M8 and M9 straps
# under the assumed bump pads. The bump pitch, pad and offsets can be given
# as POWER_BUMP_PITCH, POWER_BUMP_PAD, POWER_VDD_BUMP_OFFSET and
# POWER_VSS_BUMP_OFFSET.
POWER_SOURCES_ODB  ?= $(CLUSTER_RESULTS)/2_floorplan.odb
POWER_SOURCES_TOML := signoff/cta_cluster.sources.toml

.PHONY: cluster-power-sources

cluster-power-sources: $(POWER_SOURCES_ODB)
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cta_cluster/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  POWER_SOURCES_ODB=$(abspath $<) POWER_SOURCES_TOML=$(abspath $(POWER_SOURCES_TOML))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views for chip integration, written into build/handoff from the routed
# cluster and the tile's views. The ECO build points the three sources at its
# own databases. The cluster's database and GDS are taken as they stand and
# never rebuilt here, and the tile's views come from their own target.
HANDOFF_CLUSTER_ODB   ?= $(CLUSTER_RESULTS)/6_final.odb
HANDOFF_CLUSTER_GDS   ?= $(CLUSTER_RESULTS)/6_final.gds
HANDOFF_TILE_VIEW_DIR ?= $(TILE_VIEW_DIR)
HANDOFF_DIR           ?= build/handoff
HANDOFF_LOGS          := $(HANDOFF_DIR)/logs

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cta_cluster_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cta_cluster_$(corner).spef)
HANDOFF_SDC  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/cta_cluster_$(mode).sdc)
HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF_DIR)/,cta_tile.lef cta_tile_ss.lib cta_tile_tt.lib cta_tile_ff.lib)
HANDOFF_TILE_TABLES := $(addprefix $(HANDOFF_DIR)/,cta_tile_pins.txt cta_tile_budgets.txt)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,cta_cluster.gds cta_cluster.lef cta_cluster.v) \
  $(HANDOFF_LIBS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_TILE_COPIES) $(HANDOFF_TILE_TABLES)

HANDOFF_RUN = $(CLUSTER_ORFS) \
  TILE_VIEW_DIR=$(abspath $(HANDOFF_TILE_VIEW_DIR)) \
  LOG_DIR=$(abspath $(HANDOFF_LOGS)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_CLUSTER_ODB=$(abspath $(HANDOFF_CLUSTER_ODB)) \
  HANDOFF_CLUSTER_GDS=$(abspath $(HANDOFF_CLUSTER_GDS)) \
  HANDOFF_TILE_VIEW_DIR=$(abspath $(HANDOFF_TILE_VIEW_DIR)) \
  HANDOFF_TILE_SDC=$(CURDIR)/constraints/cta_tile.sdc \
  run RUN_SCRIPT=$(CURDIR)/flow/cta_cluster/handoff.tcl

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Cluster database and GDS, hashed but never rebuilt
$(HANDOFF_LOGS)/stamp: FORCE
	@test -s $(HANDOFF_CLUSTER_ODB) || { echo "hand-off: cluster database $(HANDOFF_CLUSTER_ODB) is missing"; exit 1; }
	$(call update_stamp,$(HANDOFF_CLUSTER_ODB) $(wildcard $(HANDOFF_CLUSTER_GDS)) constraints/cta_cluster.sdc flow/cta_cluster/config.mk flow/cta_cluster/handoff.tcl,$(abspath $(HANDOFF_CLUSTER_GDS)))

# Abstract, netlist and layout
$(HANDOFF_DIR)/cta_cluster.lef: $(HANDOFF_LOGS)/stamp
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=lef HANDOFF_STEP=lef

$(HANDOFF_DIR)/cta_cluster.v: $(HANDOFF_LOGS)/stamp
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=netlist HANDOFF_STEP=netlist

$(HANDOFF_DIR)/cta_cluster.gds: $(HANDOFF_LOGS)/stamp
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=gds HANDOFF_STEP=gds

# Timing models and parasitics, one corner a session
$(HANDOFF_LIBS): $(HANDOFF_DIR)/cta_cluster_%.lib: $(HANDOFF_LOGS)/stamp $(HANDOFF_TILE_VIEW_DIR)/cta_tile_%.lib
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=liberty_$* HANDOFF_STEP=liberty HANDOFF_CORNER=$*

$(HANDOFF_SPEF): $(HANDOFF_DIR)/cta_cluster_%.spef: $(HANDOFF_LOGS)/stamp
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=spef_$* HANDOFF_STEP=spef HANDOFF_CORNER=$*

# Constraints of each mode, timed at the slow corner
$(HANDOFF_SDC): $(HANDOFF_DIR)/cta_cluster_%.sdc: $(HANDOFF_LOGS)/stamp $(HANDOFF_TILE_VIEW_DIR)/cta_tile_ss.lib
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=sdc_$* HANDOFF_STEP=sdc HANDOFF_MODE=$*

# Tile abstract and timing as the tile's view target wrote them
$(HANDOFF_TILE_COPIES): $(HANDOFF_DIR)/%: $(HANDOFF_TILE_VIEW_DIR)/%
	@mkdir -p $(@D)
	@test -s $< || { echo "hand-off: tile view $< is empty"; exit 1; }
	cp $< $@

# Tile pin order from its abstract and port budgets from its constraints
$(HANDOFF_TILE_TABLES) &: $(HANDOFF_TILE_VIEW_DIR)/cta_tile.lef constraints/cta_tile.sdc flow/cta_cluster/handoff.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=tile HANDOFF_STEP=tile

# Checksums, sources and commit, "-dirty" when the checkout has changes
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS)
	commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	{ echo "# taygete-cta hand-off views"; \
	  echo "# commit          $$commit"; \
	  echo "# cluster odb     $(abspath $(HANDOFF_CLUSTER_ODB))"; \
	  echo "# odb sha256      $$(sha256sum < $(HANDOFF_CLUSTER_ODB) | cut -d ' ' -f 1)"; \
	  echo "# cluster gds     $(abspath $(HANDOFF_CLUSTER_GDS))"; \
	  echo "# tile views      $(abspath $(HANDOFF_TILE_VIEW_DIR))"; \
	  echo "# cluster Liberty func mode, extracted parasitics"; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@

# ------------------------------------------------------------------------------
# Forwarding change at the top level
# ------------------------------------------------------------------------------

# The top level keeps its routed database. The tile of the forwarding change,
# with the same abstract, takes the place of the frozen tile's layout and
# views: the GDS is merged again with it, and the timing is extracted again
# with its Liberty views.
CLUSTER_ECO_WORK       := build/cta_cluster_eco
CLUSTER_ECO_RESULTS    := $(CLUSTER_ECO_WORK)/results/asap7/cta_cluster/base
CLUSTER_ECO_TILE_WORK  ?= build/cta_tile_eco
CLUSTER_ECO_TILE_GDS   := $(CLUSTER_ECO_TILE_WORK)/results/asap7/cta_tile/base/6_final.gds
CLUSTER_ECO_TILE_VIEWS := $(CLUSTER_ECO_TILE_WORK)/views
CLUSTER_ECO_FILES      := 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc

.PHONY: cluster-eco

cluster-eco: $(CLUSTER_ECO_RESULTS)/6_final.gds

# The top's database holds the frozen tile's abstract, so the changed tile's
# abstract must be the same file.
$(CLUSTER_ECO_RESULTS)/6_final.gds: $(addprefix $(CLUSTER_RESULTS)/,$(CLUSTER_ECO_FILES) 6_final.gds) \
    $(CLUSTER_ECO_TILE_GDS) $(CLUSTER_ECO_TILE_VIEWS)/cta_tile.lef
	cmp $(TILE_VIEW_DIR)/cta_tile.lef $(CLUSTER_ECO_TILE_VIEWS)/cta_tile.lef
	mkdir -p $(CLUSTER_ECO_RESULTS)
	cp $(addprefix $(CLUSTER_RESULTS)/,$(CLUSTER_ECO_FILES)) $(CLUSTER_ECO_RESULTS)/
	$(CLUSTER_ORFS) WORK_HOME=$(abspath $(CLUSTER_ECO_WORK)) TILE_VIEW_DIR=$(abspath $(CLUSTER_ECO_TILE_VIEWS)) \
	  TILE_GDS=$(abspath $(CLUSTER_ECO_TILE_GDS)) do-gds
	$(MAKE) --no-print-directory cluster-routed-timing CLUSTER_WORK=$(CLUSTER_ECO_WORK) \
	  TILE_VIEW_DIR=$(CLUSTER_ECO_TILE_VIEWS) TILE_GDS=$(CLUSTER_ECO_TILE_GDS)
