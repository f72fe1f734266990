# revision E0's bench, and D0's bench on E0's RTL built with a tick of 12 cycles

E0_BENCH_DIR := build/e0_bench
E0_TICK12_DIR := build/e0_tick12
E0_TICK12_BAD_DIR := build/e0_tick12_bad

.PHONY: e0-test e0-tick12-test e0-tick12-bad

e0-test: $(E0_DIR)/.patched
	@mkdir -p $(E0_BENCH_DIR)
	$(PYTHON) $(E0_DIR)/model/test_idc_model.py > $(E0_BENCH_DIR)/model-test.log \
	  || { tail -n 5 $(E0_BENCH_DIR)/model-test.log; exit 1; }
	$(MAKE) -C $(E0_DIR) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(E0_BENCH_DIR)

e0-bench-%: $(E0_DIR)/.patched
	$(MAKE) -C $(E0_DIR) -f tb/bench.mk bench-$* BENCH_DIR=$(CURDIR)/$(E0_BENCH_DIR)

# D0's bench, model and cases (B0's sources with C1's and D0's patches) around E0's RTL, whose tick length is
# then set to the value given; the sed must change the package
define e0_tick_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(A1_SOURCES) $(1)/
	@find $(1) -name __pycache__ -prune -exec rm -rf {} +
	@cp $(D0_MACRO_MODELS) $(1)/tb/macros/
	@for patch in $(D0_PATCHES); do \
	  patch -d $(1) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(1)/rtl
	@cp -r $(E0_DIR)/rtl $(1)/rtl
	sed -i 's/^\(  parameter int TICK_CYCLES = \)[0-9]*;/\1$(2);/' $(1)/rtl/idc_pkg.sv
	@grep -q '^  parameter int TICK_CYCLES = $(2);' $(1)/rtl/idc_pkg.sv \
	  || { echo "$(1): no TICK_CYCLES of $(2) in idc_pkg"; exit 1; }
	@cd $(1) && $(PYTHON) tests/generate_cases.py > /dev/null
endef

# every run of D0's bench, the second reset-length run of its sign-off configuration included
E0_TICK12 ?= 12
E0_TICK12_SEED2 := +test=reset_lengths +seed=2 +verilator+rand+reset+2 +verilator+seed+11

e0-tick12-test: $(E0_DIR)/.patched
	$(call e0_tick_copy,$(E0_TICK12_DIR),$(E0_TICK12))
	@! cmp -s $(E0_DIR)/rtl/idc_pkg.sv $(E0_TICK12_DIR)/rtl/idc_pkg.sv \
	  || { echo "e0-tick12-test: the sed left idc_pkg unchanged"; exit 1; }
	$(MAKE) -C $(E0_TICK12_DIR) -f tb/bench.mk bench BENCH_DIR=bench
	@cd $(E0_TICK12_DIR) && bench/obj/bench $(E0_TICK12_SEED2) \
	  +period_ns=$$(sed -n 's/^CORE_PERIOD_NS ?= //p' tb/bench.mk) > bench/reset_lengths_seed2.log 2>&1 || true
	$(call bench_verdict,$(E0_TICK12_DIR)/bench/reset_lengths_seed2.log,reset_lengths seed 2)

# the same regression on E0's RTL left at a tick of 14 must fail
e0-tick12-bad: $(E0_DIR)/.patched
	$(call e0_tick_copy,$(E0_TICK12_BAD_DIR),14)
	@! $(MAKE) -s -C $(E0_TICK12_BAD_DIR) -f tb/bench.mk bench-gates bench-gnss_tail BENCH_DIR=bench -k \
	  > $(E0_TICK12_BAD_DIR)/bench.log 2>&1 || { echo "e0-tick12-bad: D0's bench passed a tick of 14"; exit 1; }
	@for run in gates gnss_tail; do grep -q '^BENCH FAIL' $(E0_TICK12_BAD_DIR)/bench/$$run.log \
	  || { echo "e0-tick12-bad: the $$run run did not fail"; exit 1; }; done
	@grep -h -m 2 'ERROR' $(E0_TICK12_BAD_DIR)/bench/gates.log $(E0_TICK12_BAD_DIR)/bench/gnss_tail.log
	@echo "e0-tick12-bad: D0's bench fails E0's RTL left at a tick of 14"
