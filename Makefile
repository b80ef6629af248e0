# isonzo: tests, test blocks and full-size runs
BLOCK ?= pktbuf
comma := ,
CONFIG ?= full
CORES ?= $(shell nproc)
PYTHON ?= python3
ROOT := $(abspath .)
RUN := $(ROOT)/build/$(BLOCK)/$(CONFIG)
RESULTS := $(RUN)/results/ihp-sg13g2/$(BLOCK)/base
# A frozen configuration whose block has moved on builds from its own copy of the sources (blocks/frozen.toml)
SOURCE := $(if $(wildcard blocks/$(BLOCK)/frozen/$(CONFIG)),blocks/$(BLOCK)/frozen/$(CONFIG),blocks/$(BLOCK))
FLOW_INPUTS := $(SOURCE)/rtl $(filter-out $(wildcard $(SOURCE)/flow/area_*.mk),$(wildcard $(SOURCE)/flow/*)) $(SOURCE)/flow/area_$(CONFIG).mk
# Placement and routing threads are part of a configuration, never the machine's
FLOW_THREADS = $(or $(shell $(PYTHON) scripts/frozen.py threads $(BLOCK) $(CONFIG)),$(error no flow thread count for $(BLOCK)/$(CONFIG)))
SIGNOFF_CONFIG := signoff/$(BLOCK)$(if $(filter full,$(CONFIG)),,_$(CONFIG)).toml
# Each block's config.mk reads its configuration from BLOCK_CONFIG_VAR (PKTBUF_CONFIG, HDRPARSE_CONFIG)
BLOCK_CONFIG_VAR := $(shell echo $(BLOCK) | tr a-z A-Z)_CONFIG
FLOW_ARGS := DESIGN_CONFIG=$(ROOT)/$(SOURCE)/flow/config.mk WORK_HOME=$(RUN) $(BLOCK_CONFIG_VAR)=$(CONFIG)

.PHONY: judge-layout judge-structure test unit tb-imgfilt integration integration-start integration-route integration-eco eco-one-round tb baseline eco judge replay-check rerun faults results judge-rerun \
  placement-png results-judge-start results-rerun judge-eco judge-drc judge-logic judge-timing judge-start-timing judge-eco-timing eco-layout bars

# CI, in four stages of jobs side by side: what needs no routed start; what needs the start only, the tool's
# two rounds among them; what needs the tool's result; the integration tests of the tool's run, which come after
# the replay check so that they judge its replay instead of routing both rounds a second time beside it. Every
# stage runs, so that one report shows every miss. The tool runs on CI's own constraints, which add slew and
# setup misses to the reduced start; sign-off judges its result on the block's. It gets the two rounds of a full
# run, since the reroute can detour a net far beyond its estimate and only a second round repairs what that leaves.
CI_CONFIG := tests/cases/ci/eco_reduced.toml
# Bars that the tool misses on CI's block, each a row of README.md's known issues
CI_LISTED_MISSES := --listed-miss 'func_slow: setup TNS' 'known issue: the setup step stops short of half on the CI block'
test:
	status=0; \
	$(MAKE) -k -j4 CONFIG=reduced unit tb baseline tb-imgfilt || status=1; \
	$(MAKE) -k -j5 CONFIG=reduced ECO_CONFIG=$(CI_CONFIG) eco judge-start-timing integration-start \
	  integration-route faults || status=1; \
	$(MAKE) -k -j2 CONFIG=reduced ECO_CONFIG=$(CI_CONFIG) replay-check judge-eco-timing || status=1; \
	$(MAKE) -k CONFIG=reduced ECO_CONFIG=$(CI_CONFIG) integration-eco || status=1; \
	$(MAKE) CONFIG=reduced bars BARS_AREA="--no-area 'CI runs the timing group of sign-off only' $(CI_LISTED_MISSES)" \
	  || status=1; \
	exit $$status

# Timing and area bars of the tool's result against its start
BARS_AREA ?= --area $(START_JUDGE)/layout/report.json $(ECO_JUDGE)/layout/report.json
bars:
	$(PYTHON) scripts/check_bars.py $(START_JUDGE)/views.json $(ECO_JUDGE)/views.json \
	  --signoff $(ECO_JUDGE)/timing/report.json $(BARS_AREA)

unit:
	$(PYTHON) -m pytest -q -m "not integration" tests

ECO_CONFIG ?= blocks/$(BLOCK)/eco_$(CONFIG).toml
INTEGRATION := ISONZO_TEST_RUN=$(RUN) ISONZO_TEST_CONFIG=$(ECO_CONFIG) ISONZO_TEST_REUSE=1 \
  $(PYTHON) -m pytest -q -m integration
integration: integration-start integration-route integration-eco
# every integration test but those of the tool's run, which need it finished, and the routing sessions' (six of
# the nine minutes), which run beside them
integration-start:
	$(INTEGRATION) tests --ignore tests/integration/test_flow.py --ignore tests/integration/test_server_route.py
integration-route:
	$(INTEGRATION) tests/integration/test_server_route.py
integration-eco:
	$(INTEGRATION) tests/integration/test_flow.py
eco-one-round:
	$(MAKE) eco ROUNDS=1

# imgfilt's bench at full size; CI runs no imgfilt flow
tb-imgfilt:
	$(MAKE) tb BLOCK=imgfilt CONFIG=full

# a frozen copy's bench runs on the copy's RTL
tb:
	$(MAKE) -f $(SOURCE)/tb/tb.mk CONFIG=$(CONFIG) $(if $(filter-out blocks/$(BLOCK),$(SOURCE)),$(BLOCK_CONFIG_VAR:_CONFIG=_DIR)=$(SOURCE)) run

# Stock flow to routing, fill and extraction
baseline: $(RUN)/start/6_final.odb

$(RUN)/start/6_final.odb: FORCE
	@mkdir -p $(RUN)
	@hash=$$(scripts/inputs_hash.sh --as $(SOURCE) blocks/$(BLOCK) $(FLOW_INPUTS)) && \
	$(PYTHON) scripts/frozen.py inputs $(BLOCK) $(CONFIG) $$hash && \
	if [ -f $@ ] && [ "$$(cat $(RUN)/start/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "baseline $(BLOCK) $(CONFIG): inputs unchanged ($$hash), kept"; \
	else \
	  rm -rf $(RUN)/start && \
	  /usr/bin/time -v -o $(RUN)/flow.time $(MAKE) -j1 -C $(RUN) -f $(FLOW_HOME)/Makefile \
	    $(FLOW_ARGS) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) finish >$(RUN)/flow.log 2>&1 || { tail -40 $(RUN)/flow.log; exit 1; }; \
	  mkdir -p $(RUN)/start && \
	  for file in 6_final.odb 6_final.v 6_final.gds 6_final.sdc 1_2_yosys.v; do cp $(RESULTS)/$$file $(RUN)/start/; done && \
	  echo $$hash >$(RUN)/start/inputs.sha256; \
	fi && \
	$(PYTHON) scripts/frozen.py start $(BLOCK) $(CONFIG) $@

# Tool runs
ROUNDS ?= 2
ECO ?= eco
ECO_RUN = $(PYTHON) -m isonzo run $(ECO_CONFIG) --out $(RUN)/$(ECO) --rounds $(ROUNDS)
eco: baseline
	$(ECO_RUN)

# Two runs side by side must give the same change list (outside CI)
REPRO ?= $(RUN)/repro
.PHONY: repro
repro: baseline
	PYTHON=$(PYTHON) scripts/repro_pair.sh blocks/$(BLOCK)/eco_$(CONFIG).toml $(REPRO) $(ROUNDS)

replay-check:
	$(PYTHON) -m isonzo replay $(RUN)/$(ECO)/changes.tcl --config $(ECO_CONFIG) --out $(RUN)/replay-$(ECO)
	$(PYTHON) -m isonzo.compare $(RUN)/$(ECO) $(RUN)/replay-$(ECO)

# Sign-off of a layout, each group in its own folder, and per-view figures from fresh sessions. Sign-off exits 1
# on a failed check, which a start has by design, so each group is judged from its report.json by
# scripts/signoff_verdict.py: a start may miss only slack and electrical items, a result only setup items, and a
# group that did not run or left no report fails.
LAYOUT ?= $(RUN)/start/6_final
SYNTH ?= $(RUN)/start/1_2_yosys.v
JUDGE ?= $(RUN)/judge-start
JUDGE_ROLE ?= start
START_JUDGE ?= $(if $(filter command line,$(origin JUDGE)),$(JUDGE),$(RUN)/judge-start)
ECO_JUDGE ?= $(RUN)/judge-$(ECO)
# cores of each sign-off group when judge-eco runs five side by side
JUDGE_CORES ?= $(shell echo $$(( $(CORES) / 3 > 1 ? $(CORES) / 3 : 1 )))
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT) -D synth=$(SYNTH) -j $(CORES)
TIMING_CHECKS := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
# Sign-off reports the macros check as not applicable on a block without macros (hdrparse), so it is judged only
# where the configuration lists one
LAYOUT_CHECKS := placement,$(if $(shell grep -l '^\[\[macro\]\]' $(SIGNOFF_CONFIG)),macros$(comma),)grid,routing,antenna,power,ir

# $(call signoff_run,FOLDER,GROUPS) keeps sign-off's exit status beside its report for
# $(call signoff_verdict,FOLDER,CHECKS)
define signoff_run
	@mkdir -p $(JUDGE)
	rm -rf $(JUDGE)/$(1) $(JUDGE)/$(1).status
	status=0; $(SIGNOFF) --only $(2) --out $(JUDGE)/$(1) >$(JUDGE)-$(1).out 2>&1 || status=$$?; \
	echo $$status >$(JUDGE)/$(1).status; tail -3 $(JUDGE)-$(1).out
endef
define signoff_verdict
	$(PYTHON) scripts/signoff_verdict.py $(JUDGE)/$(1)/report.json --checks $(2) --role $(JUDGE_ROLE) \
	  --exit "$$(cat $(JUDGE)/$(1).status)"
endef

# Each group in its own folder, so that `make -j4 judge` runs them side by side
judge: judge-timing judge-layout judge-structure judge-drc

judge-layout:
	$(call signoff_run,layout,layout)
	$(call signoff_verdict,layout,$(LAYOUT_CHECKS))

judge-structure:
	$(call signoff_run,structure,structure)
	$(call signoff_verdict,structure,structure)

# Sign-off's timing group alone, on the start and on the tool's result
judge-start-timing:
	$(MAKE) judge-timing LAYOUT=$(RUN)/start/6_final JUDGE=$(START_JUDGE) JUDGE_ROLE=start
judge-eco-timing:
	$(MAKE) judge-timing LAYOUT=$(RUN)/$(ECO)/final JUDGE=$(ECO_JUDGE) JUDGE_ROLE=result
# The per-view figures are taken before the verdict, so that the bars can still be judged
judge-timing:
	$(call signoff_run,timing,timing)
	$(PYTHON) scripts/view_figures.py $(LAYOUT).odb $(JUDGE)/timing/parasitics --signoff $(SIGNOFF_CONFIG) \
	  --json $(JUDGE)/views.json
	$(call signoff_verdict,timing,$(TIMING_CHECKS))

judge-logic:
	$(call signoff_run,logic,equiv$(comma)frozen)
	$(call signoff_verdict,logic,equiv$(comma)frozen)

# The tool's result through the flow's final report and GDS, then every group against the start netlist
judge-eco: eco-layout
	$(MAKE) -j5 judge judge-logic LAYOUT=$(RESULTS:/base=/$(ECO))/6_final SYNTH=$(RUN)/start/6_final.v \
	  JUDGE=$(ECO_JUDGE) JUDGE_ROLE=result CORES=$(JUDGE_CORES)

judge-drc:
	$(call signoff_run,drc,drc)
	$(call signoff_verdict,drc,drc)

# The start's detailed routing again on the same placement with OR_SEED = 2, for the DRC noise (on the full
# block the seed left the route unchanged)
rerun: baseline
	rm -rf $(RUN)/results/ihp-sg13g2/$(BLOCK)/rerun && mkdir -p $(RUN)/results/ihp-sg13g2/$(BLOCK)/rerun
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RUN)/results/ihp-sg13g2/$(BLOCK)/rerun/
	$(MAKE) -j1 -C $(RUN) -f $(FLOW_HOME)/Makefile $(FLOW_ARGS) FLOW_VARIANT=rerun NUM_CORES=$(FLOW_THREADS) OR_SEED=2 \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds >$(RUN)/rerun.log 2>&1

# The tool's result through the flow's final report and GDS, for sign-off
eco-layout:
	rm -rf $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO) && mkdir -p $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO)
	cp $(RUN)/$(ECO)/final.odb $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO)/6_1_fill.odb
	for name in 5_route 6_1_fill; do cp $(RUN)/start/6_final.sdc $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO)/$$name.sdc; done
	$(MAKE) -j1 -C $(RUN) -f $(FLOW_HOME)/Makefile $(FLOW_ARGS) FLOW_VARIANT=$(ECO) NUM_CORES=$(FLOW_THREADS) \
	  do-6_final.sdc do-6_report do-gds >$(RUN)/$(ECO)-layout.log 2>&1

faults:
	$(PYTHON) tests/faults/run_faults.py

# Every recorded result of a configuration, rebuilt from committed files
judge-rerun:
	$(MAKE) judge-drc LAYOUT=$(RESULTS:/base=/rerun)/6_final JUDGE=$(RUN)/judge-rerun

placement-png:
	$(PYTHON) scripts/placement_png.py $(RESULTS)/3_place.odb $(RUN)/placement.png
	$(PYTHON) scripts/placement_png.py $(RUN)/$(ECO)/final.odb $(RUN)/$(ECO)-placement.png

# The start's judge beside its no-edit rerun; the tool alone, so that its run time is its own; then the result's
# judge beside the replay. Each step's start and end time goes to $(RUN)/results.times.
# The steps after the tool run whatever its exit status, on whatever it wrote, so that a run that stops with an
# error still has figures from sign-off. The last run's outputs go first, since judging them in place of a missing
# result would pass. Exit statuses go to $(RUN)/$(ECO).status and $(RUN)/$(ECO)-STEP.status, and results fails at
# the end if any of them is not zero.
STEP = @echo "$$(date -u +%FT%TZ) $(1)" >>$(RUN)/results.times
RESULTS_STEPS := judge-eco replay-check bars placement-png
.PHONY: $(addprefix results-,$(RESULTS_STEPS))
results:
	@mkdir -p $(RUN)
	$(call STEP,baseline start)
	$(MAKE) baseline
	$(call STEP,baseline end; judge and rerun start)
	$(MAKE) -j2 results-judge-start results-rerun
	$(call STEP,judge and rerun end; eco start)
	rm -rf $(RUN)/$(ECO) $(RUN)/replay-$(ECO) $(ECO_JUDGE) $(RUN)/$(ECO)-placement.png $(RUN)/$(ECO).status \
	  $(foreach step,$(RESULTS_STEPS),$(RUN)/$(ECO)-$(step).status)
	status=0; $(ECO_RUN) || status=$$?; echo $$status >$(RUN)/$(ECO).status
	$(call STEP,eco end with exit status $$(cat $(RUN)/$(ECO).status); judge-eco and replay-check start)
	$(MAKE) -j2 results-judge-eco results-replay-check
	$(call STEP,judge-eco and replay-check end)
	$(MAKE) results-bars results-placement-png
	@tool=$$(cat $(RUN)/$(ECO).status 2>/dev/null || echo unknown); failed=""; \
	for step in $(RESULTS_STEPS); do \
	  [ "$$(cat $(RUN)/$(ECO)-$$step.status 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	verdict="results $(BLOCK)/$(CONFIG): tool exit status $$tool, failed steps:$${failed:- none}"; \
	echo "$$(date -u +%FT%TZ) results end; $$verdict" >>$(RUN)/results.times; \
	echo "$$verdict"; \
	[ "$$tool" = 0 ] && [ -z "$$failed" ]
results-judge-start:
	$(MAKE) -j4 judge CORES=$(JUDGE_CORES)
results-rerun:
	$(MAKE) rerun
	$(MAKE) judge-rerun CORES=$(JUDGE_CORES)
# after the tool, each step keeps its status and lets the rest run
$(addprefix results-,$(RESULTS_STEPS)):
	status=0; $(MAKE) $(@:results-%=%) || status=$$?; echo $$status >$(RUN)/$(ECO)-$(@:results-%=%).status
	$(call STEP,$(@:results-%=%) end with exit status $$(cat $(RUN)/$(ECO)-$(@:results-%=%).status))

FORCE:
