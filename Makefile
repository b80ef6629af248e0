# isonzo: tests, test blocks and full-size runs
BLOCK ?= pktbuf
CONFIG ?= full
CORES ?= $(shell nproc)
PYTHON ?= python3
ROOT := $(abspath .)
RUN := $(ROOT)/build/$(BLOCK)/$(CONFIG)
RESULTS := $(RUN)/results/ihp-sg13g2/$(BLOCK)/base
FLOW_INPUTS := blocks/$(BLOCK)/rtl blocks/$(BLOCK)/flow
SIGNOFF_CONFIG := signoff/$(BLOCK)$(if $(filter reduced,$(CONFIG)),_reduced,).toml

.PHONY: test unit integration tb baseline eco judge replay-check rerun faults results clean-block

# CI
test:
	$(MAKE) unit
	$(MAKE) tb CONFIG=reduced
	$(MAKE) baseline CONFIG=reduced
	$(MAKE) integration CONFIG=reduced
	$(MAKE) eco CONFIG=reduced ROUNDS=1
	$(MAKE) replay-check CONFIG=reduced
	$(MAKE) faults

unit:
	$(PYTHON) -m pytest -q -m "not integration" tests

integration:
	ISONZO_TEST_RUN=$(RUN) $(PYTHON) -m pytest -q -m integration tests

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
	  /usr/bin/time -v -o $(RUN)/flow.time $(MAKE) -C $(RUN) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/blocks/$(BLOCK)/flow/config.mk WORK_HOME=$(RUN) FLOW_VARIANT=base \
	    PKTBUF_CONFIG=$(CONFIG) NUM_CORES=$(CORES) finish >$(RUN)/flow.log 2>&1 || { tail -40 $(RUN)/flow.log; exit 1; }; \
	  mkdir -p $(RUN)/start && \
	  for file in 6_final.odb 6_final.v 6_final.gds 6_final.sdc 1_2_yosys.v; do cp $(RESULTS)/$$file $(RUN)/start/; done && \
	  echo $$hash >$(RUN)/start/inputs.sha256; \
	fi

# Tool runs
ROUNDS ?= 2
eco: baseline
	$(PYTHON) -m isonzo run blocks/$(BLOCK)/eco_$(CONFIG).toml --out $(RUN)/eco --rounds $(ROUNDS)

replay-check:
	$(PYTHON) -m isonzo replay $(RUN)/eco/changes.tcl --config blocks/$(BLOCK)/eco_$(CONFIG).toml --out $(RUN)/replay
	$(PYTHON) -m isonzo.compare $(RUN)/eco $(RUN)/replay

judge:
	signoff run $(SIGNOFF_CONFIG) -D stage=eco --only timing,layout --out $(RUN)/judge-eco

faults:
	$(PYTHON) tests/faults/run_faults.py

FORCE:
