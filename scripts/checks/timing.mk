# ==============================================================================
# timing.mk
# Flat timing, port budget, record latency and clock slew checks
# ==============================================================================

# Included by the repository Makefile, whose PYTHON, OPENROAD, FLOW_HOME,
# TILE_RESULTS, TILE_VIEW_DIR and CLUSTER_RESULTS it uses. No check names a
# build product as a prerequisite, so that none of them starts a flow run:
# each input is hashed into a stamp, and a missing one fails.

STA ?= sta

TIMING_CHECK_DIR ?= build/checks
TIMING_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_SRAM_LIB  ?= $(TIMING_LIB_DIR)/fakeram7_64x256.lib
TIMING_SCRIPTS   := scripts/checks

.PHONY: timing-checks

timing-checks: check-flat-timing check-port-budgets check-record-latency check-clock-slew

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Routed levels by default. TIMING_PARASITICS=estimated times the placed
# databases instead, with netlists written from them, parasitics estimated
# from placement and ideal clocks.
TIMING_PARASITICS ?= extracted

TIMING_ESTIMATE_DIR := $(TIMING_CHECK_DIR)/estimated

TIMING_TILE_VIEWS  ?= $(TILE_VIEW_DIR)
TIMING_TILE_LIB_SS ?= $(TIMING_TILE_VIEWS)/cta_tile_ss.lib
TIMING_TILE_LIB_TT ?= $(TIMING_TILE_VIEWS)/cta_tile_tt.lib
TIMING_TILE_LIB_FF ?= $(TIMING_TILE_VIEWS)/cta_tile_ff.lib

ifeq ($(TIMING_PARASITICS),estimated)
TIMING_TILE_ODB        ?= $(TILE_RESULTS)/3_place.odb
TIMING_CLUSTER_ODB     ?= $(CLUSTER_RESULTS)/3_place.odb
TIMING_TILE_NETLIST    ?= $(TIMING_ESTIMATE_DIR)/cta_tile.v
TIMING_TILE_SPEF       ?= $(TIMING_ESTIMATE_DIR)/cta_tile.spef
TIMING_CLUSTER_NETLIST ?= $(TIMING_ESTIMATE_DIR)/cta_cluster.v
TIMING_CLUSTER_SPEF    ?= $(TIMING_ESTIMATE_DIR)/cta_cluster.spef
TIMING_CLOCK_TREE      ?= 0
TIMING_ESTIMATES       := $(addprefix $(TIMING_ESTIMATE_DIR)/,cta_tile.spef cta_cluster.spef)
else
TIMING_TILE_NETLIST    ?= $(TILE_RESULTS)/6_final.v
TIMING_TILE_SPEF       ?=
TIMING_CLUSTER_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
TIMING_CLUSTER_SPEF    ?= $(CLUSTER_RESULTS)/6_final.spef
TIMING_CLOCK_TREE      ?= 1
TIMING_ESTIMATES       :=
endif

# The tile's parasitics come with its views, one file a corner. ASAP7 has one
# set of extraction rules, so the cluster's single file serves every corner.
TIMING_TILE_SPEF_SS    ?= $(or $(TIMING_TILE_SPEF),$(TIMING_TILE_VIEWS)/cta_tile_ss.spef)
TIMING_TILE_SPEF_TT    ?= $(or $(TIMING_TILE_SPEF),$(TIMING_TILE_VIEWS)/cta_tile_tt.spef)
TIMING_TILE_SPEF_FF    ?= $(or $(TIMING_TILE_SPEF),$(TIMING_TILE_VIEWS)/cta_tile_ff.spef)
TIMING_CLUSTER_SPEF_SS ?= $(TIMING_CLUSTER_SPEF)
TIMING_CLUSTER_SPEF_TT ?= $(TIMING_CLUSTER_SPEF)
TIMING_CLUSTER_SPEF_FF ?= $(TIMING_CLUSTER_SPEF)

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes. The new hash goes to a file of the shell's own, because the fault
# targets evaluate the same stamps from several make processes at once.
define timing_stamp
	@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp $@ changed"; fi
endef

# Fails with the name of any input that is missing.
define timing_need_files
	@for file in $(1); do \
	  if [ ! -s $$file ]; then echo "missing input $$file"; exit 1; fi; \
	done
endef

# ------------------------------------------------------------------------------
# Estimated parasitics
# ------------------------------------------------------------------------------

TIMING_ESTIMATE_RUN = CHECK_LIB_DIR=$(TIMING_LIB_DIR) CHECK_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD) -no_init -no_splash -exit $(TIMING_SCRIPTS)/flat_timing_estimate.tcl

.PHONY: timing-estimates

timing-estimates: $(TIMING_ESTIMATES)

ifeq ($(TIMING_PARASITICS),estimated)
$(TIMING_ESTIMATE_DIR)/stamp: FORCE
	$(call timing_need_files,$(TIMING_TILE_ODB) $(TIMING_CLUSTER_ODB) $(TIMING_TILE_LIB_SS))
	$(call timing_stamp,$(TIMING_TILE_ODB) $(TIMING_CLUSTER_ODB) $(TIMING_TILE_LIB_SS) $(TIMING_SCRIPTS)/flat_timing_estimate.tcl,$(TIMING_LIB_DIR))

# The estimates keep their own names, so a netlist or SPEF given on the
# command line is never overwritten.
$(TIMING_ESTIMATE_DIR)/cta_tile.spef $(TIMING_ESTIMATE_DIR)/cta_tile.v &: $(TIMING_ESTIMATE_DIR)/stamp
	CHECK_ODB=$(TIMING_TILE_ODB) CHECK_SPEF=$(TIMING_ESTIMATE_DIR)/cta_tile.spef \
	  CHECK_NETLIST=$(TIMING_ESTIMATE_DIR)/cta_tile.v \
	  $(TIMING_ESTIMATE_RUN) > $(TIMING_ESTIMATE_DIR)/cta_tile.log 2>&1

$(TIMING_ESTIMATE_DIR)/cta_cluster.spef $(TIMING_ESTIMATE_DIR)/cta_cluster.v &: $(TIMING_ESTIMATE_DIR)/stamp
	CHECK_ODB=$(TIMING_CLUSTER_ODB) CHECK_SPEF=$(TIMING_ESTIMATE_DIR)/cta_cluster.spef \
	  CHECK_NETLIST=$(TIMING_ESTIMATE_DIR)/cta_cluster.v CHECK_EXTRA_LIB=$(TIMING_TILE_LIB_SS) \
	  $(TIMING_ESTIMATE_RUN) > $(TIMING_ESTIMATE_DIR)/cta_cluster.log 2>&1
endif

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# One session for each mode and corner: setup is judged at SS, hold at SS
# and FF. Each session also records the times at every tile pin for the
# port budget check.
FLAT_SDC      ?= constraints/cta_cluster.sdc
FLAT_DIR      ?= $(TIMING_CHECK_DIR)/flat-timing
FLAT_SESSIONS ?= func_SS func_FF shift_SS shift_FF
FLAT_SUMMARIES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
FLAT_INPUTS    = $(TIMING_TILE_NETLIST) $(TIMING_CLUSTER_NETLIST) $(TIMING_TILE_SPEF_SS) \
  $(TIMING_TILE_SPEF_FF) $(TIMING_CLUSTER_SPEF_SS) $(TIMING_CLUSTER_SPEF_FF) $(FLAT_SDC) \
  $(TIMING_SRAM_LIB) $(TIMING_SCRIPTS)/flat_timing.tcl $(TIMING_SCRIPTS)/flat_timing_load.tcl

.PHONY: check-flat-timing check-flat-timing-fault

$(FLAT_DIR)/stamp: $(TIMING_ESTIMATES) FORCE
	$(call timing_need_files,$(FLAT_INPUTS))
	$(call timing_stamp,$(FLAT_INPUTS),$(TIMING_LIB_DIR) $(TIMING_CLOCK_TREE))

# A session that ends in a timing failure still writes its summary. One
# without a summary crashed or was stopped, which fails the check.
$(FLAT_DIR)/%/summary.txt: $(FLAT_DIR)/stamp
	@rm -f $@
	@mkdir -p $(@D)
	-CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_OUT=$(@D) \
	  CHECK_LIB_DIR=$(TIMING_LIB_DIR) CHECK_SRAM_LIB=$(TIMING_SRAM_LIB) CHECK_SDC=$(FLAT_SDC) \
	  CHECK_TILE_NETLIST=$(TIMING_TILE_NETLIST) CHECK_CLUSTER_NETLIST=$(TIMING_CLUSTER_NETLIST) \
	  CHECK_TILE_SPEF=$(TIMING_TILE_SPEF_$(word 2,$(subst _, ,$*))) \
	  CHECK_CLUSTER_SPEF=$(TIMING_CLUSTER_SPEF_$(word 2,$(subst _, ,$*))) \
	  CHECK_CLOCK_TREE=$(TIMING_CLOCK_TREE) \
	  $(STA) -no_splash -exit $(TIMING_SCRIPTS)/flat_timing.tcl > $(@D)/session.log 2>&1
	@test -s $@ || { echo "flat timing $* ended without a summary, see $(@D)/session.log"; exit 1; }

check-flat-timing: $(FLAT_SUMMARIES)
	cat $^ | tee $(FLAT_DIR)/report.txt
	! grep -q '^FAIL' $(FLAT_DIR)/report.txt

# The fault: the core clock 400 ps shorter in func mode.
FLAT_FAULT_DIR := $(TIMING_CHECK_DIR)/flat-timing-fault

check-flat-timing-fault:
	@mkdir -p $(FLAT_FAULT_DIR)
	sed -e 's/{func 1111 /{func 711 /' $(FLAT_SDC) > $(FLAT_FAULT_DIR)/cta_cluster.sdc
	! cmp -s $(FLAT_SDC) $(FLAT_FAULT_DIR)/cta_cluster.sdc
	if $(MAKE) --no-print-directory check-flat-timing FLAT_SDC=$(FLAT_FAULT_DIR)/cta_cluster.sdc \
	  FLAT_DIR=$(FLAT_FAULT_DIR) FLAT_SESSIONS=func_SS; then \
	  echo "flat timing passed a 711 ps clock"; exit 1; fi
	@echo "flat timing caught the 711 ps clock"

# ------------------------------------------------------------------------------
# Tile port budgets
# ------------------------------------------------------------------------------

BUDGET_LIMITS ?= signoff/cta_tile.toml
BUDGET_DIR    ?= $(TIMING_CHECK_DIR)/port-budgets
BUDGET_RUNS    = $(foreach session,$(FLAT_SESSIONS),--run $(subst _,:,$(session)):$(FLAT_DIR)/$(session)/tile_pins.tsv)

.PHONY: check-port-budgets check-port-budgets-fault

check-port-budgets: $(FLAT_SUMMARIES)
	@mkdir -p $(BUDGET_DIR)
	$(PYTHON) $(TIMING_SCRIPTS)/port_budgets.py --limits $(BUDGET_LIMITS) $(BUDGET_RUNS) \
	  --report $(BUDGET_DIR)/report.txt

# The fault: every func budget of the tile cut to 100 ps.
BUDGET_FAULT_DIR := $(TIMING_CHECK_DIR)/port-budgets-fault

check-port-budgets-fault: $(FLAT_SUMMARIES)
	@mkdir -p $(BUDGET_FAULT_DIR)
	sed -e 's/0\.872\]/0.100]/; s/0\.667\]/0.100]/' $(BUDGET_LIMITS) > $(BUDGET_FAULT_DIR)/cta_tile.toml
	! cmp -s $(BUDGET_LIMITS) $(BUDGET_FAULT_DIR)/cta_tile.toml
	if $(MAKE) --no-print-directory check-port-budgets BUDGET_LIMITS=$(BUDGET_FAULT_DIR)/cta_tile.toml \
	  BUDGET_DIR=$(BUDGET_FAULT_DIR); then \
	  echo "port budget check passed 100 ps budgets"; exit 1; fi
	@echo "port budget check caught the 100 ps budgets"

# ------------------------------------------------------------------------------
# Record latency
# ------------------------------------------------------------------------------

RECORD_NETLIST ?= $(TIMING_CLUSTER_NETLIST)
RECORD_DIR     ?= $(TIMING_CHECK_DIR)/record-latency
RECORD_LIBERTY  = --liberty '$(TIMING_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*' --liberty $(TIMING_TILE_LIB_SS)

.PHONY: check-record-latency check-record-latency-fault

check-record-latency: $(TIMING_ESTIMATES)
	$(call timing_need_files,$(RECORD_NETLIST) $(TIMING_TILE_LIB_SS))
	@mkdir -p $(RECORD_DIR)
	$(PYTHON) $(TIMING_SCRIPTS)/record_latency.py --netlist $(RECORD_NETLIST) $(RECORD_LIBERTY) \
	  --report $(RECORD_DIR)/report.txt

# The fault: one stage B register in front of tile 2's rec_in replaced by a gate.
RECORD_FAULT_DIR := $(TIMING_CHECK_DIR)/record-latency-fault

check-record-latency-fault: $(TIMING_ESTIMATES)
	$(call timing_need_files,$(RECORD_NETLIST) $(TIMING_TILE_LIB_SS))
	@mkdir -p $(RECORD_FAULT_DIR)
	$(PYTHON) $(TIMING_SCRIPTS)/record_latency_fault.py --netlist $(RECORD_NETLIST) $(RECORD_LIBERTY) \
	  --output $(RECORD_FAULT_DIR)/cta_cluster.v
	if $(MAKE) --no-print-directory check-record-latency RECORD_NETLIST=$(RECORD_FAULT_DIR)/cta_cluster.v \
	  RECORD_DIR=$(RECORD_FAULT_DIR); then \
	  echo "record latency check passed a bypassed stage"; exit 1; fi
	@echo "record latency check caught the bypassed stage"

# ------------------------------------------------------------------------------
# Clock tree slew
# ------------------------------------------------------------------------------

# Measured only where a level's constraints limit the slew on clock paths
# (set_max_transition -clock_path). Without one, the clock slew that sign-off
# holds at the register clock pins is the only limit, and it is left there.
SLEW_TILE_SDC    ?= constraints/cta_tile.sdc
SLEW_CLUSTER_SDC ?= constraints/cta_cluster.sdc
SLEW_DIR         ?= $(TIMING_CHECK_DIR)/clock-slew
SLEW_RUNS        := func_SS func_TT func_FF shift_SS shift_TT shift_FF

SLEW_TILE_INPUTS    = $(TIMING_TILE_NETLIST) $(TIMING_TILE_SPEF_SS) $(TIMING_TILE_SPEF_TT) \
  $(TIMING_TILE_SPEF_FF) $(SLEW_TILE_SDC) $(TIMING_SRAM_LIB) $(TIMING_SCRIPTS)/clock_slew.tcl
SLEW_CLUSTER_INPUTS = $(TIMING_CLUSTER_NETLIST) $(TIMING_CLUSTER_SPEF_SS) $(TIMING_CLUSTER_SPEF_TT) \
  $(TIMING_CLUSTER_SPEF_FF) $(TIMING_TILE_LIB_SS) $(TIMING_TILE_LIB_TT) $(TIMING_TILE_LIB_FF) \
  $(SLEW_CLUSTER_SDC) $(TIMING_SRAM_LIB) $(TIMING_SCRIPTS)/clock_slew.tcl

# Continued lines are joined before the search.
slew_limited = sed -e :a -e '/\\$$/N; s/\\\n//; ta' $(1) | grep -Eq '^[^\#]*set_max_transition.*-clock_path'

.PHONY: check-clock-slew check-clock-slew-fault

$(SLEW_DIR)/tile.stamp: $(TIMING_ESTIMATES) FORCE
	$(call timing_need_files,$(SLEW_TILE_INPUTS))
	$(call timing_stamp,$(SLEW_TILE_INPUTS),$(TIMING_LIB_DIR) $(TIMING_CLOCK_TREE))

$(SLEW_DIR)/cluster.stamp: $(TIMING_ESTIMATES) FORCE
	$(call timing_need_files,$(SLEW_CLUSTER_INPUTS))
	$(call timing_stamp,$(SLEW_CLUSTER_INPUTS),$(TIMING_LIB_DIR) $(TIMING_CLOCK_TREE))

$(SLEW_DIR)/tile_%/summary.txt: $(SLEW_DIR)/tile.stamp
	@rm -f $@
	@mkdir -p $(@D)
	-CHECK_LEVEL=cta_tile CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_OUT=$(@D) CHECK_LIB_DIR=$(TIMING_LIB_DIR) CHECK_SRAM_LIB=$(TIMING_SRAM_LIB) \
	  CHECK_NETLIST=$(TIMING_TILE_NETLIST) CHECK_SPEF=$(TIMING_TILE_SPEF_$(word 2,$(subst _, ,$*))) \
	  CHECK_SDC=$(SLEW_TILE_SDC) CHECK_CLOCK_TREE=$(TIMING_CLOCK_TREE) \
	  $(STA) -no_splash -exit $(TIMING_SCRIPTS)/clock_slew.tcl > $(@D)/session.log 2>&1
	@test -s $@ || { echo "clock slew tile $* ended without a summary, see $(@D)/session.log"; exit 1; }

$(SLEW_DIR)/cluster_%/summary.txt: $(SLEW_DIR)/cluster.stamp
	@rm -f $@
	@mkdir -p $(@D)
	-CHECK_LEVEL=cta_cluster CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_OUT=$(@D) CHECK_LIB_DIR=$(TIMING_LIB_DIR) CHECK_SRAM_LIB=$(TIMING_SRAM_LIB) \
	  CHECK_NETLIST=$(TIMING_CLUSTER_NETLIST) CHECK_SPEF=$(TIMING_CLUSTER_SPEF_$(word 2,$(subst _, ,$*))) \
	  CHECK_TILE_LIB=$(TIMING_TILE_LIB_$(word 2,$(subst _, ,$*))) \
	  CHECK_SDC=$(SLEW_CLUSTER_SDC) CHECK_CLOCK_TREE=$(TIMING_CLOCK_TREE) \
	  $(STA) -no_splash -exit $(TIMING_SCRIPTS)/clock_slew.tcl > $(@D)/session.log 2>&1
	@test -s $@ || { echo "clock slew cluster $* ended without a summary, see $(@D)/session.log"; exit 1; }

check-clock-slew:
	@mkdir -p $(SLEW_DIR)
	@rm -f $(SLEW_DIR)/report.txt
	@for level in tile cluster; do \
	  sdc=$$([ $$level = tile ] && echo $(SLEW_TILE_SDC) || echo $(SLEW_CLUSTER_SDC)); \
	  if $(call slew_limited,$$sdc); then \
	    $(MAKE) --no-print-directory $(foreach run,$(SLEW_RUNS),$(SLEW_DIR)/$${level}_$(run)/summary.txt) || exit 1; \
	    cat $(foreach run,$(SLEW_RUNS),$(SLEW_DIR)/$${level}_$(run)/summary.txt) >> $(SLEW_DIR)/report.txt; \
	  else \
	    echo "PASS cta_$$level: $$sdc sets no clock path slew limit, nothing measured" >> $(SLEW_DIR)/report.txt; \
	  fi; \
	done
	@cat $(SLEW_DIR)/report.txt
	! grep -q '^FAIL' $(SLEW_DIR)/report.txt

# The fault: a 1 ps limit on every clock path of both levels.
SLEW_FAULT_DIR := $(TIMING_CHECK_DIR)/clock-slew-fault

check-clock-slew-fault:
	@mkdir -p $(SLEW_FAULT_DIR)
	{ cat $(SLEW_TILE_SDC); echo 'set_max_transition 1 -clock_path [all_clocks]'; } > $(SLEW_FAULT_DIR)/cta_tile.sdc
	{ cat $(SLEW_CLUSTER_SDC); echo 'set_max_transition 1 -clock_path [all_clocks]'; } > $(SLEW_FAULT_DIR)/cta_cluster.sdc
	if $(MAKE) --no-print-directory check-clock-slew SLEW_TILE_SDC=$(SLEW_FAULT_DIR)/cta_tile.sdc \
	  SLEW_CLUSTER_SDC=$(SLEW_FAULT_DIR)/cta_cluster.sdc SLEW_DIR=$(SLEW_FAULT_DIR); then \
	  echo "clock slew check passed a 1 ps limit"; exit 1; fi
	@echo "clock slew check caught the 1 ps limit"
