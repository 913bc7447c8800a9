# Four-state reset and clock phase simulations of the RTL, and the clock phase
# simulation of the routed netlist with SDF at both corners, run from the
# repository root:
#   make -f tests/sim/Makefile reset-x clock-phase clock-phase-netlist
#
# Icarus Verilog cannot read the RTL as written (concurrent assertions, casts
# of enumerations in conditional operators, variable indices into packed
# arrays), so the RTL is first elaborated by Yosys with the flow's own
# SystemVerilog front end, without assertions and without optimization, and
# Icarus simulates that elaborated Verilog in four states.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.SECONDARY:
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/scan

TESTS  := tests/sim
SIM    := $(BUILD)/sim
MODELS := $(BUILD)/models

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN       ?= design.json
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
REGFILE_RTL  := $(filter %/fhtx_regfile.sv,$(RTL_FILES))
CLOCKING_RTL := $(filter %/fhtx_clocking.sv,$(RTL_FILES))
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MODEL_FILES   = $(MODELS)/cells.v tests/scan/clock_gate_cells.v \
  $(TESTS)/fakeram_256x128.v rtl/macros/fakeregfile_64x64.sv

$(MODELS)/cells.v:
	$(MAKE) --no-print-directory -f tests/scan/Makefile BUILD=$(BUILD) $@

# Elaborated RTL: output, RTL files
define elaborate
	mkdir -p $(dir $(1))
	yosys -q -l $(1:.v=.log) -p "read_liberty -lib $(MODELS)/SEQ_SLVT.lib $(MODELS)/INVBUF_SLVT.lib \
	  $(MODELS)/AO_SLVT.lib $(MACRO_LIBS); \
	  read_slang --ignore-assertions --keep-hierarchy --top fhtx $(2); \
	  hierarchy -top fhtx; proc; bwmuxmap; write_verilog -noattr $(1).new"
	mv $(1).new $(1)
endef

# The clock bench logs every divided edge, and the console gets the rest
EDGE_LINE := ^(root|leaf) clk_div[24] (rise|fall)[[:space:]]

# One simulation: bench, elaborated RTL, folder, plusargs
define simulate
	mkdir -p $(3)
	iverilog -g2012 -o $(3)/sim.vvp -s $(basename $(notdir $(1))) $(1) $(MODEL_FILES) $(2) \
	  2>&1 | tee $(3)/compile.log
	vvp -n $(3)/sim.vvp $(4) > $(3)/sim.log
	sed -E '/$(EDGE_LINE)/d' $(3)/sim.log
endef

$(SIM)/fhtx_rtl.v: $(RTL_FILES) $(DESIGN) $(MODELS)/cells.v
	$(call elaborate,$@,$(RTL_FILES))

# A register file whose bvalid has no reset, which the reset bench must catch
$(SIM)/fault/fhtx_regfile.sv: $(REGFILE_RTL) $(TESTS)/remove_reset.py
	mkdir -p $(dir $@)
	python3 $(TESTS)/remove_reset.py $< $@ bvalid

$(SIM)/fault/fhtx_rtl.v: $(SIM)/fault/fhtx_regfile.sv $(RTL_FILES) $(MODELS)/cells.v
	$(call elaborate,$@,$(patsubst $(REGFILE_RTL),$<,$(RTL_FILES)))

.PHONY: reset-x reset-x-fault
reset-x: $(SIM)/fhtx_rtl.v
	$(call simulate,$(TESTS)/reset_x_tb.sv,$<,$(SIM)/reset_x)
	test "$$(tail -n 1 $(SIM)/reset_x/sim.log)" = PASS

reset-x-fault: $(SIM)/fault/fhtx_rtl.v
	$(call simulate,$(TESTS)/reset_x_tb.sv,$<,$(SIM)/reset_x_fault)
	test "$$(tail -n 1 $(SIM)/reset_x_fault/sim.log)" = FAIL
	grep -q "^s_axil_bvalid unknown" $(SIM)/reset_x_fault/sim.log
	@echo "The reset bench finds s_axil_bvalid unknown without its reset, as it must"
	@echo PASS

# Clock phase on the RTL
.PHONY: clock-phase clock-phase-fault clock-phase-late-divider clock-phase-late-reference
clock-phase: $(SIM)/fhtx_rtl.v
	$(call simulate,$(TESTS)/clock_phase_tb.sv,$<,$(SIM)/clock_phase)
	test "$$(tail -n 1 $(SIM)/clock_phase/sim.log)" = PASS

clock-phase-fault: clock-phase-late-divider clock-phase-late-reference

# Dividers that leave reset one core cycle late, which the clock bench must catch
$(SIM)/late/fhtx_clocking.sv: $(CLOCKING_RTL) $(TESTS)/late_divider.py
	mkdir -p $(dir $@)
	python3 $(TESTS)/late_divider.py $< $@

$(SIM)/late/fhtx_rtl.v: $(SIM)/late/fhtx_clocking.sv $(RTL_FILES) $(MODELS)/cells.v
	$(call elaborate,$@,$(patsubst $(CLOCKING_RTL),$<,$(RTL_FILES)))

clock-phase-late-divider: $(SIM)/late/fhtx_rtl.v
	$(call simulate,$(TESTS)/clock_phase_tb.sv,$<,$(SIM)/clock_phase_late)
	test "$$(tail -n 1 $(SIM)/clock_phase_late/sim.log)" = FAIL
	grep -q "error at .*: root clk_div2 falls on core edge 2 of phase 2" $(SIM)/clock_phase_late/sim.log
	@echo "The clock bench fails on dividers one core cycle late, as it must"
	@echo PASS

# The correct RTL against reference phases one core edge late
clock-phase-late-reference: $(SIM)/fhtx_rtl.v
	$(call simulate,$(TESTS)/clock_phase_tb.sv,$<,$(SIM)/clock_phase_reference,+reference_late)
	test "$$(tail -n 1 $(SIM)/clock_phase_reference/sim.log)" = FAIL
	grep -q "error at .*: root clk_div2 falls on core edge 1 of phase 0" $(SIM)/clock_phase_reference/sim.log
	@echo "The clock bench fails against a late reference, as it must"
	@echo PASS

# Clock phase on the routed netlist
# The SDF files are written from the final database of RESULTS into SDF_DIR
# when they are missing or older than it. Each goes into a copy of the netlist
# as instance parameters of cell models with specify paths from Liberty.
RESULTS ?= build/flow/results/asap7/fhtx/base
SDF_DIR ?= $(RESULTS)
NETLIST := $(RESULTS)/6_final.v
GATES   := $(BUILD)/gates

SDF_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD))/flow NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/flow/write_sdf.tcl

$(SDF_DIR)/6_final_%.sdf: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/write_sdf.tcl
	mkdir -p $(dir $@)
	SDF_CORNER=$* SDF_RESULTS=$(abspath $(RESULTS)) SDF_SDC_FILE=$(CURDIR)/constraints/fhtx_func.sdc \
	  SDF_FILE=$(abspath $@) $(SDF_RUN) RUN_LOG_NAME_STEM=sdf_$* > /dev/null
	test -s $@

$(GATES)/timed_cells.v: $(MODELS)/cells.v $(TESTS)/timed_cells.py
	mkdir -p $(dir $@)
	python3 $(TESTS)/timed_cells.py $< $@ $(MODELS)/*.lib

# Timed netlist: netlist, SDF, output
define time_netlist
	mkdir -p $(dir $(3))
	python3 $(TESTS)/sdf_netlist.py $(1) $(2) $(3).new \
	  --skip-celltype fakeram_256x128 --skip-celltype fakeregfile_64x64
	mv $(3).new $(3)
endef

$(GATES)/%/fhtx.v: $(NETLIST) $(SDF_DIR)/6_final_%.sdf $(TESTS)/sdf_netlist.py
	$(call time_netlist,$(NETLIST),$(SDF_DIR)/6_final_$*.sdf,$@)

$(GATES)/%/clock_probes.vh: $(NETLIST) $(SDF_DIR)/6_final_%.sdf $(TESTS)/clock_probes.py
	mkdir -p $(dir $@)
	python3 $(TESTS)/clock_probes.py $(NETLIST) $(SDF_DIR)/6_final_$*.sdf $@

# clk_div2 from the divider flop's inverted output, one core cycle late, at SS
$(GATES)/fault/fhtx_inverted.v: $(NETLIST) $(TESTS)/invert_divider.py
	mkdir -p $(dir $@)
	python3 $(TESTS)/invert_divider.py $< $@

$(GATES)/fault/fhtx.v: $(GATES)/fault/fhtx_inverted.v $(SDF_DIR)/6_final_slow.sdf $(TESTS)/sdf_netlist.py
	$(call time_netlist,$<,$(SDF_DIR)/6_final_slow.sdf,$@)

$(GATES)/fault/clock_probes.vh: $(GATES)/fault/fhtx_inverted.v $(SDF_DIR)/6_final_slow.sdf $(TESTS)/clock_probes.py
	python3 $(TESTS)/clock_probes.py $< $(SDF_DIR)/6_final_slow.sdf $@

# One netlist simulation in a folder with the timed netlist and the probes.
# The cell models are in 1 ps, the unit of the SDF, and the netlist, which has
# no timescale of its own, follows them on the command line to inherit it.
define simulate_netlist
	iverilog -g2012 -gspecify -DNETLIST -I $(1) -o $(1)/sim.vvp -s clock_phase_tb \
	  $(TESTS)/clock_phase_tb.sv $(TESTS)/fakeram_256x128.v rtl/macros/fakeregfile_64x64.sv \
	  $(GATES)/timed_cells.v $(1)/fhtx.v 2>&1 | tee $(1)/compile.log
	vvp -n $(1)/sim.vvp > $(1)/sim.log
	sed -E '/$(EDGE_LINE)/d' $(1)/sim.log
endef

.PHONY: clock-phase-netlist clock-phase-netlist-slow clock-phase-netlist-fast clock-phase-netlist-fault
clock-phase-netlist: clock-phase-netlist-slow clock-phase-netlist-fast

clock-phase-netlist-slow clock-phase-netlist-fast: clock-phase-netlist-%: $(GATES)/timed_cells.v \
    $(GATES)/%/fhtx.v $(GATES)/%/clock_probes.vh
	$(call simulate_netlist,$(GATES)/$*)
	test "$$(tail -n 1 $(GATES)/$*/sim.log)" = PASS

clock-phase-netlist-fault: $(GATES)/timed_cells.v $(GATES)/fault/fhtx.v $(GATES)/fault/clock_probes.vh
	$(call simulate_netlist,$(GATES)/fault)
	test "$$(tail -n 1 $(GATES)/fault/sim.log)" = FAIL
	grep -q "error at .*: root clk_div2 falls on core edge [0-9]* of phase [02]" $(GATES)/fault/sim.log
	grep -q "error at .*: leaf clk_div2 falls on core edge [0-9]* of phase [02]" $(GATES)/fault/sim.log
	@echo "The clock bench fails on the netlist with clk_div2 one core cycle late, as it must"
	@echo PASS
