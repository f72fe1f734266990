# testbench, reference model and generated cases; included by the top Makefile

BENCH_TOP ?= mudanjiang_idc_tb
BENCH_DIR ?= build/bench
CORE_PERIOD_NS ?= 0.678168
VERILATOR ?= verilator
BENCH_THREADS ?= 4
PYTHON ?= python3

BENCH_MACROS := tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv
BENCH_RTL = $(shell sed -e 's/\#.*//' rtl/files.f)
BENCH_FILES = $(BENCH_MACROS) $(BENCH_RTL) tb/ring_master.sv tb/mudanjiang_idc_tb.sv
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS ?= $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_CASES := tests/cases/workload.hex tests/cases/traffic.hex tests/cases/timelines.hex tests/cases/grids.hex

# one entry per run, as the sign-off configuration lists them
BENCH_RUNS := workload grids timelines gates ring core_reset other_resets reset_lengths test_mode
BENCH_ARGS_reset_lengths := +verilator+rand+reset+2 +verilator+seed+3
BENCH_ARGS_test_mode := +verilator+rand+reset+2 +verilator+seed+7

# a run passes when its last line of its own is BENCH PASS
define bench_verdict
	@grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error' $(1) \
	  && echo "$(2): pass, $$(grep -o 'FIGURE cycles [0-9]*' $(1) | tail -n 1 | cut -d' ' -f2-)" \
	  || { grep -m 5 'ERROR\|BENCH FAIL\|%Error' $(1); echo "$(2): FAIL, see $(1)"; exit 1; }
endef

.PHONY: bench bench-build bench-sim cases cases-check model-test

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) rtl/files.f
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	  $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench-%: $(BENCH_DIR)/obj/bench $(BENCH_CASES)
	@$(BENCH_DIR)/obj/bench +test=$* $(BENCH_ARGS_$*) +period_ns=$(CORE_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1 || true
	$(call bench_verdict,$(BENCH_DIR)/$*.log,$*)

# the same runs in the four-state simulator, whose command stands in the tools' make include
-include tools/sim.mk

bench-sim-%: $(BENCH_CASES)
	@test -n '$(SIM_RUN)' || { echo "no simulator command is defined"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@$(call SIM_RUN,$*,$(BENCH_ARGS_$*)) > $(BENCH_DIR)/sim-$*.log 2>&1 || true
	$(call bench_verdict,$(BENCH_DIR)/sim-$*.log,$*)

bench-sim: $(addprefix bench-sim-,$(BENCH_RUNS))
	@:

# cases come from the reference model, and a stale copy fails
cases:
	$(PYTHON) tests/generate_cases.py

cases-check:
	@rm -rf $(BENCH_DIR)/cases && mkdir -p $(BENCH_DIR)/cases
	@$(PYTHON) tests/generate_cases.py --out $(BENCH_DIR)/cases > /dev/null
	@for file in $(BENCH_CASES); do cmp -s $$file $(BENCH_DIR)/cases/$$(basename $$file) \
	  || { echo "$$file differs from the reference model's output"; exit 1; }; done
	@echo "cases: current"

model-test:
	$(PYTHON) model/test_idc_model.py
