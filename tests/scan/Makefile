# Scan stitch test and scan shift simulation, run from the repository root:
#   make -f tests/scan/Makefile scan-shift
# A final netlist is checked with NETLIST=... CHAINS=... on the command line.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/scan
PLACED    ?= build/flow/results/asap7/fhtx/base/3_place.odb

TESTS   := tests/scan
STITCH  := $(BUILD)/stitch
MODELS  := $(BUILD)/models
NETLIST ?= $(STITCH)/fhtx_scan.v
CHAINS  ?= $(STITCH)/scan_chains.txt

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS   := AO INVBUF OA SIMPLE SEQ
LIB_FLAVOURS := LVT RVT SLVT

# Stitch on a copy of the placed database
$(STITCH)/fhtx_scan.v: $(PLACED) flow/scan_stitch.tcl $(TESTS)/stitch.tcl
	mkdir -p $(STITCH)
	cp $(PLACED) $(STITCH)/3_place.odb
	SCAN_ODB=$(STITCH)/3_place.odb SCAN_SCRIPT=flow/scan_stitch.tcl RESULTS_DIR=$(STITCH) \
	  SCAN_OUT_ODB=$(STITCH)/3_place_scan.odb SCAN_OUT_NETLIST=$@.new \
	  openroad -threads 3 -no_init -exit $(TESTS)/stitch.tcl | tee $(STITCH)/stitch.log
	mv $@.new $@

.PHONY: scan-stitch
scan-stitch: $(STITCH)/fhtx_scan.v

# Cell models from the typical Liberty functions
$(MODELS)/cells.v:
	mkdir -p $(MODELS)
	for group in $(LIB_GROUPS); do for flavour in $(LIB_FLAVOURS); do \
	  zcat -f $(LIB_DIR)/asap7sc7p5t_$${group}_$${flavour}_TT_nldm_*.lib* > $(MODELS)/$${group}_$${flavour}.lib; \
	done; done
	yosys -q -l $(MODELS)/yosys.log -p "$$(for file in $(MODELS)/*.lib; do \
	  echo -n "read_liberty -ignore_miss_func $$file; "; done) write_verilog -noattr $@.new"
	mv $@.new $@

MODEL_FILES = $(MODELS)/cells.v $(TESTS)/clock_gate_cells.v \
  tests/sim/fakeram_256x128.v rtl/macros/fakeregfile_64x64.sv

# One simulation: netlist, chain list, folder
define shift_run
	mkdir -p $(3)
	iverilog -g2012 -o $(3)/scan_shift.vvp -s scan_shift_tb \
	  $(TESTS)/scan_shift_tb.sv $(MODEL_FILES) $(1) 2>&1 | tee $(3)/compile.log
	vvp -n $(3)/scan_shift.vvp +chains=$(2) | tee $(3)/shift.log
endef

.PHONY: scan-shift
scan-shift: $(NETLIST) $(MODELS)/cells.v
	$(call shift_run,$(NETLIST),$(CHAINS),$(BUILD)/shift)
	test "$$(tail -n 1 $(BUILD)/shift/shift.log)" = PASS

# Two scan inputs swapped between chains 3 and 12, which the bench must catch
$(BUILD)/fault/fhtx_swapped.v: $(NETLIST) $(CHAINS) $(TESTS)/swap_si.py
	mkdir -p $(BUILD)/fault
	python3 $(TESTS)/swap_si.py $(NETLIST) $(CHAINS) $@ --first 3:200 --second 12:100

.PHONY: scan-shift-fault
scan-shift-fault: $(BUILD)/fault/fhtx_swapped.v $(MODELS)/cells.v
	$(call shift_run,$<,$(CHAINS),$(BUILD)/fault) || true
	test "$$(tail -n 1 $(BUILD)/fault/shift.log)" = FAIL
	grep -q "^Chain 3 .*broken" $(BUILD)/fault/shift.log
	grep -q "^Chain 12 .*broken" $(BUILD)/fault/shift.log
	@echo "The bench names chains 3 and 12 on the swapped netlist, as it must"
	@echo PASS
