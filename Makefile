# ==============================================================================
# Makefile
# Build targets of taygete-cta
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_HOME ?= /opt/orfs/flow
# Results repeat exactly only at one thread count, so it is fixed.
NUM_CORES := 8
OPENROAD  ?= openroad
PYTHON    ?= python3

# The platform's list is replaced on the command line, because the platform
# sets it after the design configuration. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
define update_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp $@ changed"; fi
endef

# ------------------------------------------------------------------------------
# Agent tile
# ------------------------------------------------------------------------------

# The tile's sources are the ones its design description lists.
TILE_RTL     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/cta_tile.json"))["files"]))')
TILE_WORK    ?= build/cta_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/cta_tile/base
TILE_STAMPS  := $(TILE_WORK)/stamps

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cta_tile/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(TILE_WORK)) \
  TILE_RTL="$(abspath $(TILE_RTL))" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

TILE_SETTINGS := $(NUM_CORES) $(DONT_USE_CELLS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-gds tile-views
.PHONY: tile-check tile-check-fault tile-image tile-route-image

tile-synth:     $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place:     $(TILE_RESULTS)/3_place.odb
tile-cts:       $(TILE_RESULTS)/4_cts.odb
tile-grt:       $(TILE_RESULTS)/5_1_grt.odb
tile-route:     $(TILE_RESULTS)/5_route.odb
tile-gds:       $(TILE_RESULTS)/6_final.gds

# Synthesis
$(TILE_STAMPS)/synth: FORCE
	$(call update_stamp,$(TILE_RTL) flow/cta_tile/config.mk constraints/cta_tile.sdc flow/lib/synth.tcl,$(TILE_SETTINGS))

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, pins, taps, scan flops and power grid
$(TILE_STAMPS)/floorplan: $(TILE_RESULTS)/1_synth.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/1_2_yosys.v flow/cta_tile/config.mk constraints/cta_tile.sdc flow/cta_tile/floorplan.tcl flow/cta_tile/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl,$(TILE_SETTINGS))

# The macros are placed by the floorplan script in the tap step, so the
# platform's macro placer is passed over.
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(TILE_ORFS) do-2_1_floorplan
	cp $(TILE_RESULTS)/2_1_floorplan.odb $(TILE_RESULTS)/2_2_floorplan_macro.odb
	$(TILE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement and scan chains
$(TILE_STAMPS)/place: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/2_floorplan.odb flow/cta_tile/config.mk flow/cta_tile/place.tcl flow/cta_tile/stitch.tcl flow/lib/floorplan.tcl flow/lib/scan_chains.tcl flow/lib/report.tcl,$(TILE_SETTINGS))

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place
	$(TILE_ORFS) do-place

# The later stages read their settings from route.mk, which the stamps of
# the earlier ones leave out.
TILE_LATE_CONFIG := flow/cta_tile/config.mk flow/cta_tile/route.mk

# Clock tree and timing repair
$(TILE_STAMPS)/cts: $(TILE_RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/3_place.odb $(TILE_LATE_CONFIG) constraints/cta_tile.sdc flow/cta_tile/tree.tcl flow/cta_tile/cts.tcl flow/lib/floorplan.tcl flow/lib/report.tcl,$(TILE_SETTINGS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts
	$(TILE_ORFS) do-cts

# Global routing with timing repair
$(TILE_STAMPS)/grt: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/4_cts.odb $(TILE_LATE_CONFIG) flow/cta_tile/route.tcl flow/lib/report.tcl,$(TILE_SETTINGS))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt
	$(TILE_ORFS) do-5_1_grt

# Detailed routing and filler cells
$(TILE_STAMPS)/route: $(TILE_RESULTS)/5_1_grt.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/5_1_grt.odb $(TILE_LATE_CONFIG),$(TILE_SETTINGS))

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and report, the ECO of threshold
# voltage swaps on the final database, the hold ECO with delay cells and
# incremental routing, and the GDS streamed after them
$(TILE_STAMPS)/final: $(TILE_RESULTS)/5_route.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/5_route.odb $(TILE_LATE_CONFIG) constraints/cta_tile.sdc flow/cta_tile/final.tcl flow/cta_tile/eco.tcl flow/lib/eco_hold.tcl flow/lib/eco_route.tcl flow/lib/report.tcl,$(TILE_SETTINGS))

# Each step of the hold ECO is a session with one corner loaded, as in
# sign-off, and hands the next one a list of endpoints or cells. A route
# step that the detailed router stops names the delay cells to leave out
# and runs again from the same database (flow/lib/eco_route.tcl).
TILE_ECO_HOLD_STEPS := plan swap buffer trim route settle check_slow check_fast

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/final
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cta_tile/eco.tcl RUN_LOG_NAME_STEM=6_eco
	for step in $(TILE_ECO_HOLD_STEPS); do \
	  for attempt in 1 2 3 4; do \
	    $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold_$$step \
	      ECO_STEP=$$step ECO_SDC_FILE=$(CURDIR)/constraints/cta_tile.sdc && break; \
	    test -f $(TILE_RESULTS)/6_eco_hold_again -a $$attempt -lt 4 || exit 1; \
	  done; \
	done
	$(TILE_ORFS) do-gds

# Floorplan and scan check of the placed tile
TILE_CHECK = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

tile-check: $(TILE_RESULTS)/3_place.odb
	$(TILE_CHECK) RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $<)

# The check must fail on a copy with one mesh-stop pin moved to the north edge.
TILE_FAULT := $(TILE_WORK)/check/moved_pin

tile-check-fault: $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(dir $(TILE_FAULT))
	printf '%s\n' 'read_db $<' \
	  'place_pin -pin_name ms_req_valid -layer M5 -location {20 135.54} -pin_size {0.024 0.192} -force_to_die_boundary' \
	  'write_db $(TILE_FAULT).odb' > $(TILE_FAULT).tcl
	$(OPENROAD) -no_init -no_splash -exit $(TILE_FAULT).tcl
	if $(TILE_CHECK) RUN_LOG_NAME_STEM=check_fault CHECK_ODB=$(abspath $(TILE_FAULT).odb); then \
	  echo "floorplan check passed a moved pin"; exit 1; fi
	@echo "floorplan check caught the moved pin"

# Placement and routing pictures, the routed one about 800 pixels wide
tile-image:       $(TILE_WORK)/cta_tile_place.png
tile-route-image: $(TILE_WORK)/cta_tile_route.png

$(TILE_WORK)/cta_tile_place.png: $(TILE_RESULTS)/3_place.odb scripts/layout_image.tcl
	IMAGE_ODB=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl

$(TILE_WORK)/cta_tile_route.png: $(TILE_RESULTS)/6_final.gds scripts/layout_image.tcl
	IMAGE_ODB=$(abspath $(TILE_RESULTS)/6_final.odb) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.21 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl
# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

# The views are written from the routed tile once it exists, and from the
# placed tile before that. A routed source adds the final netlist and the
# parasitics of each corner, for flat timing across both levels.
TILE_VIEW_SOURCE ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb) $(TILE_RESULTS)/3_place.odb)
TILE_VIEW_DIR    := $(TILE_WORK)/views
TILE_VIEWS       := $(addprefix $(TILE_VIEW_DIR)/,cta_tile.lef cta_tile_ss.lib cta_tile_tt.lib cta_tile_ff.lib)
ifeq ($(notdir $(TILE_VIEW_SOURCE)),6_final.odb)
TILE_VIEWS       += $(addprefix $(TILE_VIEW_DIR)/,cta_tile.v cta_tile_ss.spef cta_tile_tt.spef cta_tile_ff.spef)
endif

TILE_VIEW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cta_tile/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(TILE_WORK)) \
  LOG_DIR=$(abspath $(TILE_VIEW_DIR)) \
  TILE_RTL="$(abspath $(TILE_RTL))" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) \
  run RUN_SCRIPT=$(CURDIR)/flow/cta_tile/abstract.tcl

.PHONY: cluster-views

cluster-views: $(TILE_VIEWS)

# The tile database is hashed here, never rebuilt, so that the views do not
# start a tile run of their own. tile-views builds the routed tile first.
tile-views: $(TILE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory cluster-views TILE_VIEW_SOURCE=$(TILE_RESULTS)/6_final.odb

$(TILE_VIEW_DIR)/stamp: FORCE
	$(call update_stamp,$(TILE_VIEW_SOURCE) flow/cta_tile/abstract.tcl $(TILE_LATE_CONFIG) constraints/cta_tile.sdc,$(DONT_USE_CELLS))

# One session a corner. The slow one builds the clock tree estimate, if the
# source has no tree, and leaves the database that the other two read.
$(TILE_VIEWS) &: $(TILE_VIEW_DIR)/stamp
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=view_ss VIEW_CORNER=ss VIEW_ODB=$(abspath $(TILE_VIEW_SOURCE))
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=view_tt VIEW_CORNER=tt VIEW_ODB=$(abspath $(TILE_VIEW_DIR))/cta_tile_view.odb
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=view_ff VIEW_CORNER=ff VIEW_ODB=$(abspath $(TILE_VIEW_DIR))/cta_tile_view.odb
	if [ $(notdir $(TILE_VIEW_SOURCE)) = 6_final.odb ]; then \
	  cp $(TILE_RESULTS)/6_final.v $(TILE_VIEW_DIR)/cta_tile.v; fi

include flow/cta_cluster/cluster.mk
include $(sort $(wildcard scripts/checks/*.mk))

# Constraint, macro and supply check of the placed tile. A constraint that
# matches nothing only warns in OpenSTA, so the log is searched for it.
TILE_FLOW_CHECK = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl

tile-flow-check: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW_CHECK) RUN_LOG_NAME_STEM=check_flow CHECK_ODB=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/cta_tile.sdc
	! grep -E 'STA-[0-9]+\].*(not found|matched nothing|no match)' $(TILE_WORK)/logs/asap7/cta_tile/base/check_flow.log

# The check must fail on constraints that name a port the tile lacks.
tile-flow-check-fault: $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(TILE_WORK)/check
	{ cat constraints/cta_tile.sdc; echo 'set_input_delay 10 -clock clk [get_ports no_such_port]'; } \
	  > $(TILE_WORK)/check/unmatched.sdc
	if $(TILE_FLOW_CHECK) RUN_LOG_NAME_STEM=check_flow_fault CHECK_ODB=$(abspath $<) \
	  CHECK_SDC=$(abspath $(TILE_WORK)/check/unmatched.sdc) && \
	  ! grep -E 'STA-[0-9]+\].*(not found|matched nothing|no match)' \
	  $(TILE_WORK)/logs/asap7/cta_tile/base/check_flow_fault.log; then \
	  echo "flow check passed an unmatched constraint"; exit 1; fi
	@echo "flow check caught the unmatched constraint"

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

.PHONY: test-home model ci signoff

test-home:
	bash tests/home/run.sh

model:
	$(MAKE) -C model model

ci:
	bash scripts/ci.sh

# Both levels from a clean checkout to GDS, sign-off of each and the own
# checks. It takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

# ------------------------------------------------------------------------------
# Forwarding change
# ------------------------------------------------------------------------------

# The frozen RTL and cases stay as signed off. The change is a patch applied
# to copies in build/eco, with no fuzz, so that it fails on any other base.
ECO_WORK  := build/eco
ECO_PATCH  = patch -p1 -s -F0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$(2)

.PHONY: eco-rtl eco-cases test-home-eco

eco-rtl:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/designs
	mkdir -p $(ECO_WORK)/designs
	cp -r rtl $(ECO_WORK)/rtl
	cp designs/cta_tile.json $(ECO_WORK)/designs/
	$(call ECO_PATCH,$(ECO_WORK),eco/forwarding.patch)

# The patched expectations must equal the reference model's own.
eco-cases:
	rm -rf $(ECO_WORK)/tests $(ECO_WORK)/model_cases
	mkdir -p $(ECO_WORK)/tests
	cp -r tests/cases $(ECO_WORK)/tests/cases
	$(call ECO_PATCH,$(ECO_WORK),eco/forwarding_cases.patch)
	$(PYTHON) model/make_cases.py --forward $(ECO_WORK)/model_cases > $(ECO_WORK)/model_cases.log
	diff -r $(ECO_WORK)/model_cases $(ECO_WORK)/tests/cases

test-home-eco: eco-rtl eco-cases
	RTL_DIR=$(abspath $(ECO_WORK)/rtl) BUILD_DIR=$(abspath $(ECO_WORK)/home_tb) \
	  bash tests/home/run.sh +cases=$(ECO_WORK)/tests/cases/home_index.txt

# ------------------------------------------------------------------------------
# Forwarding change on the routed tile
# ------------------------------------------------------------------------------

# The ECO starts from the frozen tile's routed database and the patched RTL
# and writes only to its own folder, so the frozen tile stays as signed off.
ECO_TILE_RTL     = $(patsubst rtl/%,$(ECO_WORK)/rtl/%,$(TILE_RTL))
ECO_TILE_WORK   := build/cta_tile_eco
ECO_TILE_RESULTS := $(ECO_TILE_WORK)/results/asap7/cta_tile/base
ECO_TILE_REPORTS := $(ECO_TILE_WORK)/reports/asap7/cta_tile/base
ECO_TILE_STAMPS  := $(ECO_TILE_WORK)/stamps
ECO_TILE_CORES  := 4

ECO_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cta_tile/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(ECO_TILE_WORK)) \
  TILE_RTL="$(abspath $(ECO_TILE_RTL))" \
  NUM_CORES=$(ECO_TILE_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

ECO_TILE_SETTINGS := $(ECO_TILE_CORES) $(DONT_USE_CELLS)

.PHONY: tile-eco-synth tile-eco-cones tile-eco tile-eco-views

tile-eco-synth: $(ECO_TILE_RESULTS)/1_2_yosys.v
tile-eco-cones: $(ECO_TILE_RESULTS)/eco_forward_patch.tcl
tile-eco:       $(ECO_TILE_RESULTS)/6_final.gds

# The frozen tile is built by tile-gds when it is missing, and is otherwise
# taken as it stands.
ECO_TILE_FROZEN := $(addprefix $(TILE_RESULTS)/,1_2_yosys.v 6_final.odb 6_final.v 6_final.spef)

$(ECO_TILE_FROZEN):
	@test -f $@ || $(MAKE) --no-print-directory tile-gds

# The patched copy is made again only when the patch or the frozen RTL is
# newer, and the synthesis stamp hashes its content.
$(ECO_TILE_RTL) &: eco/forwarding.patch $(TILE_RTL)
	$(MAKE) --no-print-directory eco-rtl

# Synthesis of the patched RTL with the tile's own settings
$(ECO_TILE_STAMPS)/synth: $(ECO_TILE_RTL) FORCE
	$(call update_stamp,$(ECO_TILE_RTL) flow/cta_tile/config.mk constraints/cta_tile.sdc flow/lib/synth.tcl,$(ECO_TILE_SETTINGS))

$(ECO_TILE_RESULTS)/1_2_yosys.v: $(ECO_TILE_STAMPS)/synth
	$(ECO_TILE_ORFS) do-yosys-canonicalize do-yosys

# The patch of the routed database, from the routed netlist and the patched
# synthesis. The values of nets are simulated with the kit's cell functions
# in every threshold voltage that the routed tile uses.
ECO_TILE_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))

$(ECO_TILE_STAMPS)/cones: $(ECO_TILE_RESULTS)/1_2_yosys.v $(ECO_TILE_FROZEN) FORCE
	$(call update_stamp,$(ECO_TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.def flow/cta_tile/eco_forward_cones.py scripts/eco_equivalence.py,$(ECO_TILE_LIBERTY))

# The patch rests on simulation, so its netlist is proved before routing.
# Endpoints that the first proof finds wrong take a copy of their cone in a
# second patch, whose proof must pass.
ECO_TILE_CONES = $(PYTHON) flow/cta_tile/eco_forward_cones.py \
  --routed $(TILE_RESULTS)/6_final.v \
  --def $(TILE_RESULTS)/6_final.def \
  --patched $(ECO_TILE_RESULTS)/1_2_yosys.v \
  --liberty $(ECO_TILE_LIBERTY)

ECO_TILE_CONES_DIR := $(ECO_TILE_WORK)/cones

$(ECO_TILE_RESULTS)/eco_forward_patch.tcl: $(ECO_TILE_STAMPS)/cones
	@mkdir -p $(ECO_TILE_CONES_DIR)
	rm -f $(ECO_TILE_CONES_DIR)/exact.txt
	$(ECO_TILE_CONES) --out $(ECO_TILE_CONES_DIR)/first.tcl --netlist $(ECO_TILE_CONES_DIR)/first.v \
	  | tee $(ECO_TILE_CONES_DIR)/first.log
	-$(ECO_TILE_EQUIV) --gate $(ECO_TILE_CONES_DIR)/first.v --folder $(ECO_TILE_CONES_DIR)/first_proof \
	  --failed $(ECO_TILE_CONES_DIR)/exact.txt | tee -a $(ECO_TILE_CONES_DIR)/first.log
	$(ECO_TILE_CONES) --exact $(ECO_TILE_CONES_DIR)/exact.txt --out $(ECO_TILE_CONES_DIR)/final.tcl \
	  --netlist $(ECO_TILE_CONES_DIR)/final.v | tee $(ECO_TILE_CONES_DIR)/final.log
	$(ECO_TILE_EQUIV) --gate $(ECO_TILE_CONES_DIR)/final.v --folder $(ECO_TILE_CONES_DIR)/final_proof \
	  | tee -a $(ECO_TILE_CONES_DIR)/final.log
	cp $(ECO_TILE_CONES_DIR)/final.tcl $@

# Patch, placement in the reserve, incremental routing (once a session, in
# up to four attempts) and fill, extraction
# and the timing of the SRAM paths before and after, each corner in a
# session of its own. A new cell goes into a reserve band when the band lies
# within ECO_RESERVE_REACH um of its pins' mean.
ECO_RESERVE_REACH ?= 20
ECO_EXTRA_NETS    ?=

ECO_TILE_RUN = $(ECO_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cta_tile/eco_forward.tcl \
  ECO_START_ODB=$(abspath $(TILE_RESULTS)/6_final.odb) \
  ECO_START_SPEF=$(abspath $(TILE_RESULTS)/6_final.spef) \
  ECO_PATCH=$(abspath $(ECO_TILE_RESULTS)/eco_forward_patch.tcl) \
  ECO_RESERVE_REACH=$(ECO_RESERVE_REACH) \
  ECO_EXTRA_NETS="$(ECO_EXTRA_NETS)"

ECO_TILE_STEPS := patch extract_ss frozen close size extract_ss extract_tt extract_ff check_slow check_fast

$(ECO_TILE_STAMPS)/route: $(ECO_TILE_RESULTS)/eco_forward_patch.tcl $(ECO_TILE_FROZEN) FORCE
	$(call update_stamp,$(ECO_TILE_RESULTS)/eco_forward_patch.tcl $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_LATE_CONFIG) constraints/cta_tile.sdc flow/cta_tile/eco_forward.tcl flow/lib/eco_route.tcl flow/lib/eco_attempt.tcl,$(ECO_TILE_SETTINGS) $(ECO_RESERVE_REACH) $(ECO_EXTRA_NETS))

ECO_TILE_SPEF := $(foreach corner,ss tt ff,$(ECO_TILE_RESULTS)/6_final_$(corner).spef)

$(ECO_TILE_RESULTS)/6_final.odb $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/6_final.v $(ECO_TILE_SPEF) &: \
    $(ECO_TILE_STAMPS)/route
	rm -f $(ECO_TILE_RESULTS)/6_eco_forward_extra.txt $(ECO_TILE_RESULTS)/6_eco_forward_size_extra.txt \
	  $(ECO_TILE_RESULTS)/6_eco_forward_again
	for step in $(ECO_TILE_STEPS); do \
	  for attempt in 1 2 3 4; do \
	    $(ECO_TILE_RUN) RUN_LOG_NAME_STEM=6_eco_forward_$$step ECO_STEP=$$step \
	      ECO_ATTEMPT=$$attempt ECO_ATTEMPTS=4 && break; \
	    test -f $(ECO_TILE_RESULTS)/6_eco_forward_again -a $$attempt -lt 4 || exit 1; \
	  done; \
	done

$(ECO_TILE_RESULTS)/6_final.gds: $(ECO_TILE_RESULTS)/6_final.odb
	$(ECO_TILE_ORFS) do-gds

# Views for the top, one corner a session, as for the frozen tile
ECO_TILE_VIEW_DIR := $(ECO_TILE_WORK)/views
ECO_TILE_VIEWS    := $(addprefix $(ECO_TILE_VIEW_DIR)/,cta_tile.lef cta_tile_ss.lib cta_tile_tt.lib \
  cta_tile_ff.lib cta_tile.v cta_tile_ss.spef cta_tile_tt.spef cta_tile_ff.spef)

ECO_TILE_VIEW_RUN = $(ECO_TILE_ORFS) LOG_DIR=$(abspath $(ECO_TILE_VIEW_DIR)) \
  VIEW_DIR=$(abspath $(ECO_TILE_VIEW_DIR)) run RUN_SCRIPT=$(CURDIR)/flow/cta_tile/abstract.tcl

tile-eco-views: $(ECO_TILE_VIEWS)

$(ECO_TILE_VIEWS) &: $(ECO_TILE_RESULTS)/6_final.gds flow/cta_tile/abstract.tcl
	@mkdir -p $(ECO_TILE_VIEW_DIR)
	$(ECO_TILE_VIEW_RUN) RUN_LOG_NAME_STEM=view_ss VIEW_CORNER=ss VIEW_ODB=$(abspath $(ECO_TILE_RESULTS))/6_final.odb
	$(ECO_TILE_VIEW_RUN) RUN_LOG_NAME_STEM=view_tt VIEW_CORNER=tt VIEW_ODB=$(abspath $(ECO_TILE_VIEW_DIR))/cta_tile_view.odb
	$(ECO_TILE_VIEW_RUN) RUN_LOG_NAME_STEM=view_ff VIEW_CORNER=ff VIEW_ODB=$(abspath $(ECO_TILE_VIEW_DIR))/cta_tile_view.odb
	cp $(ECO_TILE_RESULTS)/6_final.v $(ECO_TILE_VIEW_DIR)/cta_tile.v

# The cells that the change removes are the frozen placement's exceptions in
# the changed tile's sign-off configuration. tile-eco-except writes the list
# that the ECO stage wrote into the configuration, to be committed with it;
# tile-eco-except-check fails where the two differ, and its fault twin must
# fail on a list with one name more.
.PHONY: tile-eco-except tile-eco-except-check tile-eco-except-check-fault

ECO_TILE_REMOVED := $(ECO_TILE_RESULTS)/6_eco_forward_removed.txt
ECO_TILE_EXCEPT   = $(PYTHON) scripts/eco_frozen_except.py --config signoff/cta_tile_eco.toml

tile-eco-except: $(ECO_TILE_RESULTS)/6_final.odb
	$(ECO_TILE_EXCEPT) --removed $(ECO_TILE_REMOVED)

tile-eco-except-check: $(ECO_TILE_RESULTS)/6_final.odb
	$(ECO_TILE_EXCEPT) --removed $(ECO_TILE_REMOVED) --check

tile-eco-except-check-fault: $(ECO_TILE_RESULTS)/6_final.odb
	@mkdir -p $(ECO_TILE_WORK)/check
	{ cat $(ECO_TILE_REMOVED); echo '_no_such_cell_'; } > $(ECO_TILE_WORK)/check/removed_fault.txt
	if $(ECO_TILE_EXCEPT) --removed $(ECO_TILE_WORK)/check/removed_fault.txt --check; then \
	  echo "exception check passed a list with a cell more"; exit 1; fi
	@echo "exception check caught the list with a cell more"

# Equivalence of the patched database's netlist with the patched synthesis,
# register by register. The check must fail on a copy of the netlist with one
# new gate of the patch given another function.
.PHONY: tile-eco-equiv tile-eco-equiv-fault

ECO_TILE_EQUIV = $(PYTHON) scripts/eco_equivalence.py \
  --gold $(ECO_TILE_RESULTS)/1_2_yosys.v \
  --liberty $(ECO_TILE_LIBERTY)

tile-eco-equiv: $(ECO_TILE_RESULTS)/6_final.v
	$(ECO_TILE_EQUIV) --gate $< --folder $(ECO_TILE_WORK)/equivalence | tee $(ECO_TILE_WORK)/equivalence.log

ECO_TILE_FAULT := $(ECO_TILE_WORK)/equivalence_fault

tile-eco-equiv-fault: $(ECO_TILE_RESULTS)/6_final.v
	@mkdir -p $(ECO_TILE_FAULT)
	sed -E '0,/^ *AND2x2_ASAP7_75t_[A-Z]+ eco_forward_/s//  OR2x2_ASAP7_75t_R eco_forward_/' $< > $(ECO_TILE_FAULT)/6_final.v
	! cmp -s $< $(ECO_TILE_FAULT)/6_final.v
	if $(ECO_TILE_EQUIV) --gate $(ECO_TILE_FAULT)/6_final.v --folder $(ECO_TILE_FAULT) | tee $(ECO_TILE_FAULT).log; then \
	  echo "equivalence check passed a wrong patch"; exit 1; fi
	@echo "equivalence check caught the wrong patch"
