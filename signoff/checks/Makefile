# Own sign-off checks, run from the repository root:
#   make -f signoff/checks/Makefile checks faults
#   make -f signoff/checks/Makefile clock-tree ODB=build/flow/results/asap7/fhtx/base/4_cts.odb

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

BUILD   ?= build/checks
RESULTS ?= build/flow/results/asap7/fhtx/base
CHECKS  := signoff/checks

OPENROAD := openroad -no_init -exit -threads 2

# Databases
# The routed checks read the final database with its SPEF. Another database
# can be given, and it then gets its SPEF only by SPEF=, never the final one.
ODB           ?= $(RESULTS)/6_final.odb
SPEF          ?= $(if $(filter $(RESULTS)/6_final.odb,$(ODB)),$(RESULTS)/6_final.spef)
PLACED        ?= $(RESULTS)/3_place.odb
GLOBAL_PLACED ?= $(RESULTS)/3_3_place_gp.odb

# Flow settings that the floorplan check reads
TARGET_UTILIZATION ?= $(shell sed -n 's/^export TARGET_UTILIZATION *= *//p' flow/floorplan.mk)
MAX_ROUTING_LAYER  ?= $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

.PHONY: checks faults
checks: clock-tree vt-share utilization
faults: clock-tree-fault clock-slew-fault vt-share-fault utilization-fault

# Clock tree
.PHONY: clock-tree clock-tree-fault clock-slew-fault
clock-tree:
	@mkdir -p $(BUILD)/clock_tree
	ODB=$(ODB) SPEF=$(SPEF) CHECKS_BUILD=$(BUILD)/clock_tree \
	  $(OPENROAD) $(CHECKS)/clock_tree.tcl 2>&1 | tee $(BUILD)/clock_tree.log
	test "$$(tail -n 1 $(BUILD)/clock_tree.log)" = PASS

# A skew limit of 1 ps, at one corner and mode
clock-tree-fault:
	@mkdir -p $(BUILD)/clock_tree_fault
	if ODB=$(ODB) SPEF=$(SPEF) SKEW_PS=1 CORNERS=slow MODES=func CHECKS_BUILD=$(BUILD)/clock_tree_fault \
	  $(OPENROAD) $(CHECKS)/clock_tree.tcl > $(BUILD)/clock_tree_fault.log 2>&1; then \
	  echo "The clock tree check passed a 1 ps skew limit"; exit 1; fi
	test "$$(tail -n 1 $(BUILD)/clock_tree_fault.log)" = FAIL
	grep -q "^FAIL: clk_core skew .* is over 1 ps" $(BUILD)/clock_tree_fault.log
	@echo "The clock tree check fails on a 1 ps skew limit, as it must"

# A copy of the functional constraints that limits clock path slew to 1 ps
clock-slew-fault:
	@mkdir -p $(BUILD)/clock_slew_fault
	{ cat constraints/fhtx_func.sdc; echo 'set_max_transition 1 -clock_path [all_clocks]'; } \
	  > $(BUILD)/clock_slew_fault/fhtx_func.sdc
	if ODB=$(ODB) SPEF=$(SPEF) SDC_FUNC=$(BUILD)/clock_slew_fault/fhtx_func.sdc CORNERS=slow MODES=func \
	  CHECKS_BUILD=$(BUILD)/clock_slew_fault $(OPENROAD) $(CHECKS)/clock_tree.tcl \
	  > $(BUILD)/clock_slew_fault.log 2>&1; then \
	  echo "The clock tree check passed a 1 ps clock slew limit"; exit 1; fi
	test "$$(tail -n 1 $(BUILD)/clock_slew_fault.log)" = FAIL
	grep -q "^FAIL: clock path slew .* is over 1 ps" $(BUILD)/clock_slew_fault.log
	@echo "The clock tree check fails on a 1 ps clock slew limit, as it must"

# SLVT share
.PHONY: vt-share vt-share-fault
vt-share:
	@mkdir -p $(BUILD)
	ODB=$(ODB) $(OPENROAD) $(CHECKS)/vt_share.tcl 2>&1 | tee $(BUILD)/vt_share.log
	test "$$(tail -n 1 $(BUILD)/vt_share.log)" = PASS

# A limit of 0%, which the SLVT clock cells of the root exceed
vt-share-fault:
	@mkdir -p $(BUILD)
	if ODB=$(ODB) LIMIT_PCT=0 $(OPENROAD) $(CHECKS)/vt_share.tcl > $(BUILD)/vt_share_fault.log 2>&1; then \
	  echo "The SLVT check passed a limit of 0%"; exit 1; fi
	test "$$(tail -n 1 $(BUILD)/vt_share_fault.log)" = FAIL
	grep -q "^FAIL: SLVT share .* is over 0%" $(BUILD)/vt_share_fault.log
	@echo "The SLVT check fails on a limit of 0%, as it must"

# Starting utilization
# The floorplan check of the flow measures it on the database of global
# placement. Only its utilization lines are judged here, since the flow's own
# target judges the rest.
FLOORPLAN_CHECK = CHECK_ODB=$(PLACED) UTIL_ODB=$(GLOBAL_PLACED) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  $(OPENROAD) flow/check_floorplan.tcl

.PHONY: utilization utilization-fault
utilization:
	@mkdir -p $(BUILD)
	TARGET_UTILIZATION=$(TARGET_UTILIZATION) $(FLOORPLAN_CHECK) > $(BUILD)/utilization.log 2>&1 || true
	@grep "^Utilization: " $(BUILD)/utilization.log || { echo FAIL; exit 1; }
	@if grep "^FAIL: utilization" $(BUILD)/utilization.log; then echo FAIL; exit 1; fi
	@echo PASS

# A target of 40%, far from the placed figure
utilization-fault:
	@mkdir -p $(BUILD)
	TARGET_UTILIZATION=40 $(FLOORPLAN_CHECK) > $(BUILD)/utilization_fault.log 2>&1 || true
	@grep "^Utilization: " $(BUILD)/utilization_fault.log
	grep -q "^FAIL: utilization .* of 40%" $(BUILD)/utilization_fault.log
	@echo "The utilization check fails on a target of 40%, as it must"
