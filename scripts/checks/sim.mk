# ==============================================================================
# sim.mk
# Scan shift, four-state and target checks
# ==============================================================================

# Included by the repository Makefile after both levels' targets, whose
# TILE_RESULTS and CLUSTER_RESULTS it uses. Each check writes report.txt
# under build/checks/NAME and fails on any miss. Each -fault target passes
# only when its check fails on a planted fault.

CHECK_WORK  ?= build/checks
CHECK_CELLS := build/checks/cells/asap7_cells.v

.PHONY: check-scan-shift check-scan-shift-fault check-xprop check-xprop-fault \
        check-targets check-targets-fault

# Cell models from the kit's Liberty, with the clock gates added
$(CHECK_CELLS): scripts/checks/scan_shift_cells.sh tests/checks/icg_model.v
	FLOW_HOME=$(FLOW_HOME) bash scripts/checks/scan_shift_cells.sh $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_TILE_NETLIST    ?= $(TILE_RESULTS)/6_final.v
SCAN_CLUSTER_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
SCAN_TILE_CHAINS     ?= $(TILE_RESULTS)/scan_chains.txt
SCAN_CLUSTER_CHAINS  ?= $(CLUSTER_RESULTS)/scan_chains.txt
SCAN_JOBS            ?= 2

SCAN_SHIFT = CELLS=$(CHECK_CELLS) JOBS=$(SCAN_JOBS) bash scripts/checks/scan_shift.sh

# Both levels run, whatever the first gives.
check-scan-shift: $(CHECK_CELLS)
	rm -rf $(CHECK_WORK)/scan_shift
	status=0; \
	LEVEL=tile NETLIST=$(SCAN_TILE_NETLIST) CHAINS=$(SCAN_TILE_CHAINS) \
	  OUT=$(CHECK_WORK)/scan_shift/tile $(SCAN_SHIFT) || status=1; \
	LEVEL=cluster NETLIST=$(SCAN_CLUSTER_NETLIST) CHAINS=$(SCAN_CLUSTER_CHAINS) \
	  TILE_NETLIST=$(SCAN_TILE_NETLIST) TILE_CHAINS=$(SCAN_TILE_CHAINS) \
	  OUT=$(CHECK_WORK)/scan_shift/cluster $(SCAN_SHIFT) || status=1; \
	cat $(CHECK_WORK)/scan_shift/{tile,cluster}/report.txt > $(CHECK_WORK)/scan_shift/report.txt; \
	exit $$status

# One scan link is cut in a copy of each level's netlist. Each level must
# then fail on a chain of its own.
SCAN_FAULT := $(CHECK_WORK)/scan_shift_fault

check-scan-shift-fault: $(CHECK_CELLS)
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	$(PYTHON) scripts/checks/scan_shift_break.py $(SCAN_TILE_NETLIST) $(SCAN_FAULT)/tile_cut.v | tee $(SCAN_FAULT)/report.txt
	$(PYTHON) scripts/checks/scan_shift_break.py $(SCAN_CLUSTER_NETLIST) $(SCAN_FAULT)/cluster_cut.v | tee -a $(SCAN_FAULT)/report.txt
	if LEVEL=tile NETLIST=$(SCAN_FAULT)/tile_cut.v CHAINS=$(SCAN_TILE_CHAINS) \
	  OUT=$(SCAN_FAULT)/tile $(SCAN_SHIFT); then \
	  echo "FAIL  the tile's scan shift passed a cut link" | tee -a $(SCAN_FAULT)/report.txt; exit 1; fi
	grep -qE '^[0-9]+ .* FAIL ' $(SCAN_FAULT)/tile/report.txt
	if LEVEL=cluster NETLIST=$(SCAN_FAULT)/cluster_cut.v CHAINS=$(SCAN_CLUSTER_CHAINS) \
	  TILE_NETLIST=$(SCAN_TILE_NETLIST) TILE_CHAINS=$(SCAN_TILE_CHAINS) \
	  OUT=$(SCAN_FAULT)/cluster $(SCAN_SHIFT); then \
	  echo "FAIL  the cluster's scan shift passed a cut link" | tee -a $(SCAN_FAULT)/report.txt; exit 1; fi
	grep -qE '^[0-9]+ .* FAIL ' $(SCAN_FAULT)/cluster/report.txt
	echo "PASS  both levels failed a chain on the cut link" | tee -a $(SCAN_FAULT)/report.txt

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

XPROP_RTL_DIR         ?= rtl
XPROP_TILE_NETLIST    ?= $(TILE_RESULTS)/6_final.v
XPROP_CLUSTER_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
XPROP_CYCLES          ?= 3000
XPROP_NETLIST_CYCLES  ?= 600

XPROP = CELLS=$(CHECK_CELLS) RTL_DIR=$(abspath $(XPROP_RTL_DIR)) bash scripts/checks/xprop.sh

# The RTL and the final netlist both run, whatever the first gives.
check-xprop: $(CHECK_CELLS)
	rm -rf $(CHECK_WORK)/xprop
	status=0; \
	SOURCE=rtl CYCLES=$(XPROP_CYCLES) OUT=$(CHECK_WORK)/xprop/rtl $(XPROP) || status=1; \
	SOURCE=netlist NETLIST=$(XPROP_CLUSTER_NETLIST) TILE_NETLIST=$(XPROP_TILE_NETLIST) \
	  CYCLES=$(XPROP_NETLIST_CYCLES) OUT=$(CHECK_WORK)/xprop/netlist $(XPROP) || status=1; \
	cat $(CHECK_WORK)/xprop/{rtl,netlist}/report.txt > $(CHECK_WORK)/xprop/report.txt; \
	exit $$status

# The bench forces the status registers of the configuration net to X for
# four cycles. The RTL run must report unknown outputs.
XPROP_FAULT := $(CHECK_WORK)/xprop_fault

check-xprop-fault: $(CHECK_CELLS)
	rm -rf $(XPROP_FAULT)
	if SOURCE=rtl DEFINES=FORCE_X CYCLES=600 OUT=$(XPROP_FAULT) $(XPROP); then \
	  echo "FAIL  the four-state run passed a forced X" | tee -a $(XPROP_FAULT)/report.txt; exit 1; fi
	grep -q 'unknown output values' $(XPROP_FAULT)/report.txt
	echo "PASS  the forced X was reported" | tee -a $(XPROP_FAULT)/report.txt

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

TARGET_TILE_ODB       ?= $(TILE_RESULTS)/6_final.odb
TARGET_CLUSTER_ODB    ?= $(CLUSTER_RESULTS)/6_final.odb
TARGET_TILE_SYNTH_ODB ?= $(TILE_RESULTS)/1_synth.odb
TARGET_TILE_REPORT    ?= build/signoff/cta_tile/report.json
TARGET_CLUSTER_REPORT ?= build/signoff/cta_cluster/report.json

# Limits of the specification. An outline of "about 2:1" is taken as within
# 10% of it, and a start of 53% as within one point.
TARGET_LIMITS = \
  SLVT_PCT=28 \
  START_UTIL_PCT=53 START_UTIL_TOLERANCE=1 \
  CHANNEL_UM=12 \
  OUTLINE_RATIO=2.0 OUTLINE_TOLERANCE=0.1 \
  TILE_IR_PCT=1.0 CLUSTER_IR_PCT=2.0

TARGETS = $(TARGET_LIMITS) TILE_SYNTH_ODB=$(TARGET_TILE_SYNTH_ODB) \
  TILE_REPORT=$(TARGET_TILE_REPORT) CLUSTER_REPORT=$(TARGET_CLUSTER_REPORT) \
  bash scripts/checks/targets.sh

check-targets:
	rm -rf $(CHECK_WORK)/targets
	TILE_ODB=$(TARGET_TILE_ODB) CLUSTER_ODB=$(TARGET_CLUSTER_ODB) OUT=$(CHECK_WORK)/targets $(TARGETS)

# A copy of the cluster with tile 1 moved 6 um east widens one channel to
# about 18 um. The check must fail on that channel.
TARGET_FAULT := $(CHECK_WORK)/targets_fault

check-targets-fault:
	rm -rf $(TARGET_FAULT)
	mkdir -p $(TARGET_FAULT)
	TARGET_ODB=$(TARGET_CLUSTER_ODB) MOVED_ODB=$(TARGET_FAULT)/moved.odb MOVE_TILE=u_tile1 MOVE_UM=6 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/checks/targets_move_tile.tcl > $(TARGET_FAULT)/move.log 2>&1
	if TILE_ODB=$(TARGET_TILE_ODB) CLUSTER_ODB=$(TARGET_FAULT)/moved.odb OUT=$(TARGET_FAULT) $(TARGETS); then \
	  echo "FAIL  the target check passed a moved tile" | tee -a $(TARGET_FAULT)/report.txt; exit 1; fi
	grep -qE '^channel_um u_tile0 u_tile1 .* FAIL$$' $(TARGET_FAULT)/report.txt
	echo "PASS  the widened channel was reported" | tee -a $(TARGET_FAULT)/report.txt
