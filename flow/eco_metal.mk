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
