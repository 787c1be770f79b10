# ==============================================================================
# eco.mk
# Own checks on the forwarding change build
# ==============================================================================

# Included by the repository Makefile, whose TILE_RESULTS, CLUSTER_RESULTS,
# CLUSTER_ECO_RESULTS, ECO_WORK, ECO_TILE_RESULTS and ECO_TILE_VIEW_DIR it
# uses. The last three are set after the include, so the settings are
# expanded only in the recipe. check-NAME-eco runs check-NAME, and
# check-NAME-fault-eco its fault twin, on the changed tile and the top with
# it, with the reports under build/checks/eco.

CHECK_ECO_DIR := build/checks/eco

# Netlists, parasitics, views and sign-off reports
CHECK_ECO_INPUTS = \
  TIMING_CHECK_DIR=$(CHECK_ECO_DIR) \
  CHECK_WORK=$(CHECK_ECO_DIR) \
  TIMING_TILE_NETLIST=$(ECO_TILE_RESULTS)/6_final.v \
  TIMING_TILE_VIEWS=$(ECO_TILE_VIEW_DIR) \
  TIMING_CLUSTER_NETLIST=$(CLUSTER_ECO_RESULTS)/6_final.v \
  TIMING_CLUSTER_SPEF=$(CLUSTER_ECO_RESULTS)/routed_timing_func_slow.spef \
  BUDGET_LIMITS=signoff/cta_tile_eco.toml \
  SCAN_TILE_NETLIST=$(ECO_TILE_RESULTS)/6_final.v \
  SCAN_CLUSTER_NETLIST=$(CLUSTER_ECO_RESULTS)/6_final.v \
  XPROP_RTL_DIR=$(ECO_WORK)/rtl \
  XPROP_TILE_NETLIST=$(ECO_TILE_RESULTS)/6_final.v \
  XPROP_CLUSTER_NETLIST=$(CLUSTER_ECO_RESULTS)/6_final.v \
  TARGET_TILE_ODB=$(ECO_TILE_RESULTS)/6_final.odb \
  TARGET_CLUSTER_ODB=$(CLUSTER_ECO_RESULTS)/6_final.odb \
  TARGET_TILE_REPORT=build/signoff/cta_tile_eco/report.json \
  TARGET_CLUSTER_REPORT=build/signoff/cta_cluster_eco/report.json \
  $(CHECK_ECO_FROZEN)

# The change writes no scan chain list and no synthesized database. Its
# netlists are therefore held to the frozen levels' chain lists, so a flop
# that it adds off the chains fails the flop count. The tile's start
# utilization is the frozen tile's, whose floorplan the change keeps.
CHECK_ECO_FROZEN = \
  SCAN_TILE_CHAINS=$(TILE_RESULTS)/scan_chains.txt \
  SCAN_CLUSTER_CHAINS=$(CLUSTER_RESULTS)/scan_chains.txt \
  TARGET_TILE_SYNTH_ODB=$(TILE_RESULTS)/1_synth.odb

CHECK_ECO_NAMES   := flat-timing port-budgets record-latency clock-slew scan-shift xprop targets
CHECK_ECO_TARGETS := $(foreach name,$(CHECK_ECO_NAMES),check-$(name)-eco check-$(name)-fault-eco)

.PHONY: $(CHECK_ECO_TARGETS)

$(CHECK_ECO_TARGETS): %-eco:
	$(MAKE) --no-print-directory $* $(CHECK_ECO_INPUTS)
