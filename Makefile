# Cadair-FHTX build: implementation flow by stage and the landing checks

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
FLOW_VARIANT ?= base
RTL_DIR      ?= rtl
SDC_FILE     ?= constraints/fhtx_func.sdc
SHIFT_SDC_FILE ?= constraints/fhtx_shift.sdc

BUILD   := build/flow
RESULTS := $(BUILD)/results/asap7/fhtx/$(FLOW_VARIANT)
LOGS    := $(BUILD)/logs/asap7/fhtx/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/fhtx/$(FLOW_VARIANT)
STAMPS  := $(BUILD)/stamps/$(FLOW_VARIANT)

# Cells kept from the netlist
# The platform's list must be repeated here, because its config overwrites
# the variable. DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
# Synthesis also leaves SLVT out, so that only repair brings it in.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  RTL_DIR=$(abspath $(RTL_DIR)) \
  SDC_FILE=$(abspath $(SDC_FILE))

COMMON_INPUTS    := flow/config.mk flow/set_rc.tcl $(SDC_FILE)
SYNTH_INPUTS      = $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/synth.mk flow/synth.tcl flow/synth_keep.tcl \
                    flow/crossing_names.py flow/scan_replace.tcl
FLOORPLAN_INPUTS  = $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/floorplan.mk flow/floorplan.tcl \
                    flow/keepout.tcl flow/pins.tcl flow/macros.tcl flow/channels.tcl flow/pdn.tcl
PLACE_INPUTS      = $(RESULTS)/2_floorplan.odb flow/place.mk flow/supply_connect.tcl flow/clock_root.tcl \
                    flow/scan_stitch.tcl flow/scan_chain.tcl flow/test_ports.tcl flow/place_repair_pre.tcl \
                    flow/global_place_post.tcl flow/spare_cells.tcl
CTS_INPUTS        = $(RESULTS)/3_place.odb flow/cts.mk flow/route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/hold_repair.tcl \
                    flow/scan_chain.tcl flow/scan_order.tcl flow/clock_balance.tcl flow/clock_tree_procs.tcl \
                    flow/shift_clock.tcl \
                    $(SHIFT_SDC_FILE)
ROUTE_INPUTS      = $(RESULTS)/4_cts.odb flow/route.mk flow/global_route.tcl
FINAL_INPUTS      = $(RESULTS)/5_route.odb flow/final.mk flow/eco.mk flow/eco.tcl flow/eco_check.tcl \
                    flow/eco_clock.tcl flow/eco_clock_procs.tcl flow/eco_clock_measure.tcl flow/clock_tree_procs.tcl \
                    flow/scan_chain.tcl \
                    flow/eco_extract.tcl flow/eco_route.tcl flow/eco_report.tcl flow/global_route.tcl \
                    $(SHIFT_SDC_FILE)

# Stage keys
# A key holds the hash of everything that a stage reads: the upstream
# database, its own scripts and settings, the constraints and the cell list.
# It is rewritten only when that hash changes, so make reruns a stage on a
# change of content and never on a date alone. Comment lines of scripts and
# settings are left out of the hash.
define stage_key
	@mkdir -p $(STAMPS)
	@for file in $(1) $(COMMON_INPUTS); do \
	  case $$file in \
	    *.mk|*.tcl|*.sdc|*.py) sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$$/d' $$file ;; \
	    *) cat $$file ;; \
	  esac | sha256sum | sed "s|-|$$(basename $$file)|"; \
	done > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.key: FORCE
	$(call stage_key,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(RTL_DIR))
$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(DONT_USE))
$(STAMPS)/place.key: $(STAMPS)/floorplan.done FORCE
	$(call stage_key,$(PLACE_INPUTS),$(DONT_USE))
$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	$(call stage_key,$(CTS_INPUTS),$(DONT_USE) $(CLOCK_CORE_STAGES))
$(STAMPS)/route.key: $(STAMPS)/cts.done FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(DONT_USE))
$(STAMPS)/final.key: $(STAMPS)/route.done FORCE
	$(call stage_key,$(FINAL_INPUTS),$(DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_MAX_ENDPOINTS) $(ECO_ELECTRICAL_MARGIN) $(ECO_REPAIR) $(ECO_CLOCK))

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@test -n "$(wildcard $(RTL_DIR)/*.sv)" || { echo "No RTL in $(RTL_DIR)"; exit 1; }
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	SCAN_ODB=$(CURDIR)/$(RESULTS)/1_synth.odb $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run \
	  RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace
	@touch $@
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	@touch $@
$(STAMPS)/place.done: $(STAMPS)/place.key
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place
	@touch $@

# Core root delay stages, in place of the balance's search on the placement
# estimate. On the 2.2 layout the search took three stages, with the latest
# clk_core sink estimated at 336.0 ps; routed, that sink came at 312.7 ps and
# the clk_div2 to clk_core pair xo_row_data[27] to xi_row_data[27] at 93.9 ps,
# over the 80 ps limit. A stage adds about 14.7 ps. On the release layout
# the five stages give 341.4 ps for the latest clk_core sink and 77.4 ps for
# the worst crossing pair (runs, Release 2.2).
CLOCK_CORE_STAGES := 5

# The tree stage ends with sessions of their own: the trees' balance and setup
# repair at SS, the shift clock's balance, and hold repair, because one
# session cannot hold both modes' constraints. Mode shift goes first, so the
# shift paths from QN to SI are padded against the skew that the shift clock
# sees. Mode func follows, one corner at a time.
HOLD_RUN = $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl

# Nearly every shift path runs from QN to SI between neighbours on one leaf,
# with no skew and a few microns of wire, so the estimate before routing
# holds there. With the functional margin of 20 ps, each of them took a
# buffer (5,823 in all); the ECO stage after routing catches what the small
# margin misses.
SHIFT_HOLD_MARGIN := 5

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-4_1_cts
	HOLD_SDC_FILE=$(abspath $(SDC_FILE)) HOLD_INPUT=4_1_cts.odb HOLD_OUTPUT=4_2_clock_balance.odb \
	  CLOCK_CORE_STAGES=$(CLOCK_CORE_STAGES) $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/clock_balance.tcl \
	  RUN_LOG_NAME_STEM=4_2_clock_balance
	HOLD_SDC_FILE=$(abspath $(SHIFT_SDC_FILE)) HOLD_INPUT=4_2_clock_balance.odb HOLD_OUTPUT=4_3_shift_clock.odb \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/shift_clock.tcl \
	  RUN_LOG_NAME_STEM=4_3_shift_clock
	HOLD_CORNER=both HOLD_SDC_FILE=$(abspath $(SHIFT_SDC_FILE)) HOLD_INPUT=4_3_shift_clock.odb \
	  HOLD_OUTPUT=4_4_hold_shift.odb $(HOLD_RUN) HOLD_SLACK_MARGIN=$(SHIFT_HOLD_MARGIN) \
	  RUN_LOG_NAME_STEM=4_4_hold_shift
	HOLD_CORNER=fast HOLD_SDC_FILE=$(abspath $(SDC_FILE)) HOLD_INPUT=4_4_hold_shift.odb \
	  HOLD_OUTPUT=4_5_hold_fast.odb $(HOLD_RUN) RUN_LOG_NAME_STEM=4_5_hold_fast
	HOLD_CORNER=slow HOLD_SDC_FILE=$(abspath $(SDC_FILE)) HOLD_INPUT=4_5_hold_fast.odb \
	  HOLD_OUTPUT=4_6_hold_slow.odb $(HOLD_RUN) RUN_LOG_NAME_STEM=4_6_hold_slow
	cp $(RESULTS)/4_6_hold_slow.odb $(RESULTS)/4_cts.odb
	@touch $@

$(STAMPS)/route.done: $(STAMPS)/route.key
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-route
	@touch $@
# The final stage starts with the timing ECO on the routed database
# (flow/eco.mk), which writes the database that the final report reads. With
# nothing under its margins it passes the routed database on unchanged.
$(STAMPS)/final.done: $(STAMPS)/final.key
	$(MAKE) --no-print-directory eco-run
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds
	@touch $@

.PHONY: synth floorplan place cts route final
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
final:     $(STAMPS)/final.done

include flow/eco.mk

# Floorplan and scan check on the placed design
# The placed database is checked, except for the utilization, which the plan
# defines before timing repair and which is read after global placement. The
# fault run moves one macro in a copy and must fail. The spare fault run
# removes the spares of the north 3 region in one copy and every spare in
# another, and the check must name each fault.
CHECK = UTIL_ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: place
	CHECK_ODB=$(CURDIR)/$(RESULTS)/3_place.odb $(CHECK) RUN_LOG_NAME_STEM=check_floorplan
check-floorplan-fault: place
	CHECK_ODB=$(CURDIR)/$(RESULTS)/3_place.odb FAULT_ODB=$(CURDIR)/$(RESULTS)/check_fault.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/move_macro.tcl RUN_LOG_NAME_STEM=check_fault_copy > /dev/null
	if CHECK_ODB=$(CURDIR)/$(RESULTS)/check_fault.odb \
	  $(CHECK) RUN_LOG_NAME_STEM=check_floorplan_fault > /dev/null 2>&1; then \
	  echo "The floorplan check passed a moved macro"; exit 1; fi
	grep -q "FAIL: .*u_wbank_" $(LOGS)/check_floorplan_fault.log
	@grep -h "FAIL" $(LOGS)/check_floorplan_fault.log
	@echo "The floorplan check failed on the moved macro, as it must"

.PHONY: check-floorplan-spares-fault
check-floorplan-spares-fault: place
	for fault in region all; do \
	  CHECK_ODB=$(CURDIR)/$(RESULTS)/3_place.odb FAULT_ODB=$(CURDIR)/$(RESULTS)/check_fault_spares.odb \
	    SPARE_FAULT=$$fault $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/remove_spares.tcl \
	    RUN_LOG_NAME_STEM=check_fault_spares_$$fault > /dev/null; \
	  if CHECK_ODB=$(CURDIR)/$(RESULTS)/check_fault_spares.odb \
	    $(CHECK) RUN_LOG_NAME_STEM=check_floorplan_spares_$$fault > /dev/null 2>&1; then \
	    echo "The floorplan check passed a copy with spares removed ($$fault)"; exit 1; fi; \
	done
	grep -q "FAIL: region north 3 has no free spare" $(LOGS)/check_floorplan_spares_region.log
	grep -q "FAIL: no spare cells" $(LOGS)/check_floorplan_spares_all.log
	@grep -h "FAIL: region north 3\|FAIL: no spare" $(LOGS)/check_floorplan_spares_region.log \
	  $(LOGS)/check_floorplan_spares_all.log
	@echo "The floorplan check failed on both copies without spares, as it must"

# Placed figures and the layout picture
.PHONY: place-report
place-report: place
	IMAGE_FILE=$(CURDIR)/runs/fhtx_place.png $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run \
	  RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Crossing relations
# The checker reads the synthesized netlist. The fault run changes the hold
# multiplier of the clk_core to clk_div4 crossing in a copy of the SDC, which
# must turn its hold relation from -2 ns to 0 and fail the check.
CHECKS := build/relations

.PHONY: check-relations check-relations-fault
check-relations: synth
	@mkdir -p $(CHECKS)
	sta -no_init -exit constraints/check_relations.tcl | tee $(CHECKS)/relations.log | tail -12
	grep -q "^RELATIONS PASS" $(CHECKS)/relations.log
check-relations-fault: synth
	@mkdir -p $(CHECKS)
	sed 's/-hold 3 -start -from $$core_launch/-hold 1 -start -from $$core_launch/' constraints/fhtx_func.sdc > $(CHECKS)/bad_relations.sdc
	! cmp -s constraints/fhtx_func.sdc $(CHECKS)/bad_relations.sdc
	SDC=$(CHECKS)/bad_relations.sdc sta -no_init -exit constraints/check_relations.tcl > $(CHECKS)/relations_fault.log 2>&1 || true
	grep -q "^RELATIONS FAIL" $(CHECKS)/relations_fault.log
	@echo "The relation check failed on the changed multiplier, as it must"

# ECO round loop and report on made-up round results
# A stand-in takes the place of each round's repair, route and checks, so the
# cases run in seconds without a database (tests/cases/eco_rounds.json).
.PHONY: check-eco-rounds
check-eco-rounds:
	python3 tests/eco/rounds.py

# Landing checks
# Every signoff run gets its own output folder, since a run empties its folder.
# The function run goes in the background while the flow places the block,
# to keep CI near 20 minutes; its log follows once both have ended.
.PHONY: ci
ci:
	@mkdir -p $(CHECKS)
	failed=0; \
	signoff run signoff/fhtx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function \
	  > $(CHECKS)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) place check-floorplan check-floorplan-fault check-floorplan-spares-fault check-relations check-relations-fault \
	  check-eco-rounds || failed=1; \
	wait $$function || failed=1; \
	cat $(CHECKS)/ci_function.log; \
	exit $$failed
	signoff run signoff/fhtx.toml --early $(RESULTS)/3_place.odb --out build/signoff/ci-early
	$(MAKE) -f tests/sim/Makefile reset-x reset-x-fault clock-phase clock-phase-fault

# Sign-off
# The design from the committed files to GDS and the hand-off views, then the
# signoff command and the project's own scripts on the final netlist and
# layout. Every step runs even when an earlier one fails, and the target fails
# if any of them did.
SIGNOFF_STEPS = \
  "signoff run signoff/fhtx.toml --out build/signoff/fhtx" \
  "$(MAKE) -f tests/scan/Makefile scan-shift NETLIST=$(RESULTS)/6_final.v CHAINS=$(RESULTS)/scan_chains.txt" \
  "$(MAKE) -f tests/scan/Makefile scan-shift-fault NETLIST=$(RESULTS)/6_final.v CHAINS=$(RESULTS)/scan_chains.txt" \
  "$(MAKE) -f tests/sim/Makefile reset-x reset-x-fault clock-phase clock-phase-fault" \
  "$(MAKE) -f tests/sim/Makefile clock-phase-netlist clock-phase-netlist-fault RESULTS=$(RESULTS)" \
  "$(MAKE) -f signoff/checks/Makefile checks faults RESULTS=$(RESULTS)" \
  "$(MAKE) check-floorplan check-floorplan-fault check-floorplan-spares-fault check-floorplan-final check-floorplan-final-fault" \
  "$(MAKE) check-relations check-relations-fault" \
  "$(MAKE) check-views check-views-fault"

.PHONY: signoff signoff-steps
signoff: final views sdf
	$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; bash -c "$$step" || { echo "FAILED: $$step"; failed=1; }; \
	done; exit $$failed

# Floorplan check on the final database
# Starting utilization belongs to the placement and is read there. The fault
# run moves a weight bank, hangs a plain flop of the clock stop control on a
# clk_div2 leaf net and two spare flops on the clk_core root and first trunk
# nets in a copy, and the check must name all four.
FINAL_FLOORPLAN_CHECK = UTIL_ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl

.PHONY: check-floorplan-final check-floorplan-final-fault
check-floorplan-final: final
	CHECK_ODB=$(CURDIR)/$(RESULTS)/6_final.odb $(FINAL_FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan_final

check-floorplan-final-fault: final
	CHECK_ODB=$(CURDIR)/$(RESULTS)/6_final.odb FAULT_ODB=$(CURDIR)/$(RESULTS)/check_fault_macro.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/move_macro.tcl RUN_LOG_NAME_STEM=check_fault_copy_final > /dev/null
	CHECK_ODB=$(CURDIR)/$(RESULTS)/check_fault_macro.odb FAULT_ODB=$(CURDIR)/$(RESULTS)/check_fault_final.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/move_clock_pin.tcl RUN_LOG_NAME_STEM=check_fault_clock_final > /dev/null
	rm $(RESULTS)/check_fault_macro.odb
	if CHECK_ODB=$(CURDIR)/$(RESULTS)/check_fault_final.odb $(FINAL_FLOORPLAN_CHECK) \
	  RUN_LOG_NAME_STEM=check_floorplan_final_fault > /dev/null 2>&1; then \
	  echo "The floorplan check passed a moved macro and a plain flop on clk_div2"; exit 1; fi
	grep -q "FAIL: .*u_wbank_" $(LOGS)/check_floorplan_final_fault.log
	grep -q "FAIL: u_clocking/stop_state.*0.* is a plain flop .* off the root clock" $(LOGS)/check_floorplan_final_fault.log
	grep -q "FAIL: spare flop spare_.*_dff_core_.* is on clk, which is no leaf net of its tree" \
	  $(LOGS)/check_floorplan_final_fault.log
	grep -q "FAIL: spare flop spare_.*_dff_core_.* is on clknet_0_clk, which is no leaf net of its tree" \
	  $(LOGS)/check_floorplan_final_fault.log
	@grep -h "FAIL" $(LOGS)/check_floorplan_final_fault.log
	@echo "The floorplan check failed on the moved macro, the plain flop off the root clock and the spare flops off their leaves, as it must"

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/results/asap7/fhtx/$(FLOW_VARIANT) $(BUILD)/logs/asap7/fhtx/$(FLOW_VARIANT) \
	  $(BUILD)/objects/asap7/fhtx/$(FLOW_VARIANT) $(BUILD)/reports/asap7/fhtx/$(FLOW_VARIANT) $(STAMPS)

# Hand-off views
# GDS, abstract, netlist, and a Liberty model, parasitics and the constraints
# of both modes for each corner, in build/views. VIEW_RESULTS names the routed
# results to build them from.
VIEWS        ?= build/views
VIEW_RESULTS ?= $(RESULTS)
VIEW_RUN = VIEW_RESULTS=$(abspath $(VIEW_RESULTS)) VIEWS_DIR=$(abspath $(VIEWS)) \
  VIEW_SDC_FILE=$(abspath $(VIEWS))/model.sdc \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=2 run

# SDC of one mode at the corner of the loop, from the frozen constraints and
# the corner's SPEF. Each budget's reference register is the one nearest the
# mean clock arrival at that corner, so every mode gets a file a corner.
VIEW_SDC_func  = $(SDC_FILE)
VIEW_SDC_shift = $(SHIFT_SDC_FILE)
view_sdc = VIEW_MODE=$(1) VIEW_MODE_SDC=$(abspath $(VIEW_SDC_$(1))) $(VIEW_RUN) \
  RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$(1)_$$corner

.PHONY: views
views: final
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/fhtx_*.sdc
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/fhtx.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/fhtx.v
	sed '/^set_driving_cell/d' $(SDC_FILE) > $(VIEWS)/model.sdc
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/extract_corner.tcl \
	    RUN_LOG_NAME_STEM=views_extract_$$corner; \
	  VIEW_CORNER=$$corner $(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner; \
	  VIEW_CORNER=$$corner $(call view_sdc,func); \
	  VIEW_CORNER=$$corner $(call view_sdc,shift); \
	done
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	rm $(VIEWS)/model.sdc

# View checks, on the views that make views built
# Each Liberty view against the block timed at its own corner on the netlist
# and the SPEF, the abstract against the database, the pin order and the
# abstract of release 1.2, and each SDC against the frozen constraints of its
# mode at its corner. The fault run raises one setup value in a copy of the
# slow view, puts an M3 obstruction into the keep-out in a copy of the
# abstract, moves symbol_strobe by three tracks in another, and delays
# symbol_strobe by 20 ps in a copy of the slow func SDC, and each check must
# fail on its copy.
VIEW_CHECKS ?= build/views_check
VIEW_LIBS_slow = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
VIEW_LIBS_fast = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
RELEASE_LEF := tests/cases/fhtx_release_1_2.lef
CHECK_ABSTRACT = CHECK_ODB=$(abspath $(VIEW_RESULTS))/6_final.odb CHECK_RELEASE_LEF=$(abspath $(RELEASE_LEF)) \
  $(ORFS) NUM_CORES=2 LOG_DIR=$(abspath $(VIEW_CHECKS)) run RUN_SCRIPT=$(CURDIR)/tests/views/check_abstract.tcl

# Liberty check: corner, view, log
define check_liberty
CHECK_CORNER=$(1) CHECK_VIEW=$(2) CHECK_LIBERTY_FILES='$(VIEW_LIBS_$(1))' \
  CHECK_NETLIST=$(VIEWS)/fhtx.v CHECK_SPEF=$(VIEWS)/fhtx_$(1).spef CHECK_SDC=$(SDC_FILE) \
  CHECK_DIR=$(VIEW_CHECKS) sta -no_init -exit tests/views/check_liberty.tcl > $(3) 2>&1
endef
VIEW_SUMMARY = grep -E '^(FAIL|View|setup|hold|clock-to-output|check|Capture|Not compared|VIEWS)'

# SDC check: mode, corner, SDC, log
# The frozen constraints are timed first, in openroad on the routed database,
# and leave a table. The SDC is then timed in plain sta on the netlist, with
# the sign-off install hidden under an empty mount so that it must read
# without it, and compared with the table.
SIGNOFF_INSTALL := /opt/signoff
define check_sdc
rm -f $(4); \
( export CHECK_CORNER=$(2) CHECK_LIBERTY_FILES='$(VIEW_LIBS_$(2))' CHECK_SPEF=$(VIEWS)/fhtx_$(2).spef \
    CHECK_TABLE=$(VIEW_CHECKS)/sdc_$(1)_$(2)_frozen.tcl; \
  CHECK_ROLE=frozen CHECK_SDC=$(VIEW_SDC_$(1)) CHECK_DATABASE=$(VIEW_RESULTS)/6_final.odb \
    openroad -no_init -no_splash -threads 2 -exit tests/views/check_sdc.tcl > $(4) 2>&1 && \
  CHECK_ROLE=handoff CHECK_SDC=$(3) CHECK_NETLIST=$(VIEWS)/fhtx.v CHECK_HIDDEN=$(SIGNOFF_INSTALL) \
    unshare --mount --propagation private sh -c \
    'mount -t tmpfs tmpfs $(SIGNOFF_INSTALL) && exec sta -no_init -exit tests/views/check_sdc.tcl' >> $(4) 2>&1 )
endef
SDC_SUMMARY = grep -E '^(FAIL|Frozen|SDC|compared|port|Hand-off)'
SDC_VIEWS = fhtx_func_slow.sdc fhtx_func_fast.sdc fhtx_shift_slow.sdc fhtx_shift_fast.sdc

# SDC check with its summary and verdict: mode, corner
define check_sdc_view
$(call check_sdc,$(1),$(2),$(VIEWS)/fhtx_$(1)_$(2).sdc,$(VIEW_CHECKS)/sdc_$(1)_$(2).log) || failed=1; \
$(SDC_SUMMARY) $(VIEW_CHECKS)/sdc_$(1)_$(2).log; \
grep -q '^SDC PASS' $(VIEW_CHECKS)/sdc_$(1)_$(2).log || failed=1
endef

VIEW_FILES = $(addprefix $(VIEWS)/,fhtx.lef fhtx.v fhtx_slow.lib fhtx_fast.lib fhtx_slow.spef fhtx_fast.spef $(SDC_VIEWS))

.PHONY: view-files
view-files:
	@for file in $(VIEW_FILES); do \
	  test -f $$file || { echo "$$file is missing: run make views first"; exit 1; }; \
	done

.PHONY: check-views check-views-fault
check-views: view-files
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	$(call check_liberty,slow,$(VIEWS)/fhtx_slow.lib,$(VIEW_CHECKS)/liberty_slow.log) || failed=1; \
	$(VIEW_SUMMARY) $(VIEW_CHECKS)/liberty_slow.log; \
	$(call check_liberty,fast,$(VIEWS)/fhtx_fast.lib,$(VIEW_CHECKS)/liberty_fast.log) || failed=1; \
	$(VIEW_SUMMARY) $(VIEW_CHECKS)/liberty_fast.log; \
	CHECK_LEF=$(abspath $(VIEWS))/fhtx.lef $(CHECK_ABSTRACT) RUN_LOG_NAME_STEM=check_abstract > /dev/null 2>&1 || failed=1; \
	grep -E '^(FAIL|Abstract|ABSTRACT)' $(VIEW_CHECKS)/check_abstract.log; \
	grep -q '^VIEWS PASS' $(VIEW_CHECKS)/liberty_slow.log || failed=1; \
	grep -q '^VIEWS PASS' $(VIEW_CHECKS)/liberty_fast.log || failed=1; \
	grep -q '^ABSTRACT PASS' $(VIEW_CHECKS)/check_abstract.log || failed=1; \
	$(call check_sdc_view,func,slow); \
	$(call check_sdc_view,func,fast); \
	$(call check_sdc_view,shift,slow); \
	$(call check_sdc_view,shift,fast); \
	exit $$failed

check-views-fault: view-files
	@mkdir -p $(VIEW_CHECKS)
	awk '/pin\("s_wt_tdata\[0\]"\)/ { port = 1 } \
	  port && /values\(/ { match($$0, /-?[0-9.]+/); \
	    $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 20) substr($$0, RSTART + RLENGTH); port = 0 } \
	  { print }' $(VIEWS)/fhtx_slow.lib > $(VIEW_CHECKS)/damaged_slow.lib
	! cmp -s $(VIEWS)/fhtx_slow.lib $(VIEW_CHECKS)/damaged_slow.lib
	if $(call check_liberty,slow,$(VIEW_CHECKS)/damaged_slow.lib,$(VIEW_CHECKS)/liberty_fault.log); then \
	  echo "The Liberty check passed a damaged view"; exit 1; fi
	grep -q '^FAIL: s_wt_tdata\[0\] setup rise' $(VIEW_CHECKS)/liberty_fault.log
	@grep '^FAIL' $(VIEW_CHECKS)/liberty_fault.log
	@echo "The Liberty check failed on the damaged view, as it must"
	awk '{ print } obstruction && /^ *LAYER M3 ;/ { print "     RECT  1.000 1.000 2.000 2.000 ;" } \
	  /^ *OBS/ { obstruction = 1 }' $(VIEWS)/fhtx.lef > $(VIEW_CHECKS)/damaged.lef
	! cmp -s $(VIEWS)/fhtx.lef $(VIEW_CHECKS)/damaged.lef
	if CHECK_LEF=$(abspath $(VIEW_CHECKS))/damaged.lef $(CHECK_ABSTRACT) \
	  RUN_LOG_NAME_STEM=check_abstract_fault > /dev/null 2>&1; then \
	  echo "The abstract check passed a damaged abstract"; exit 1; fi
	grep -q '^FAIL: obstruction on M3 .* reaches into the keep-out' $(VIEW_CHECKS)/check_abstract_fault.log
	@grep '^FAIL' $(VIEW_CHECKS)/check_abstract_fault.log
	@echo "The abstract check failed on the damaged abstract, as it must"
	awk '/^ *PIN symbol_strobe$$/ { pin = 1 } \
	  pin && /^ *RECT / { $$2 += 0.144; $$4 += 0.144; pin = 0 } { print }' $(VIEWS)/fhtx.lef > $(VIEW_CHECKS)/moved_pin.lef
	! cmp -s $(VIEWS)/fhtx.lef $(VIEW_CHECKS)/moved_pin.lef
	if CHECK_LEF=$(abspath $(VIEW_CHECKS))/moved_pin.lef $(CHECK_ABSTRACT) \
	  RUN_LOG_NAME_STEM=check_abstract_moved_pin > /dev/null 2>&1; then \
	  echo "The abstract check passed a moved pin"; exit 1; fi
	grep -q '^FAIL: pin symbol_strobe differs from release 1.2' $(VIEW_CHECKS)/check_abstract_moved_pin.log
	@grep '^FAIL' $(VIEW_CHECKS)/check_abstract_moved_pin.log
	@echo "The abstract check failed on the moved pin, as it must"
	sed 's/-max 900 \[get_ports symbol_strobe\]/-max 920 [get_ports symbol_strobe]/' \
	  $(VIEWS)/fhtx_func_slow.sdc > $(VIEW_CHECKS)/damaged_func_slow.sdc
	! cmp -s $(VIEWS)/fhtx_func_slow.sdc $(VIEW_CHECKS)/damaged_func_slow.sdc
	if $(call check_sdc,func,slow,$(VIEW_CHECKS)/damaged_func_slow.sdc,$(VIEW_CHECKS)/sdc_fault.log); then \
	  echo "The SDC check passed a damaged SDC"; exit 1; fi
	grep -q '^FAIL: input symbol_strobe max rise: hand-off SDC' $(VIEW_CHECKS)/sdc_fault.log
	grep -q '^FAIL: symbol_strobe setup rise slack: hand-off SDC' $(VIEW_CHECKS)/sdc_fault.log
	@grep '^FAIL' $(VIEW_CHECKS)/sdc_fault.log
	@echo "The SDC check failed on the damaged SDC, as it must"

# SDF of the routed block at each corner, in a session a corner, for the
# gate-level clock phase simulation
SDF_RUN = SDF_RESULTS=$(CURDIR)/$(RESULTS) SDF_SDC_FILE=$(abspath $(SDC_FILE)) \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/write_sdf.tcl

.PHONY: sdf
sdf: final
	SDF_CORNER=slow SDF_FILE=$(CURDIR)/$(RESULTS)/6_final_slow.sdf $(SDF_RUN) RUN_LOG_NAME_STEM=sdf_slow > /dev/null
	SDF_CORNER=fast SDF_FILE=$(CURDIR)/$(RESULTS)/6_final_fast.sdf $(SDF_RUN) RUN_LOG_NAME_STEM=sdf_fast > /dev/null

# Supply feed points for the sign-off configuration, from the chip's bump grid
BUMP_PITCH ?= 45
BUMP_PAD   ?= 16

.PHONY: power-sources
power-sources: final
	POWER_ODB=$(CURDIR)/$(RESULTS)/6_final.odb BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  | grep -E '^(#|sources)'

# Timing, insertion and skew at each corner, in a session a corner: after the
# tree (REPORT_STAGE = cts) or on the extracted final layout
REPORT_STAGE ?= final
REPORT_FILES_cts   = REPORT_ODB=$(CURDIR)/$(RESULTS)/4_cts.odb
REPORT_FILES_final = REPORT_ODB=$(CURDIR)/$(RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef

.PHONY: timing-report
timing-report:
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner REPORT_SDC_FILE=$(abspath $(SDC_FILE)) $(REPORT_FILES_$(REPORT_STAGE)) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$$corner > /dev/null; \
	  grep -h -E '^(SLACK|INSERTION|CROSSING|tns|worst)' $(LOGS)/timing_$(REPORT_STAGE)_$$corner.log; \
	done

# Clock wire model
# The extracted resistance and capacitance per micron of the routed clock
# nets of a final layout, then the tree arrivals of its routed database
# before the ECO on a list of estimates and on extraction
CLOCK_RESULTS ?= $(RESULTS)
CLOCK_MODELS  ?= {19.3 0.172} {19.3 0.142} {15.0 0.142} {12.0 0.142}

.PHONY: clock-wire-model
clock-wire-model:
	CLOCK_ODB=$(abspath $(CLOCK_RESULTS))/6_final.odb CLOCK_SPEF=$(abspath $(CLOCK_RESULTS))/6_final.spef \
	  openroad -python -no_init -no_splash $(CURDIR)/flow/clock_wire_model.py
	CLOCK_ODB=$(abspath $(CLOCK_RESULTS))/5_route.odb CLOCK_SPEF=$(abspath $(CLOCK_RESULTS))/5_eco_before.spef \
	  CLOCK_SDC_FILE=$(abspath $(SDC_FILE)) CLOCK_MODELS='$(CLOCK_MODELS)' $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/clock_wire_fit.tcl RUN_LOG_NAME_STEM=clock_wire_fit > /dev/null
	grep -E '^(estimate|extracted|  pairs)' $(LOGS)/clock_wire_fit.log

# Picture of the routed layout
.PHONY: route-image
route-image: final
	IMAGE_FILE=$(CURDIR)/runs/fhtx_route.png IMAGE_RESOLUTION=0.5 $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/route_image.tcl RUN_LOG_NAME_STEM=route_image

include flow/release.mk
