# Timing ECO on the routed database, read by the top Makefile

# Margins in ps over sign-off's zero, and the most endpoints that an ECO
# takes on before the flow's own repair has to do the work
ECO_HOLD_MARGIN   ?= 5
ECO_SETUP_MARGIN  ?= 5
ECO_MAX_ENDPOINTS ?= 100
# Margin to the slew and capacitance limits in percent
ECO_ELECTRICAL_MARGIN ?= 5

# Repair is on. Its route session draws only the nets that the repair left
# without wires and keeps every other wire (flow/eco_route.tcl).
ECO_REPAIR ?= 1

# The clock trim (flow/eco_clock.tcl) runs ahead of the repair when set to
# 1. It changes nothing while every tree figure keeps its margin, and it is
# on, because the routed trees of 2c9869d came out 9 ps wider in mode shift
# than the placement estimate, over the skew limit.
ECO_CLOCK ?= 1

ECO_RUN = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_MAX_ENDPOINTS=$(ECO_MAX_ENDPOINTS) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run
ECO_SDC_func  = $(abspath $(SDC_FILE))
ECO_SDC_shift = $(abspath $(SHIFT_SDC_FILE))
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# One mode at one corner: state, database, mode, corner
define eco_check
	ECO_STATE=$(1) ECO_ODB=$(2) ECO_SPEF=5_eco_$(1).spef ECO_MODE=$(3) ECO_CORNER=$(4) ECO_ROUND=$(ECO_ROUND) \
	  ECO_SDC_FILE=$(ECO_SDC_$(3)) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(3)_$(4) > /dev/null
	@grep -h '^ECO $(1)' $(LOGS)/5_4_eco_$(1)_$(3)_$(4).log

endef

# Extraction and the four checks of a database: state, database
define eco_checks
	ECO_ODB=$(2) ECO_SPEF=5_eco_$(1).spef $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_$(1)_extract > /dev/null
	$(call eco_check,$(1),$(2),func,slow)
	$(call eco_check,$(1),$(2),func,fast)
	$(call eco_check,$(1),$(2),shift,slow)
	$(call eco_check,$(1),$(2),shift,fast)
endef

# Repair of one mode at one corner: mode, corner, input database
# The input is extracted in a session that writes only the SPEF. A database
# that the extractor has run on keeps wires that the detailed router cannot
# start from, and the route reads what the repair sessions write.
define eco_repair
	ECO_ODB=$(3) ECO_SPEF=5_5_eco_$(1)_$(2).spef $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_extract_$(1)_$(2) > /dev/null
	ECO_MODE=$(1) ECO_CORNER=$(2) ECO_SDC_FILE=$(ECO_SDC_$(1)) ECO_INPUT=$(3) ECO_ROUND=$(ECO_ROUND) \
	  ECO_SPEF=5_5_eco_$(1)_$(2).spef ECO_OUTPUT=5_5_eco_$(1)_$(2).odb $(ECO_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_repair_$(1)_$(2)

endef

.PHONY: eco-run eco-before eco-repair eco-route eco-after eco-report
ECO_ROUND_FILES = $(REPORTS)/eco_round* $(RESULTS)/5_6_eco_round*.odb

eco-before:
	rm -rf $(REPORTS)/5_eco_*.txt $(REPORTS)/5_eco.rpt $(RESULTS)/5_6_eco_route.odb $(ECO_ROUND_FILES)
	$(call eco_checks,before,5_route.odb)

# Clock trim: the trees in mode shift are read first, then the session of
# mode func at SS takes out or adds delay stages
.PHONY: eco-clock
eco-clock:
	ECO_ODB=5_route.odb ECO_SPEF=5_eco_before.spef ECO_SDC_FILE=$(ECO_SDC_shift) $(ECO_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_clock_measure.tcl RUN_LOG_NAME_STEM=5_5_eco_clock_measure
	ECO_TASK=clock ECO_ROUND=1 ECO_MODE=func ECO_CORNER=slow ECO_SDC_FILE=$(ECO_SDC_func) ECO_INPUT=5_route.odb \
	  ECO_SPEF=5_eco_before.spef ECO_OUTPUT=5_5_eco_clock.odb $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_clock

# Hold buffers go in at the fast corner first. The slow sessions come last,
# so that their setup repair sees every buffer. A later round starts from the
# routed database of the round before.
ECO_START ?= $(if $(filter 1,$(ECO_CLOCK)),5_5_eco_clock.odb,5_route.odb)
ECO_ROUND ?= 1
eco-repair:
	$(call eco_repair,shift,fast,$(ECO_START))
	$(call eco_repair,func,fast,5_5_eco_shift_fast.odb)
	$(call eco_repair,shift,slow,5_5_eco_func_fast.odb)
	$(call eco_repair,func,slow,5_5_eco_shift_slow.odb)

# One route session for the nets without wires. An attempt that stops on
# pins without access points (DRT-1231) is repeated with those nets' wires
# destroyed as well, twice at most.
ECO_ROUTE_RELEASE = $(RESULTS)/5_6_eco_route_release.txt
eco-route:
	rm -f $(ECO_ROUTE_RELEASE)
	for attempt in 1 2 3; do \
	  if ECO_INPUT=5_5_eco_func_slow.odb ECO_OUTPUT=5_6_eco_route.odb ECO_RELEASE_NETS=$(CURDIR)/$(ECO_ROUTE_RELEASE) \
	      $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route_$$attempt; then break; fi; \
	  grep -q 'DRT-1231' $(LOGS)/5_6_eco_route_$$attempt.log && [ $$attempt -lt 3 ] || exit 1; \
	  grep 'DRT-1231' $(LOGS)/5_6_eco_route_$$attempt.log >> $(ECO_ROUTE_RELEASE); \
	done
	grep -H '^nets_' $(REPORTS)/5_eco_route.txt

eco-after:
	$(call eco_checks,after,5_6_eco_route.odb)

eco-report:
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_7_eco_report

# Rounds
# The setup sizing at SS comes after the hold repair at FF and can take hold
# slack there, and the route moves slack a little, so what the checks after
# the route still find under a margin gets another round on the routed ECO
# database, which the extractor never wrote, up to ECO_ROUNDS in all. Each
# round keeps its checks, repair summaries and report in eco_round<N>, and
# the next one reads its checks after the route as its own before.
# A round that changed no net ends the loop, since the next one would start
# from the same database and make the same choices.
ECO_ROUNDS ?= 3
ECO_LEFT = grep -qsE '^miss|^electrical [a-z]+ [1-9]' $(REPORTS)/5_eco_after_*.txt
ECO_UNCHANGED = grep -qs '^nets_rerouted 0$$' $(REPORTS)/5_eco_route.txt
ECO_SESSION_SUMMARIES = $(foreach session,func_slow func_fast shift_slow shift_fast,$(REPORTS)/5_eco_repair_$(session).txt)

# Folders of an earlier run are removed first, because the stage's report
# sums every eco_round<N> that it finds. The clock trim's summary belongs to
# round 1 and stays for the report, so only the sessions' summaries are
# cleared between rounds.
.PHONY: eco-rounds
eco-rounds:
	rm -rf $(ECO_ROUND_FILES)
	round=1; start=$(ECO_START); \
	while :; do \
	  $(ECO_MAKE) eco-repair eco-route eco-after ECO_START=$$start ECO_ROUND=$$round; \
	  mkdir -p $(REPORTS)/eco_round$$round; \
	  cp $(REPORTS)/5_eco_before_*.txt $(REPORTS)/5_eco_after_*.txt $(ECO_SESSION_SUMMARIES) \
	    $(REPORTS)/5_eco_route.txt $(REPORTS)/eco_round$$round/; \
	  if [ $$round = 1 ] && [ -f $(REPORTS)/5_eco_repair_clock.txt ]; then \
	    cp $(REPORTS)/5_eco_repair_clock.txt $(REPORTS)/eco_round1/; \
	  fi; \
	  if ! $(ECO_LEFT) || [ $$round -ge $(ECO_ROUNDS) ] || $(ECO_UNCHANGED); then break; fi; \
	  ECO_REPORT_DIR=$(CURDIR)/$(REPORTS)/eco_round$$round ECO_NEXT_ROUND=1 $(ECO_RUN) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_7_eco_report_round$$round > /dev/null; \
	  cp $(RESULTS)/5_6_eco_route.odb $(RESULTS)/5_6_eco_round$$round.odb; \
	  for session in func_slow func_fast shift_slow shift_fast; do \
	    cp $(REPORTS)/5_eco_after_$$session.txt $(REPORTS)/5_eco_before_$$session.txt; \
	  done; \
	  rm -f $(ECO_SESSION_SUMMARIES); \
	  start=5_6_eco_round$$round.odb; \
	  round=$$((round + 1)); \
	done; \
	cp $(REPORTS)/eco_round1/5_eco_before_*.txt $(REPORTS)/; \
	echo "ECO: $$round rounds"

# The whole stage. With nothing under the margins the routed database goes
# on unchanged. The final stage reads 6_1_fill.odb, which is written only
# once the report has passed.
eco-run:
	$(ECO_MAKE) eco-before
	if [ "$(ECO_REPAIR)" = 1 ] && [ "$(ECO_CLOCK)" = 1 ]; then $(ECO_MAKE) eco-clock; fi
	if [ "$(ECO_REPAIR)" = 1 ] && { grep -qsE '^miss|^electrical [a-z]+ [1-9]' $(REPORTS)/5_eco_before_*.txt \
	    || grep -qsE '^changes [1-9]' $(REPORTS)/5_eco_repair_clock.txt; }; then \
	  $(ECO_MAKE) eco-rounds eco-report; \
	  cp $(RESULTS)/5_6_eco_route.odb $(RESULTS)/6_1_fill.odb; \
	else \
	  grep -hE '^miss|^electrical [a-z]+ [1-9]' $(REPORTS)/5_eco_before_*.txt || true; \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/6_1_fill.odb; \
	fi
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
