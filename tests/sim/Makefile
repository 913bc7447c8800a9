# Four-state reset and clock phase simulations of the RTL, run from the
# repository root:
#   make -f tests/sim/Makefile reset-x clock-phase
#
# Icarus Verilog cannot read the RTL as written (concurrent assertions, casts
# of enumerations in conditional operators, variable indices into packed
# arrays), so the RTL is first elaborated by Yosys with the flow's own
# SystemVerilog front end, without assertions and without optimization, and
# Icarus simulates that elaborated Verilog in four states.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/scan

TESTS  := tests/sim
SIM    := $(BUILD)/sim
MODELS := $(BUILD)/models

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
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

# One simulation: bench, elaborated RTL, folder, plusargs
define simulate
	mkdir -p $(3)
	iverilog -g2012 -o $(3)/sim.vvp -s $(basename $(notdir $(1))) $(1) $(MODEL_FILES) $(2) \
	  2>&1 | tee $(3)/compile.log
	vvp -n $(3)/sim.vvp $(4) | tee $(3)/sim.log
endef

$(SIM)/fhtx_rtl.v: $(RTL_FILES) design.json $(MODELS)/cells.v
	$(call elaborate,$@,$(RTL_FILES))

# A register file whose bvalid has no reset, which the reset bench must catch
$(SIM)/fault/fhtx_regfile.sv: rtl/fhtx_regfile.sv $(TESTS)/remove_reset.py
	mkdir -p $(dir $@)
	python3 $(TESTS)/remove_reset.py $< $@ bvalid

$(SIM)/fault/fhtx_rtl.v: $(SIM)/fault/fhtx_regfile.sv $(RTL_FILES) $(MODELS)/cells.v
	$(call elaborate,$@,$(patsubst rtl/fhtx_regfile.sv,$<,$(RTL_FILES)))

.PHONY: reset-x reset-x-fault clock-phase clock-phase-fault
reset-x: $(SIM)/fhtx_rtl.v
	$(call simulate,$(TESTS)/reset_x_tb.sv,$<,$(SIM)/reset_x)
	test "$$(tail -n 1 $(SIM)/reset_x/sim.log)" = PASS

reset-x-fault: $(SIM)/fault/fhtx_rtl.v
	$(call simulate,$(TESTS)/reset_x_tb.sv,$<,$(SIM)/reset_x_fault)
	test "$$(tail -n 1 $(SIM)/reset_x_fault/sim.log)" = FAIL
	grep -q "^s_axil_bvalid unknown" $(SIM)/reset_x_fault/sim.log
	@echo "The reset bench finds s_axil_bvalid unknown without its reset, as it must"
	@echo PASS

clock-phase: $(SIM)/fhtx_rtl.v
	$(call simulate,$(TESTS)/clock_phase_tb.sv,$<,$(SIM)/clock_phase)
	test "$$(tail -n 1 $(SIM)/clock_phase/sim.log)" = PASS

# The same run against a reference divider started one core cycle late
clock-phase-fault: $(SIM)/fhtx_rtl.v
	$(call simulate,$(TESTS)/clock_phase_tb.sv,$<,$(SIM)/clock_phase_fault,+reference_late)
	test "$$(tail -n 1 $(SIM)/clock_phase_fault/sim.log)" = FAIL
	@echo "The clock bench fails against a late reference divider, as it must"
	@echo PASS
