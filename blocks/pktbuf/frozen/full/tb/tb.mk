# pktbuf testbench under Verilator
#   make -f blocks/pktbuf/tb/tb.mk run CONFIG=reduced|full

CONFIG    ?= reduced
PERIOD_NS ?= 6.4
EG_PERIOD_NS ?= 5.4
REG_PERIOD_NS ?= 12.8

PKTBUF_DIR  := blocks/pktbuf
# apart from the block's own bench of the same configuration
PKTBUF_OBJ  := build/pktbuf-tb/frozen-$(CONFIG)
PKTBUF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PKTBUF_RTL  := $(addprefix $(PKTBUF_DIR)/rtl/,pktbuf_sync.sv pktbuf_async_fifo.sv pktbuf_ingress.sv \
                 pktbuf_port.sv pktbuf_egress.sv pktbuf_cdc.sv pktbuf_regs.sv pktbuf.sv)
PKTBUF_TB   := $(PKTBUF_DIR)/tb/cells.sv $(PKTBUF_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(PKTBUF_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(PKTBUF_DIR)/tb/pktbuf_tb.sv
# bound into the RTL, so kept out of design.json's bench, which signoff also runs on netlists
PKTBUF_MONITORS := $(PKTBUF_DIR)/tb/pktbuf_monitors.sv

# run:seed, or run:seed:egress period:register period[:core period] for a run with clocks of its own, as in
# design.json, which sign-off limits to twelve runs. There a core period goes ahead of the +period_ns that sign-off
# appends, since a plusarg given twice is read from its first place.
PKTBUF_RUNS := traffic:1 registers:2 reset_core:3 reset_egress:4 reset_register:5 mode2_resets:7 \
               read_abandon:10:32:12.8 stall_queued:13 status_reads:14 short_egress_resets:15:5.4:12.8:18 \
               second_core_reset:16:25.6:12.8 write_in_egress_reset:17

PKTBUF_DEFINES_reduced := +define+PKTBUF_REDUCED
PKTBUF_DEFINES_full    :=

.PHONY: run pktbuf-tb pktbuf-tb-build

run: pktbuf-tb

pktbuf-tb-build: $(PKTBUF_OBJ)/Vpktbuf_tb

# The kit's SRAM model is functional only with FUNCTIONAL defined.
$(PKTBUF_OBJ)/Vpktbuf_tb: $(PKTBUF_RTL) $(PKTBUF_TB) $(PKTBUF_MONITORS) $(PKTBUF_DIR)/tb/tb.mk
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(PKTBUF_OBJ)
	verilator --binary --timing -j 4 --top-module pktbuf_tb -Mdir $(PKTBUF_OBJ) \
	  +define+FUNCTIONAL $(PKTBUF_DEFINES_$(CONFIG)) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN $(PKTBUF_RTL) $(PKTBUF_TB) $(PKTBUF_MONITORS) >$(PKTBUF_OBJ)/build.log 2>&1 \
	  || { tail -40 $(PKTBUF_OBJ)/build.log; exit 1; }

# Every run must end with BENCH PASS as its last line. All runs go ahead after a failure.
pktbuf-tb: $(PKTBUF_OBJ)/Vpktbuf_tb
	@failed=0; for entry in $(PKTBUF_RUNS); do \
	  set -- $$(echo "$$entry" | tr : ' '); run=$$1; seed=$$2; \
	  $(PKTBUF_OBJ)/Vpktbuf_tb +verilator+quiet +test=$$run +seed=$$seed +period_ns=$${5:-$(PERIOD_NS)} \
	    +eg_period_ns=$${3:-$(EG_PERIOD_NS)} +reg_period_ns=$${4:-$(REG_PERIOD_NS)} \
	    >$(PKTBUF_OBJ)/$$run.log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $(PKTBUF_OBJ)/$$run.log); \
	  echo "$(CONFIG) $$run: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then tail -5 $(PKTBUF_OBJ)/$$run.log; failed=1; fi; \
	done; exit $$failed
