# imgfilt testbench under Verilator
#   make -f blocks/imgfilt/tb/tb.mk run CONFIG=reduced|full

CONFIG        ?= full
PX_PERIOD_NS  ?= 6.4
REG_PERIOD_NS ?= 12.8

IMGFILT_DIR ?= blocks/imgfilt
IMGFILT_OBJ := build/imgfilt-tb/$(CONFIG)
IMGFILT_RTL := $(addprefix $(IMGFILT_DIR)/rtl/,imgfilt_sync.sv imgfilt_regs.sv imgfilt_px_control.sv \
                 imgfilt_linestore.sv imgfilt_lane.sv imgfilt.sv)
IMGFILT_TB  := $(addprefix $(IMGFILT_DIR)/tb/,cells.sv sram_models.sv imgfilt_tb.sv)

# run:seed, or run:seed:clk_px period:clk_reg period (ns) for a run that needs its own clocks
IMGFILT_RUNS := frames:1 registers:2 lanes:3 bypass:4 reset_px:5 reset_reg:6 clocks:7 \
                reset_px_resume:8 reset_px_first:9 reset_reg_coef:10:20:12.8 reset_reg_gain:11:6.4:2.0 \
                reset_px_enable:12 reset_reg_disable:13:6.4:2.0 reset_reg_disable_slow:14:12.8:2.0

IMGFILT_DEFINES_reduced := +define+IMGFILT_REDUCED
IMGFILT_DEFINES_full    :=

.PHONY: run imgfilt-tb imgfilt-tb-build

run: imgfilt-tb

imgfilt-tb-build: $(IMGFILT_OBJ)/Vimgfilt_tb

# The testbench's own SRAM models stand in for the kit's. Undriven and unreset state starts random.
$(IMGFILT_OBJ)/Vimgfilt_tb: $(IMGFILT_RTL) $(IMGFILT_TB) $(IMGFILT_DIR)/tb/tb.mk
	@test -n "$(IMGFILT_DEFINES_$(CONFIG))$(filter full,$(CONFIG))" || { echo "unknown CONFIG $(CONFIG)"; exit 1; }
	@mkdir -p $(IMGFILT_OBJ)
	verilator --binary --timing -j 4 --top-module imgfilt_tb -Mdir $(IMGFILT_OBJ) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique $(IMGFILT_DEFINES_$(CONFIG)) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN $(IMGFILT_RTL) $(IMGFILT_TB) >$(IMGFILT_OBJ)/build.log 2>&1 \
	  || { tail -40 $(IMGFILT_OBJ)/build.log; exit 1; }

# Every run must end with BENCH PASS as its last line. All runs go ahead after a failure, which then
# fails the target.
imgfilt-tb: $(IMGFILT_OBJ)/Vimgfilt_tb
	@failed=0; \
	for entry in $(IMGFILT_RUNS); do \
	  set -- $$(echo $$entry | tr : ' '); run=$$1; seed=$$2; \
	  px=$${3:-$(PX_PERIOD_NS)}; reg=$${4:-$(REG_PERIOD_NS)}; start=$$(date +%s%N); \
	  $(IMGFILT_OBJ)/Vimgfilt_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +test=$$run +seed=$$seed +px_period_ns=$$px +reg_period_ns=$$reg \
	    >$(IMGFILT_OBJ)/$$run.log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $(IMGFILT_OBJ)/$$run.log); \
	  verdict=$$(grep -m 1 '^BENCH' $(IMGFILT_OBJ)/$$run.log || echo "$$last"); \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "$(CONFIG) $$run: $$verdict ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
