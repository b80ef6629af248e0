# hdrparse testbench under Verilator
#   make -f blocks/hdrparse/tb/tb.mk run CONFIG=reduced|full

CONFIG        ?= reduced
PERIOD_NS     ?= 5.7
OUT_PERIOD_NS ?= 5.7

HDRPARSE_DIR := blocks/hdrparse
HDRPARSE_OBJ := build/hdrparse-tb/$(CONFIG)
HDRPARSE_RTL := $(addprefix $(HDRPARSE_DIR)/rtl/,hdrparse_pkg.sv hdrparse_sync.sv hdrparse_async_fifo.sv \
                  hdrparse_capture.sv hdrparse_parser.sv hdrparse_output.sv hdrparse_regs.sv hdrparse.sv)
HDRPARSE_TB  := $(HDRPARSE_DIR)/tb/cells.sv $(HDRPARSE_DIR)/tb/hdrparse_tb.sv $(HDRPARSE_DIR)/tb/hdrparse_monitors.sv

# run:seed, as in design.json
HDRPARSE_RUNS := traffic:1 registers:2 reset_rx:3 reset_out:4 mode2:5 mode2_resets:6 drift:7 reset_alone:8 \
                 mode2_reset_alone:9 double_reset:10

HDRPARSE_DEFINES_reduced := +define+HDRPARSE_REDUCED
HDRPARSE_DEFINES_full    :=

.PHONY: run hdrparse-tb hdrparse-tb-build

run: hdrparse-tb

hdrparse-tb-build: $(HDRPARSE_OBJ)/Vhdrparse_tb

$(HDRPARSE_OBJ)/Vhdrparse_tb: $(HDRPARSE_RTL) $(HDRPARSE_TB) $(HDRPARSE_DIR)/tb/tb.mk
	@mkdir -p $(HDRPARSE_OBJ)
	verilator --binary --timing -j 4 --top-module hdrparse_tb -Mdir $(HDRPARSE_OBJ) \
	  $(HDRPARSE_DEFINES_$(CONFIG)) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  $(HDRPARSE_RTL) $(HDRPARSE_TB) >$(HDRPARSE_OBJ)/build.log 2>&1 \
	  || { tail -40 $(HDRPARSE_OBJ)/build.log; exit 1; }

# Every run must end with BENCH PASS as its last line.
hdrparse-tb: $(HDRPARSE_OBJ)/Vhdrparse_tb
	@for entry in $(HDRPARSE_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  $(HDRPARSE_OBJ)/Vhdrparse_tb +verilator+quiet +test=$$run +seed=$$seed +period_ns=$(PERIOD_NS) \
	    +out_period_ns=$(OUT_PERIOD_NS) >$(HDRPARSE_OBJ)/$$run.log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $(HDRPARSE_OBJ)/$$run.log); \
	  echo "$(CONFIG) $$run: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then tail -5 $(HDRPARSE_OBJ)/$$run.log; exit 1; fi; \
	done
