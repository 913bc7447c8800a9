# Metal-only ECO on the release 2.0 database, read by the top Makefile

ECO_SRC       := build/eco/src
ECO_VARIANT   := eco
BASE_RESULTS  := $(BUILD)/results/asap7/fhtx/base
ECO_RESULTS   := $(BUILD)/results/asap7/fhtx/$(ECO_VARIANT)
ECO_SOURCES    = $(shell cat eco/series)

# Patched copy of the sources
# eco/series is applied in order to a copy of rtl/, tb/, model/ and tests/,
# so that rtl/ stays at the 2.0 freeze and make still rebuilds that database.
.PHONY: eco-source eco-synth
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model tests design.json $(ECO_SRC).new/
	for patch in $(ECO_SOURCES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < eco/$$patch; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

# The patched RTL synthesized with the release's settings, for the proofs
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(ECO_SRC)/rtl

eco-final: eco-synth final
	$(MAKE) --no-print-directory eco-spare FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(ECO_SRC)/rtl

# Inside the variant eco
# The patch and the route are stages of their own, each keyed on its inputs.
# The fix may change M1 to M4 and the vias V1 to V3 alone: the old wires of
# the nets that it joins lie there (none of them reaches M5), and the spares
# sit next to that logic, so the new wires need no higher layer.
ECO_LAYERS ?= M2-M4
SPARE_PATCH_INPUTS = $(RESULTS)/1_synth.odb $(BASE_RESULTS)/6_final.odb flow/eco_spare_patch.py \
  flow/eco_spare_prove.py
SPARE_ROUTE_INPUTS = $(RESULTS)/5_0_spare.odb $(BASE_RESULTS)/6_1_fill.sdc $(BASE_RESULTS)/5_route.sdc \
  flow/eco_spare_route.py flow/eco_spare_check.tcl flow/eco.mk flow/eco_check.tcl flow/eco_extract.tcl
ECO_LIBERTY = $(filter-out %fakeram_256x128.lib %fakeregfile_64x64.lib,$(VIEW_LIBS_slow))

# Proof of a patched database: database, work folder, report
eco_prove = ECO_START=$(BASE_RESULTS)/6_final.odb ECO_PATCHED=$(1) ECO_SYNTH=$(ECO_RESULTS)/1_synth.odb \
  ECO_LIBERTY='$(ECO_LIBERTY)' ECO_WORK=$(2) ECO_REPORT=$(3) \
  openroad -python -no_init -no_splash -threads 2 flow/eco_spare_prove.py

$(STAMPS)/spare_patch.key: $(STAMPS)/synth.done FORCE
	$(call stage_key,$(SPARE_PATCH_INPUTS),$(DONT_USE))
$(STAMPS)/spare_route.key: $(STAMPS)/spare_patch.done FORCE
	$(call stage_key,$(SPARE_ROUTE_INPUTS),$(DONT_USE) $(ECO_LAYERS))

# Mapping onto the spares, then the proof against the synthesized patched RTL
$(STAMPS)/spare_patch.done: $(STAMPS)/spare_patch.key
	mkdir -p $(REPORTS) $(LOGS)
	ECO_START=$(CURDIR)/$(BASE_RESULTS)/6_final.odb ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_0_spare.odb \
	  ECO_REPORT=$(CURDIR)/$(REPORTS)/5_0_spare_patch.txt ECO_NETS=$(CURDIR)/$(RESULTS)/5_0_spare_nets.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare_patch.py RUN_LOG_NAME_STEM=5_0_spare_patch > /dev/null
	$(call eco_prove,$(RESULTS)/5_0_spare.odb,$(RESULTS),$(REPORTS)/5_0_spare_prove.txt) > $(LOGS)/5_0_spare_prove.log
	cat $(REPORTS)/5_0_spare_patch.txt $(REPORTS)/5_0_spare_prove.txt
	@touch $@

# Route with every other wire held, the final report and GDS of the variant,
# and the release's checks of every mode and corner before (on the 2.0
# database) and after
# An attempt whose rule check finds markers on the patch nets is repeated
# with keep-outs at those markers, twice at most.
SPARE_BLOCKS = $(RESULTS)/5_1_spare_blocks.txt

$(STAMPS)/spare_route.done: $(STAMPS)/spare_route.key
	rm -f $(SPARE_BLOCKS)
	touch $(SPARE_BLOCKS)
	for attempt in 1 2 3; do \
	  ECO_INPUT=$(CURDIR)/$(RESULTS)/5_0_spare.odb ECO_NETS=$(CURDIR)/$(RESULTS)/5_0_spare_nets.txt \
	    ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_1_spare_route.odb ECO_LAYERS=$(ECO_LAYERS) ECO_WORK=$(CURDIR)/$(RESULTS) \
	    ECO_REPORT=$(CURDIR)/$(REPORTS)/5_1_spare_route.txt ECO_BLOCKS=$(CURDIR)/$(SPARE_BLOCKS) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare_route.py RUN_LOG_NAME_STEM=5_1_spare_route_$$attempt > /dev/null; \
	  ECO_ROUTED=$(CURDIR)/$(RESULTS)/5_1_spare_route.odb ECO_NETS=$(CURDIR)/$(RESULTS)/5_0_spare_nets.txt \
	    ECO_CHECK_REPORT=$(CURDIR)/$(REPORTS)/5_1_spare_check_$$attempt.rpt \
	    ECO_CHECK_FOUND=$(CURDIR)/$(REPORTS)/5_1_spare_found_$$attempt.txt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare_check.tcl RUN_LOG_NAME_STEM=5_1_spare_check_$$attempt \
	    | grep '^ECO spare check'; \
	  if [ ! -s $(REPORTS)/5_1_spare_found_$$attempt.txt ]; then break; fi; \
	  if [ $$attempt -eq 3 ]; then echo "ECO spare route: markers left after three attempts"; exit 1; fi; \
	  cat $(REPORTS)/5_1_spare_found_$$attempt.txt >> $(SPARE_BLOCKS); \
	done
	cat $(REPORTS)/5_1_spare_route.txt
	cp $(RESULTS)/5_1_spare_route.odb $(RESULTS)/6_1_fill.odb
	cp $(BASE_RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds
	rm -f $(REPORTS)/5_eco_*.txt
	$(call eco_checks,before,../base/6_final.odb)
	$(call eco_checks,after,6_final.odb)
	! grep -hE '^miss|^electrical [a-z]+ [1-9]' $(REPORTS)/5_eco_after_*.txt
	@touch $@

.PHONY: eco-spare
eco-spare: $(STAMPS)/spare_route.done

# Release 2.0 as released
# The rebuilt 2.0 layout must equal the signed-off one in its DEF and netlist,
# whose SHA-1 tests/cases/release_2_0.sha1 holds (sha1sum on the signed-off
# clean build of commit 0073238). The database file is printed only: its bytes
# differ between two builds whose DEF, netlist and route database are equal.
# The fault run changes one coordinate in a copy of the DEF and must fail.
RELEASE_2_0_SUMS := tests/cases/release_2_0.sha1
RELEASE_CHECK    := build/release_check

.PHONY: check-base-release check-base-release-fault
check-base-release: final
	cd $(BASE_RESULTS) && sha1sum --strict -c $(CURDIR)/$(RELEASE_2_0_SUMS)
	sha1sum $(BASE_RESULTS)/6_final.odb

check-base-release-fault: final
	rm -rf $(RELEASE_CHECK)
	mkdir -p $(RELEASE_CHECK)
	cp $(BASE_RESULTS)/6_final.v $(RELEASE_CHECK)/
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 1 )/' $(BASE_RESULTS)/6_final.def > $(RELEASE_CHECK)/6_final.def
	! cmp -s $(BASE_RESULTS)/6_final.def $(RELEASE_CHECK)/6_final.def
	if (cd $(RELEASE_CHECK) && sha1sum --strict -c $(CURDIR)/$(RELEASE_2_0_SUMS)) > $(RELEASE_CHECK)/fault.log 2>&1; then \
	  echo "The release comparison passed a changed DEF"; exit 1; fi
	grep -q '^6_final.def: FAILED' $(RELEASE_CHECK)/fault.log
	@echo "The release comparison failed on the changed DEF, as it must"

# Fault run of the proof
# Three wrong copies of the patched database must fail it: the armed flop's
# AO22 with a wrong input, a tied spare buffer as a second driver of a flop's
# D net, and a read data port moved onto a spare buffer.
PROVE_FAULTS := function driver port
PROVE_CHECK  := build/eco/prove_fault

.PHONY: eco-check-prove-fault
eco-check-prove-fault: eco-final
	rm -rf $(PROVE_CHECK)
	for fault in $(PROVE_FAULTS); do \
	  mkdir -p $(PROVE_CHECK)/$$fault; \
	  ECO_PATCHED=$(ECO_RESULTS)/5_0_spare.odb ECO_FAULT=$$fault ECO_OUTPUT=$(PROVE_CHECK)/$$fault/5_0_spare.odb \
	    openroad -python -no_init -no_splash flow/eco_spare_fault.py > $(PROVE_CHECK)/$$fault/copy.log; \
	  if $(call eco_prove,$(PROVE_CHECK)/$$fault/5_0_spare.odb,$(PROVE_CHECK)/$$fault,$(PROVE_CHECK)/$$fault/prove.txt) \
	      > $(PROVE_CHECK)/$$fault/prove.log 2>&1; then \
	    echo "The ECO proof passed the $$fault fault"; exit 1; fi; \
	done
	grep -q '^FAIL: Yosys did not prove the cones equal' $(PROVE_CHECK)/function/prove.txt
	grep -q '^FAIL: net u_regfile/_0340_ has 2 drivers' $(PROVE_CHECK)/driver/prove.txt
	grep -q '^FAIL: port s_axil_rdata\[5\] moved' $(PROVE_CHECK)/port/prove.txt
	@grep -h '^FAIL' $(PROVE_CHECK)/*/prove.txt
	@echo "The ECO proof failed on each wrong copy, as it must"
