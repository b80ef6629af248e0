# isonzo: tests, test blocks and full-size runs
BLOCK ?= pktbuf
CONFIG ?= full
CORES ?= $(shell nproc)
PYTHON ?= python3
ROOT := $(abspath .)
RUN := $(ROOT)/build/$(BLOCK)/$(CONFIG)
RESULTS := $(RUN)/results/ihp-sg13g2/$(BLOCK)/base
FLOW_INPUTS := blocks/$(BLOCK)/rtl $(filter-out $(wildcard blocks/$(BLOCK)/flow/area_*.mk),$(wildcard blocks/$(BLOCK)/flow/*)) blocks/$(BLOCK)/flow/area_$(CONFIG).mk
SIGNOFF_CONFIG := signoff/$(BLOCK)$(if $(filter reduced,$(CONFIG)),_reduced,).toml
# Each block's config.mk reads its configuration from BLOCK_CONFIG_VAR (PKTBUF_CONFIG, HDRPARSE_CONFIG)
BLOCK_CONFIG_VAR := $(shell echo $(BLOCK) | tr a-z A-Z)_CONFIG
FLOW_ARGS := DESIGN_CONFIG=$(ROOT)/blocks/$(BLOCK)/flow/config.mk WORK_HOME=$(RUN) $(BLOCK_CONFIG_VAR)=$(CONFIG)

.PHONY: test unit integration integration-start integration-route integration-eco eco-one-round tb baseline eco judge replay-check rerun faults results judge-rerun \
  placement-png judge-eco judge-drc judge-logic judge-timing judge-start-timing judge-eco-timing eco-layout

# CI, in three stages of jobs side by side: what needs no routed start; what needs the start only, the tool's
# round among them; what needs the tool's result
test:
	$(MAKE) -j3 CONFIG=reduced unit tb baseline
	$(MAKE) -j5 CONFIG=reduced eco-one-round judge-start-timing integration-start integration-route faults
	$(MAKE) -j3 CONFIG=reduced replay-check judge-eco-timing integration-eco
	$(PYTHON) scripts/compare_views.py $(ROOT)/build/$(BLOCK)/reduced/judge-start/views.json \
	  $(ROOT)/build/$(BLOCK)/reduced/judge-eco/views.json

unit:
	$(PYTHON) -m pytest -q -m "not integration" tests

INTEGRATION := ISONZO_TEST_RUN=$(RUN) ISONZO_TEST_CONFIG=blocks/$(BLOCK)/eco_$(CONFIG).toml ISONZO_TEST_REUSE=1 \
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

tb:
	$(MAKE) -f blocks/$(BLOCK)/tb/tb.mk CONFIG=$(CONFIG) run

# Stock flow to routing, fill and extraction
baseline: $(RUN)/start/6_final.odb

$(RUN)/start/6_final.odb: FORCE
	@mkdir -p $(RUN)
	@hash=$$(scripts/inputs_hash.sh $(FLOW_INPUTS)); \
	if [ -f $@ ] && [ "$$(cat $(RUN)/start/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "baseline $(BLOCK) $(CONFIG): inputs unchanged ($$hash), kept"; \
	else \
	  rm -rf $(RUN)/start && \
	  /usr/bin/time -v -o $(RUN)/flow.time $(MAKE) -j1 -C $(RUN) -f $(FLOW_HOME)/Makefile \
	    $(FLOW_ARGS) FLOW_VARIANT=base NUM_CORES=$(CORES) finish >$(RUN)/flow.log 2>&1 || { tail -40 $(RUN)/flow.log; exit 1; }; \
	  mkdir -p $(RUN)/start && \
	  for file in 6_final.odb 6_final.v 6_final.gds 6_final.sdc 1_2_yosys.v; do cp $(RESULTS)/$$file $(RUN)/start/; done && \
	  echo $$hash >$(RUN)/start/inputs.sha256; \
	fi

# Tool runs
ROUNDS ?= 2
ECO ?= eco
eco: baseline
	$(PYTHON) -m isonzo run blocks/$(BLOCK)/eco_$(CONFIG).toml --out $(RUN)/$(ECO) --rounds $(ROUNDS)

replay-check:
	$(PYTHON) -m isonzo replay $(RUN)/$(ECO)/changes.tcl --config blocks/$(BLOCK)/eco_$(CONFIG).toml \
	  --out $(RUN)/replay-$(ECO)
	$(PYTHON) -m isonzo.compare $(RUN)/$(ECO) $(RUN)/replay-$(ECO)

# Sign-off of a layout, each group in its own folder, and per-view figures from fresh sessions
LAYOUT ?= $(RUN)/start/6_final
SYNTH ?= $(RUN)/start/1_2_yosys.v
JUDGE ?= $(RUN)/judge-start
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT) -D synth=$(SYNTH) -j $(CORES)

judge:
	$(SIGNOFF) --only timing --out $(JUDGE)/timing >$(JUDGE)-timing.out 2>&1; tail -3 $(JUDGE)-timing.out
	$(PYTHON) scripts/view_figures.py $(LAYOUT).odb $(JUDGE)/timing/parasitics --json $(JUDGE)/views.json
	$(SIGNOFF) --only layout --out $(JUDGE)/layout >$(JUDGE)-layout.out 2>&1; tail -3 $(JUDGE)-layout.out
	$(SIGNOFF) --only structure --out $(JUDGE)/structure >$(JUDGE)-structure.out 2>&1; tail -3 $(JUDGE)-structure.out
	$(SIGNOFF) --only drc --out $(JUDGE)/drc >$(JUDGE)-drc.out 2>&1; tail -3 $(JUDGE)-drc.out

# Sign-off's timing group alone, on the start and on the tool's result
judge-start-timing:
	$(MAKE) judge-timing LAYOUT=$(RUN)/start/6_final JUDGE=$(RUN)/judge-start
judge-eco-timing:
	$(MAKE) judge-timing LAYOUT=$(RUN)/$(ECO)/final JUDGE=$(RUN)/judge-$(ECO)
judge-timing:
	$(SIGNOFF) --only timing --out $(JUDGE)/timing >$(JUDGE)-timing.out 2>&1; tail -3 $(JUDGE)-timing.out
	$(PYTHON) scripts/view_figures.py $(LAYOUT).odb $(JUDGE)/timing/parasitics --json $(JUDGE)/views.json

judge-logic:
	$(SIGNOFF) --only equiv,frozen --out $(JUDGE)/logic >$(JUDGE)-logic.out 2>&1; tail -3 $(JUDGE)-logic.out

# The tool's result through the flow's final report and GDS, then every group against the start netlist
judge-eco: eco-layout
	$(MAKE) judge judge-logic LAYOUT=$(RESULTS:/base=/$(ECO))/6_final SYNTH=$(RUN)/start/6_final.v \
	  JUDGE=$(RUN)/judge-$(ECO)

judge-drc:
	$(SIGNOFF) --only drc --out $(JUDGE)/drc >$(JUDGE)-drc.out 2>&1; tail -3 $(JUDGE)-drc.out

# The start's detailed routing again on the same placement with OR_SEED = 2, for the DRC noise (on the full
# block the seed left the route unchanged)
rerun: baseline
	rm -rf $(RUN)/results/ihp-sg13g2/$(BLOCK)/rerun && mkdir -p $(RUN)/results/ihp-sg13g2/$(BLOCK)/rerun
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RUN)/results/ihp-sg13g2/$(BLOCK)/rerun/
	$(MAKE) -j1 -C $(RUN) -f $(FLOW_HOME)/Makefile $(FLOW_ARGS) FLOW_VARIANT=rerun NUM_CORES=$(CORES) OR_SEED=2 \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds >$(RUN)/rerun.log 2>&1

# The tool's result through the flow's final report and GDS, for sign-off
eco-layout:
	rm -rf $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO) && mkdir -p $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO)
	cp $(RUN)/$(ECO)/final.odb $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO)/6_1_fill.odb
	for name in 5_route 6_1_fill; do cp $(RUN)/start/6_final.sdc $(RUN)/results/ihp-sg13g2/$(BLOCK)/$(ECO)/$$name.sdc; done
	$(MAKE) -j1 -C $(RUN) -f $(FLOW_HOME)/Makefile $(FLOW_ARGS) FLOW_VARIANT=$(ECO) NUM_CORES=$(CORES) \
	  do-6_final.sdc do-6_report do-gds >$(RUN)/$(ECO)-layout.log 2>&1

faults:
	$(PYTHON) tests/faults/run_faults.py

# Every recorded result of a configuration, rebuilt from committed files
judge-rerun:
	$(MAKE) judge-drc LAYOUT=$(RESULTS:/base=/rerun)/6_final JUDGE=$(RUN)/judge-rerun

placement-png:
	$(PYTHON) scripts/placement_png.py $(RESULTS)/3_place.odb $(RUN)/placement.png
	$(PYTHON) scripts/placement_png.py $(RUN)/$(ECO)/final.odb $(RUN)/$(ECO)-placement.png

results:
	$(MAKE) baseline
	$(MAKE) judge
	$(MAKE) rerun
	$(MAKE) judge-rerun
	$(MAKE) eco
	$(MAKE) judge-eco
	$(MAKE) replay-check
	$(MAKE) placement-png

FORCE:
