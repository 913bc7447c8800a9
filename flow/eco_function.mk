# Functional ECO on the release 1.1 database, read by the top Makefile
#
# make eco-final lays out the patched copy of the sources (eco/series applied
# to rtl/, tb/, model/ and tests/ under build/eco/src), synthesizes its RTL
# with the release's settings as FLOW_VARIANT eco, patches the 1.1 final
# database with the changed cones (flow/eco_patch.py, flow/eco_function.tcl),
# routes the touched nets, runs the timing ECO of the release on the result
# and writes the final database of the variant eco.

ECO_SRC       := build/eco/src
ECO_VARIANT   := eco
BASE_RESULTS  := $(BUILD)/results/asap7/fhtx/base
ECO_RESULTS   := $(BUILD)/results/asap7/fhtx/$(ECO_VARIANT)
ECO_SOURCES    = $(shell cat eco/series)

.PHONY: eco-source eco-synth eco-final
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model tests design.json $(ECO_SRC).new/
	for patch in $(ECO_SOURCES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < eco/$$patch; \
	done
	if [ -x eco/cases.sh ]; then eco/cases.sh $(ECO_SRC).new; fi
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(ECO_SRC)/rtl

eco-final: eco-synth final
	$(MAKE) --no-print-directory eco-function FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(ECO_SRC)/rtl

# Inside the variant eco
# The stage is split in two, each keyed on its own inputs: the patch, and the
# repair with the route and the final database.
PATCH_INPUTS = $(RESULTS)/1_synth.odb $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/scan_chains.txt \
  flow/eco_patch.py flow/eco_dump.tcl flow/eco_function.tcl \
  flow/global_route.tcl
REPAIR_INPUTS = $(RESULTS)/5_0_function.odb flow/eco_function_repair.tcl flow/eco_function_route.tcl \
  flow/eco_release_nets.txt flow/eco_check.tcl flow/eco_extract.tcl flow/eco.mk flow/global_route.tcl \
  $(SHIFT_SDC_FILE)

$(STAMPS)/patch.key: $(STAMPS)/synth.done FORCE
	$(call stage_key,$(PATCH_INPUTS),$(DONT_USE))
$(STAMPS)/repair.key: $(STAMPS)/patch.done FORCE
	$(call stage_key,$(REPAIR_INPUTS),$(DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_FUNCTION_ELECTRICAL_MARGIN) $(ECO_ESTIMATE_SCALE))

# Route of the nets without wires: input, output, name, pins known to lack
# access points. An attempt that stops on pins without access points
# (DRT-1231) is repeated with those nets' wires destroyed as well, twice at
# most.
define eco_function_route
	cat $(4) /dev/null > $(RESULTS)/$(3)_release.txt
	for attempt in 1 2 3; do \
	  if ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_ROUTE_REPORT=$(3).txt ECO_RELEASE_NETS=$(CURDIR)/$(RESULTS)/$(3)_release.txt \
	      $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_function_route.tcl \
	      RUN_LOG_NAME_STEM=$(3)_$$attempt; then break; fi; \
	  grep -q 'DRT-1231' $(LOGS)/$(3)_$$attempt.log && [ $$attempt -lt 3 ] || exit 1; \
	  grep 'DRT-1231' $(LOGS)/$(3)_$$attempt.log >> $(RESULTS)/$(3)_release.txt; \
	done

endef

ECO_DUMP = openroad -no_init -exit $(CURDIR)/flow/eco_dump.tcl

$(STAMPS)/patch.done: $(STAMPS)/patch.key
	mkdir -p $(REPORTS) $(LOGS)
	DUMP_ODB=$(BASE_RESULTS)/6_final.odb DUMP_FILE=$(RESULTS)/eco_start.txt $(ECO_DUMP) > $(LOGS)/5_0_dump_start.log
	DUMP_ODB=$(RESULTS)/1_synth.odb DUMP_FILE=$(RESULTS)/eco_synth.txt $(ECO_DUMP) > $(LOGS)/5_0_dump_synth.log
	python3 flow/eco_patch.py $(RESULTS)/eco_start.txt $(RESULTS)/eco_synth.txt $(BASE_RESULTS)/scan_chains.txt \
	  $(RESULTS)/eco_patch.txt $(RESULTS)/scan_chains.txt $(REPORTS)/5_0_patch.txt $(RESULTS) \
	  $(filter-out %fakeram_256x128.lib %fakeregfile_64x64.lib,$(VIEW_LIBS_slow))
	head -6 $(REPORTS)/5_0_patch.txt
	ECO_START=$(CURDIR)/$(BASE_RESULTS)/6_final.odb ECO_PATCH=$(CURDIR)/$(RESULTS)/eco_patch.txt \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl \
	  RUN_LOG_NAME_STEM=5_0_eco_function
	@touch $@

# Repair of one mode at one corner: mode, corner, input database
# The repair sees the changed nets by their placement estimate. With the
# release's 5% margin, and with 15%, it left a new read-decode net of the
# register file whose eleven loads extraction then put at 330 ps against the
# 320 ps slew limit at SS, so the estimate's wire resistance and capacitance
# are scaled by 1.5 for those nets.
ECO_FUNCTION_ELECTRICAL_MARGIN ?= 5
ECO_ESTIMATE_SCALE ?= 1.5

define eco_function_repair
	ECO_MODE=$(1) ECO_CORNER=$(2) ECO_SDC_FILE=$(ECO_SDC_$(1)) ECO_INPUT=$(3) ECO_OUTPUT=5_5_function_$(1)_$(2).odb \
	  ECO_SPEF=5_5_function.spef ECO_ELECTRICAL_MARGIN=$(ECO_FUNCTION_ELECTRICAL_MARGIN) \
	  ECO_ESTIMATE_SCALE=$(ECO_ESTIMATE_SCALE) \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_function_repair.tcl RUN_LOG_NAME_STEM=5_5_function_repair_$(1)_$(2)

endef

# The release's checks of every mode and corner (flow/eco.mk) on the ECO's
# start, the 1.1 final database with its parasitics, since the patched
# database has nets without wires. The checks after the route list again the
# endpoints that these found under the margins.
define eco_function_before
	rm -f $(REPORTS)/5_eco_*.txt
	cp $(BASE_RESULTS)/6_final.spef $(RESULTS)/5_eco_before.spef
	$(call eco_check,before,../base/6_final.odb,func,slow)
	$(call eco_check,before,../base/6_final.odb,func,fast)
	$(call eco_check,before,../base/6_final.odb,shift,slow)
	$(call eco_check,before,../base/6_final.odb,shift,fast)
endef

# Repair sessions with hold first, the one route of the ECO, the release's
# checks of every mode and corner on the routed database (flow/eco.mk), and
# the final database. The stage fails on any slack under zero or any slew or
# capacitance miss after the route.
$(STAMPS)/repair.done: $(STAMPS)/repair.key
	ECO_ODB=5_0_function.odb ECO_SPEF=5_5_function.spef $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_5_function_extract > /dev/null
	$(eco_function_before)
	$(call eco_function_repair,shift,fast,5_0_function.odb)
	$(call eco_function_repair,func,fast,5_5_function_shift_fast.odb)
	$(call eco_function_repair,shift,slow,5_5_function_func_fast.odb)
	$(call eco_function_repair,func,slow,5_5_function_shift_slow.odb)
	$(call eco_function_route,5_5_function_func_slow.odb,5_6_eco_route.odb,5_6_eco_function_route,flow/eco_release_nets.txt)
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory eco-after
	awk '$$1 == "worst" && $$3 < 0 || $$1 == "electrical" && $$3 > 0 { print FILENAME ": " $$0; bad = 1 } \
	  END { exit bad }' $(REPORTS)/5_eco_after_*.txt
	cp $(RESULTS)/5_6_eco_route.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds
	@touch $@

.PHONY: eco-function
eco-function: $(STAMPS)/repair.done

# Project checks on the ECO's netlist and layout
# The floorplan check reads the ECO's final database. Starting utilization
# belongs to the 1.1 placement, which the ECO keeps, so it is read there. Its
# fault run moves a weight bank and hangs a plain flop of the clock stop
# control on a clk_div2 leaf net, and the check must name both.
ECO_CHECKS := build/eco/checks
ECO_FLOORPLAN_CHECK = UTIL_ODB=$(CURDIR)/$(BASE_RESULTS)/3_3_place_gp.odb \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl

.PHONY: eco-check-floorplan eco-check-relations eco-checks
eco-check-floorplan:
	CHECK_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb $(ECO_FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan_eco
	CHECK_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb FAULT_ODB=$(CURDIR)/$(ECO_RESULTS)/check_fault_macro.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/move_macro.tcl RUN_LOG_NAME_STEM=check_fault_copy_eco > /dev/null
	CHECK_ODB=$(CURDIR)/$(ECO_RESULTS)/check_fault_macro.odb FAULT_ODB=$(CURDIR)/$(ECO_RESULTS)/check_fault.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/move_clock_pin.tcl RUN_LOG_NAME_STEM=check_fault_clock_eco > /dev/null
	rm $(ECO_RESULTS)/check_fault_macro.odb
	if CHECK_ODB=$(CURDIR)/$(ECO_RESULTS)/check_fault.odb $(ECO_FLOORPLAN_CHECK) \
	  RUN_LOG_NAME_STEM=check_floorplan_eco_fault > /dev/null 2>&1; then \
	  echo "The floorplan check passed a moved macro and a plain flop on clk_div2"; exit 1; fi
	grep -q "FAIL: .*u_wbank_" $(LOGS)/check_floorplan_eco_fault.log
	grep -q "FAIL: u_clocking/stop_state.*0.* is a plain flop .* off the root clock" $(LOGS)/check_floorplan_eco_fault.log
	@grep -h "FAIL" $(LOGS)/check_floorplan_eco_fault.log
	@echo "The floorplan check failed on the moved macro and on the plain flop off the root clock, as it must"

eco-check-relations:
	@mkdir -p $(ECO_CHECKS)
	NETLIST=$(ECO_RESULTS)/1_2_yosys.v sta -no_init -exit constraints/check_relations.tcl \
	  | tee $(ECO_CHECKS)/relations.log | tail -12
	grep -q "^RELATIONS PASS" $(ECO_CHECKS)/relations.log
	sed 's/-hold 3 -start -from $$core_launch/-hold 1 -start -from $$core_launch/' constraints/fhtx_func.sdc \
	  > $(ECO_CHECKS)/bad_relations.sdc
	NETLIST=$(ECO_RESULTS)/1_2_yosys.v SDC=$(ECO_CHECKS)/bad_relations.sdc \
	  sta -no_init -exit constraints/check_relations.tcl > $(ECO_CHECKS)/relations_fault.log 2>&1 || true
	grep -q "^RELATIONS FAIL" $(ECO_CHECKS)/relations_fault.log
	@echo "The relation check failed on the changed multiplier, as it must"
