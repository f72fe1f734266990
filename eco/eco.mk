# revision A1 on copies of the frozen sources; included by the top Makefile

PYTHON ?= python3
SIGNOFF_DIR ?= build/signoff
SIGNOFF_CORES ?= 4

A1_DIR := build/a1
A1_STEPS := change_1 change_2
A1_STEP ?= change_2
A1_CONFIG := signoff/mudanjiang_idc_a1.toml
A1_SOURCES := rtl model tb tests design.json
A1_INPUTS := design.json $(wildcard rtl/* model/*.py tb/*.sv tb/*.mk tb/macros/* tests/*.py tests/*.sv)

# the mend of A0's sources, which the trees of A0's sources as released take off again
MEND_PATCH := repairs/a0_mend.patch

# The bench run that reaches the mended logic, and the design file that runs it and names the grid search,
# at the end of the chains of A0, A1's steps, B0, C1 and D0 but not in the chain that later revisions take.
MEND_BENCH_PATCH := a0/bench.patch
MEND_BENCH_RUNS := --run "+test=mend"

# C1's and D0's benches already hold the twelve runs that the sign-off allows, so there the mend run takes the
# place of the second of the two reset-length runs, as E0's tick run does
MEND_REPLACED_RUN := --replace "+test=reset_lengths +seed=2 +verilator+rand+reset+2 +verilator+seed+11"
MEND_EXTRAS := $(MEND_BENCH_PATCH) scripts/design_mend.py

define mend_extras
	@patch -d $(1) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $(MEND_BENCH_PATCH) \
	  || { echo "$(MEND_BENCH_PATCH) does not apply in $(1)"; exit 1; }
	@$(PYTHON) scripts/design_mend.py --design $(1)/design.json $(MEND_BENCH_RUNS) $(2) --output $(1)/design.json
endef

# each step takes the patches of the steps before it, then its own, in this order
A1_KINDS := rtl model bench design
A1_PATCHES_change_1 := $(wildcard $(patsubst %,eco/change_1/%.patch,$(A1_KINDS)))
A1_PATCHES_change_2 := $(A1_PATCHES_change_1) $(wildcard $(patsubst %,eco/change_2/%.patch,$(A1_KINDS)))

# Only the copied sources are replaced, because the step's folder also holds its synthesis and layout
# results. The cases are written again from the patched model and generator.
define a1_copy
$(A1_DIR)/$(1)/.patched: $(A1_INPUTS) $(A1_PATCHES_$(1)) $(MEND_EXTRAS) eco/eco.mk
	@rm -f $$@
	@mkdir -p $(A1_DIR)/$(1)
	@cd $(A1_DIR)/$(1) && rm -rf $(A1_SOURCES)
	@cp -r $(A1_SOURCES) $(A1_DIR)/$(1)/
	@find $(A1_DIR)/$(1) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(A1_PATCHES_$(1)); do \
	  echo "$(1): $$$$patch"; \
	  patch -d $(A1_DIR)/$(1) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $$$$patch \
	    || { echo "$$$$patch does not apply"; exit 1; }; \
	done
	$$(call mend_extras,$(A1_DIR)/$(1))
	@cd $(A1_DIR)/$(1) && $(PYTHON) tests/generate_cases.py > /dev/null
	@touch $$@

$(A1_DIR)/$(1)/rtl/files.f: $(A1_DIR)/$(1)/.patched
	@touch $$@
endef

$(foreach step,$(A1_STEPS),$(eval $(call a1_copy,$(step))))

.PHONY: a1-sources a1-model-test a1-bench a1-test a1-signoff-function

a1-sources: $(foreach step,$(A1_STEPS),$(A1_DIR)/$(step)/.patched)

a1-model-test: $(A1_DIR)/$(A1_STEP)/.patched
	$(PYTHON) $(A1_DIR)/$(A1_STEP)/model/test_idc_model.py

# the copy's own bench rules, run from the copy
a1-bench: $(A1_DIR)/$(A1_STEP)/.patched
	$(MAKE) -C $(A1_DIR)/$(A1_STEP) -f tb/bench.mk bench BENCH_DIR=bench

a1-bench-%: $(A1_DIR)/$(A1_STEP)/.patched
	$(MAKE) -C $(A1_DIR)/$(A1_STEP) -f tb/bench.mk bench-$* BENCH_DIR=bench

a1-test: a1-sources
	@for step in $(A1_STEPS); do \
	  echo "$$step"; \
	  $(PYTHON) $(A1_DIR)/$$step/model/test_idc_model.py > $(A1_DIR)/$$step/model-test.log \
	    || { tail -n 5 $(A1_DIR)/$$step/model-test.log; exit 1; }; \
	  $(MAKE) -C $(A1_DIR)/$$step -f tb/bench.mk bench BENCH_DIR=bench || exit 1; \
	done

a1-signoff-function: $(A1_DIR)/$(A1_STEP)/.patched
	signoff run $(A1_CONFIG) -D step=$(A1_STEP) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_DIR)/a1_function_$(A1_STEP)
