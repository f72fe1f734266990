# The mend of A0's sources (repairs/a0_mend.patch, already applied in rtl/): readys gated by the reset pin and
# takes by the synchronized reset, the tracker's pipelined take, a catch-up search for each grid, keep flags, four pending
# slots shared by a store's banks with the writer's word read as a fifth, and the stores' hold of the LLR input.
# A0 to D0 take it with their sources. make mend runs the repair bench and the catch-up bench at a tick of 12 and
# 28 lanes on each revision's sources, shows them failing on A0's sources as released, and checks that the
# chain from the mended sources gives E0's sources exactly.

MEND_DIR := build/mend
MEND_PERIOD := +period_ns=0.678168
MEND_A0_MACROS := tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv
MEND_D0_MACROS := tb/macros/fakeregfile_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv
MEND_SEEDS ?= 1 2 3 4

# the three grids searching at once, each on its own search, with the catch-up rule's figures as stated
MEND_CONTEND := +contend
MEND_CONTEND_SEEDS ?= 1 2

# more words of one parity than the store's pending slots hold, at A0's tick
MEND_HOLD_RUNS := \
  close_catchups:+test=close_catchups \
  inner_syncs:+test=inner_syncs

# the repair bench's runs that A0 takes: its connectivity window end is inclusive, so the windows of duration 0
# and the forward syncs run on the cellular timelines
MEND_RUNS := \
  ready_reset:+test=ready_reset \
  zero_windows:+test=zero_windows+kmax=14+timeline=cellular \
  forward_sync:+test=forward_sync+nmax=4+timeline=cellular \
  forward_sync_later:+test=forward_sync+nmax=10+w_start=2+timeline=cellular \
  grid_step:+test=grid_step+due=32 \
  grid_reenable:+test=grid_reenable+due=32 \
  grid_reenable_past:+test=grid_reenable_past+due=32 \
  held_read:+test=held_read \
  grid_step_all:+test=grid_step_all \
  grid_step_all_stale:+test=grid_step_all+stale \
  $(MEND_HOLD_RUNS)

# the faults of A0's released sources, past each threshold
MEND_BAD_RUNS := \
  ready_reset:+test=ready_reset \
  zero_windows:+test=zero_windows+k=3+timeline=cellular \
  forward_sync:+test=forward_sync+n=4+timeline=cellular \
  grid_step:+test=grid_step+due=32

# A0's sources as released: the mend taken off a copy
MEND_RELEASED_TREE := $(MEND_DIR)/released

$(MEND_RELEASED_TREE)/.patched: $(MEND_PATCH) $(wildcard rtl/*.sv) rtl/files.f
	rm -rf $(MEND_RELEASED_TREE)
	mkdir -p $(MEND_RELEASED_TREE)
	cp -r rtl tb $(MEND_RELEASED_TREE)/
	patch -d $(MEND_RELEASED_TREE) -p1 -R --fuzz=0 --no-backup-if-mismatch -s < $(MEND_PATCH)
	test ! -e $(MEND_RELEASED_TREE)/rtl/grid_search.sv
	touch $@

# build in the tree given: its top, the folder, a -G setting, the bench file and the macro models if not A0's
define mend_build
	@mkdir -p $(3)
	cd $(1) && $(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module $(2) $(4) --Mdir $(CURDIR)/$(3)/obj -o repairs $(addprefix -v ,$(BENCH_CELLS)) \
	  $(or $(6),$(MEND_A0_MACROS)) $$(sed -e 's/#.*//' rtl/files.f) tb/ring_master.sv $(CURDIR)/$(5) \
	  > $(CURDIR)/$(3)/build.log 2>&1 || { grep -m 10 '%Error' $(CURDIR)/$(3)/build.log; exit 1; }
endef

# The catch-up bench takes its tick from the package of E0's sources; A0's has none, so a copy takes it from
# a parameter.
$(MEND_DIR)/grid_catchup_tb.sv: tests/grid_catchup_tb.sv
	@mkdir -p $(MEND_DIR)
	sed -e 's/^  parameter int LANES = 28$$/  parameter int LANES = 28,\n  parameter int TICK = 12/' \
	  -e 's/^  localparam int T = idc_pkg::TICK_CYCLES;/  localparam int T = TICK;/' $< > $@
	grep -q 'localparam int T = TICK;' $@ && grep -q 'parameter int TICK = 12' $@ \
	  || { echo "mend: the catch-up bench's tick was not taken from a parameter"; rm -f $@; exit 1; }

.PHONY: mend mend-test mend-bad mend-hold-bad mend-cosim mend-cosim-bad mend-revisions mend-a1 mend-b0 mend-c1 mend-d0

# the repair bench's runs at A0's core period
mend-test mend-bad mend-hold-bad mend-a1-% mend-b0 mend-c1 mend-d0: REPAIRS_PERIOD := $(MEND_PERIOD)

mend: mend-test mend-bad mend-bench-bad mend-revisions mend-cosim mend-cosim-bad mend-chain mend-chain-bad

mend-test: $(MEND_DIR)/grid_catchup_tb.sv
	$(call mend_build,.,repairs_tb,$(MEND_DIR)/repairs,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_pass,$(MEND_DIR)/repairs,$(MEND_RUNS))
	$(call mend_build,.,grid_catchup_tb,$(MEND_DIR)/catchup,,$(MEND_DIR)/grid_catchup_tb.sv)
	@for seed in $(MEND_SEEDS); do \
	  $(MEND_DIR)/catchup/obj/repairs +seed=$$seed $(MEND_PERIOD) > $(MEND_DIR)/catchup/seed$$seed.log 2>&1; \
	  if grep -q '^CATCHUP PASS' $(MEND_DIR)/catchup/seed$$seed.log \
	    && ! grep -q 'CATCHUP FAIL\|%Error' $(MEND_DIR)/catchup/seed$$seed.log; \
	  then echo "mend catch-up seed $$seed: pass"; \
	  else grep -m 5 'ERROR\|CATCHUP FAIL\|%Error' $(MEND_DIR)/catchup/seed$$seed.log; \
	    echo "mend catch-up seed $$seed: FAIL, see $(MEND_DIR)/catchup/seed$$seed.log"; exit 1; fi; done
	@for seed in $(MEND_CONTEND_SEEDS); do \
	  $(MEND_DIR)/catchup/obj/repairs +seed=$$seed $(MEND_CONTEND) $(MEND_PERIOD) > $(MEND_DIR)/catchup/contend$$seed.log 2>&1; \
	  if grep -q '^CATCHUP PASS' $(MEND_DIR)/catchup/contend$$seed.log \
	    && ! grep -q 'CATCHUP FAIL\|%Error' $(MEND_DIR)/catchup/contend$$seed.log; \
	  then echo "mend catch-up seed $$seed with the three grids searching: pass"; \
	  else grep -m 5 'ERROR\|CATCHUP FAIL\|%Error' $(MEND_DIR)/catchup/contend$$seed.log; \
	    echo "mend catch-up seed $$seed with the three grids searching: FAIL"; exit 1; fi; done

# A0's sources as released fail the same runs past each fault's threshold, and the catch-up bench
mend-bad: $(MEND_RELEASED_TREE)/.patched $(MEND_DIR)/grid_catchup_tb.sv mend-hold-bad
	$(call mend_build,$(MEND_RELEASED_TREE),repairs_tb,$(MEND_DIR)/repairs_before,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_fail,$(MEND_DIR)/repairs_before,$(MEND_BAD_RUNS))
	$(call mend_build,$(MEND_RELEASED_TREE),grid_catchup_tb,$(MEND_DIR)/catchup_before,,$(MEND_DIR)/grid_catchup_tb.sv)
	@$(MEND_DIR)/catchup_before/obj/repairs +seed=1 +light $(MEND_PERIOD) > $(MEND_DIR)/catchup_before/seed1.log 2>&1; \
	  grep -q '^CATCHUP FAIL' $(MEND_DIR)/catchup_before/seed1.log \
	  || { echo "catch-up bench on A0's released sources: no failure"; exit 1; }
	@echo "catch-up bench on A0's released sources fails as it must ($$(grep -m 1 '^CATCHUP FAIL' $(MEND_DIR)/catchup_before/seed1.log))"

# A0's sources without the store's hold of the LLR input: the ready ignores the
# holding stores, and the hold runs must fail.
MEND_NOHOLD_TREE := $(MEND_DIR)/nohold

$(MEND_NOHOLD_TREE)/.patched: $(wildcard rtl/*.sv) rtl/files.f
	rm -rf $(MEND_NOHOLD_TREE)
	mkdir -p $(MEND_NOHOLD_TREE)
	cp -r rtl tb $(MEND_NOHOLD_TREE)/
	sed -i -e 's/ready_q <= !(|store_clearing) && !(|store_holding);/ready_q <= !(|store_clearing);/' \
	  $(MEND_NOHOLD_TREE)/rtl/llr_lookup.sv
	grep -q 'ready_q <= !(|store_clearing);$$' $(MEND_NOHOLD_TREE)/rtl/llr_lookup.sv \
	  && ! grep -q 'store_holding);' $(MEND_NOHOLD_TREE)/rtl/llr_lookup.sv \
	  || { echo "mend: the hold was not taken off the ready"; exit 1; }
	touch $@

mend-hold-bad: $(MEND_NOHOLD_TREE)/.patched
	$(call mend_build,$(MEND_NOHOLD_TREE),repairs_tb,$(MEND_DIR)/repairs_nohold,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_fail,$(MEND_DIR)/repairs_nohold,$(MEND_HOLD_RUNS))

# The grid search against E0's own, on one grid (tests/search_cosim_tb.sv): E0's symbol timer, renamed.
$(MEND_DIR)/symbol_timer_ref.sv: $(E0_DIR)/.patched
	@mkdir -p $(MEND_DIR)
	sed -e 's/^module symbol_timer #(/module symbol_timer_ref #(/' $(E0_DIR)/rtl/symbol_timer.sv > $@
	grep -q '^module symbol_timer_ref #(' $@ || { echo "mend: E0's symbol timer was not renamed"; rm -f $@; exit 1; }

define mend_cosim
	@mkdir -p $(2)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module search_cosim_tb --Mdir $(2)/obj -o cosim $(1)/symbol_timer.sv $(1)/grid_search.sv \
	  $(MEND_DIR)/symbol_timer_ref.sv tests/search_cosim_tb.sv > $(2)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(2)/build.log; exit 1; }
endef

mend-cosim: $(MEND_DIR)/symbol_timer_ref.sv
	$(call mend_cosim,rtl,$(MEND_DIR)/cosim)
	@for seed in $(MEND_SEEDS); do \
	  $(MEND_DIR)/cosim/obj/cosim +seed=$$seed > $(MEND_DIR)/cosim/seed$$seed.log 2>&1; \
	  if grep -q '^SEARCH COSIM PASS' $(MEND_DIR)/cosim/seed$$seed.log; \
	  then echo "mend search co-simulation seed $$seed: $$(grep -m 1 '^SEARCH COSIM' $(MEND_DIR)/cosim/seed$$seed.log)"; \
	  else grep -m 5 'MISMATCH\|SEARCH COSIM\|%Error' $(MEND_DIR)/cosim/seed$$seed.log; \
	    echo "mend search co-simulation seed $$seed: FAIL"; exit 1; fi; done

# a search that halves a stride with the wrong carry of its doubling must fail
mend-cosim-bad: $(MEND_DIR)/symbol_timer_ref.sv
	@mkdir -p $(MEND_DIR)/cosim_bad/rtl
	cp rtl/symbol_timer.sv $(MEND_DIR)/cosim_bad/rtl/
	sed -e "s/- {33'd0, stack_fraction\[0\]};/- {33'd0, stack_fraction[1]};/" rtl/grid_search.sv \
	  > $(MEND_DIR)/cosim_bad/rtl/grid_search.sv
	! cmp -s rtl/grid_search.sv $(MEND_DIR)/cosim_bad/rtl/grid_search.sv \
	  || { echo "mend: the damaged search equals the search"; exit 1; }
	$(call mend_cosim,$(MEND_DIR)/cosim_bad/rtl,$(MEND_DIR)/cosim_bad)
	@$(MEND_DIR)/cosim_bad/obj/cosim +seed=1 > $(MEND_DIR)/cosim_bad/seed1.log 2>&1; \
	  grep -q '^SEARCH COSIM FAIL' $(MEND_DIR)/cosim_bad/seed1.log \
	  || { echo "mend: the damaged search passed the co-simulation"; exit 1; }
	@echo "damaged search fails the co-simulation as it must ($$(grep -m 1 '^SEARCH COSIM' $(MEND_DIR)/cosim_bad/seed1.log))"

# The chain from the mended sources: A1's patches, B0's (its RTL patch rebased onto the mend), C1's and D0's,
# then E0's own RTL patch taken from the mended D0 (repairs/e0_rtl.patch) and the rest of E0's patches with only
# the bench hunks of its repair, catch-up and input hold patches, must give E0's sources, bench, model and
# design file exactly as E0's own chain from A0's sources as released does. E0's signed-off layout therefore
# stands for the mended chain too. repairs/e0_rtl.patch is written by scripts/unified_diff.py as
# "unified_diff.py MENDED_D0_TREE build/e0 rtl e0/rtl.patch" (make mend-e0-patch).
MEND_CHAIN_DIR := $(MEND_DIR)/chain
MEND_D0_PATCHES := $(D0_PATCHES)
MEND_E0_PATCHES := $(MEND_D0_PATCHES) repairs/e0_rtl.patch \
  $(filter-out e0/rtl.patch,$(wildcard $(patsubst %,e0/%.patch,$(A1_KINDS)))) \
  $(MEND_DIR)/e0_repair_bench.patch $(MEND_DIR)/e0_catchup_bench.patch $(MEND_DIR)/e0_store_hold_bench.patch

# the hunks of a patch that do not touch rtl/
$(MEND_DIR)/e0_%_bench.patch: e0/%.patch
	@mkdir -p $(MEND_DIR)
	awk '/^--- (a\/|\/dev\/null)/ { getline next_line; keep = (next_line !~ /^\+\+\+ b\/rtl\//); \
	  if (keep) { print; print next_line }; next } keep' $< > $@

# D0's chain without the bench run of the mend, from which E0's own RTL patch is written again
$(MEND_DIR)/d0/.patched: $(MEND_D0_PATCHES) $(A1_INPUTS) $(D0_MACRO_MODELS)
	$(call e0_tree,$(MEND_DIR)/d0,$(MEND_D0_PATCHES),mended)

.PHONY: mend-e0-patch

mend-e0-patch: $(MEND_DIR)/d0/.patched $(E0_DIR)/.patched
	$(PYTHON) scripts/unified_diff.py $(MEND_DIR)/d0 $(E0_DIR) rtl e0/rtl.patch > repairs/e0_rtl.patch

.PHONY: mend-chain

mend-chain: $(E0_DIR)/.patched $(MEND_E0_PATCHES)
	$(call e0_tree,$(MEND_CHAIN_DIR),$(MEND_E0_PATCHES),mended)
	@for part in rtl tb model tests design.json; do \
	  diff -r -x __pycache__ -x .patched $(MEND_CHAIN_DIR)/$$part $(E0_DIR)/$$part > /dev/null \
	    || { echo "mend-chain: $$part differs from E0's"; exit 1; }; done
	@echo "mend-chain: the mended sources with B0's, C1's, D0's and E0's patches as rebased give E0's sources exactly"

# B0's released RTL patch does not apply to the mended sources, so the chain needs the rebased one
.PHONY: mend-chain-bad

mend-chain-bad: $(MEND_E0_PATCHES)
	@mkdir -p $(MEND_DIR)
	@if $(MAKE) --no-print-directory $(MEND_DIR)/chain_bad/.patched > $(MEND_DIR)/chain_bad.log 2>&1; then \
	  echo "mend-chain-bad: B0's released patch applied to the mended sources"; exit 1; fi
	@echo "mend-chain-bad: B0's released patch on the mended sources fails as it must ($$(grep -m 1 'does not apply' $(MEND_DIR)/chain_bad.log))"

$(MEND_DIR)/chain_bad/.patched: $(MEND_E0_PATCHES)
	$(call e0_tree,$(MEND_DIR)/chain_bad,$(subst b0/rtl.patch,repairs/b0_rtl_released.patch,$(MEND_E0_PATCHES)),mended)

# the repair bench's runs on A1's two steps and on B0's, C1's and D0's sources, which hold the same units at the
# same tick; C0 is built from B0's sources
mend-revisions: mend-a1 mend-b0 mend-c1 mend-d0

mend-a1: $(foreach step,$(A1_STEPS),mend-a1-$(step))

mend-a1-%: $(A1_DIR)/%/.patched
	$(call mend_build,$(A1_DIR)/$*,repairs_tb,$(MEND_DIR)/repairs_a1_$*,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_pass,$(MEND_DIR)/repairs_a1_$*,$(MEND_RUNS))

mend-b0: $(B0_DIR)/.patched
	$(call mend_build,$(B0_DIR),repairs_tb,$(MEND_DIR)/repairs_b0,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_pass,$(MEND_DIR)/repairs_b0,$(MEND_RUNS))

mend-c1: $(C1_DIR)/.patched
	$(call mend_build,$(C1_DIR),repairs_tb,$(MEND_DIR)/repairs_c1,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_pass,$(MEND_DIR)/repairs_c1,$(MEND_RUNS))

mend-d0: $(D0_DIR)/.patched
	$(call mend_build,$(D0_DIR),repairs_tb,$(MEND_DIR)/repairs_d0,-GLANES=28 -GTICK=12,tests/repairs_tb.sv,$(MEND_D0_MACROS))
	$(call repairs_pass,$(MEND_DIR)/repairs_d0,$(MEND_RUNS))

# The bench run mend of the project's testbench fails on A0's sources as released: a copy of the sources with
# the mend taken off and the bench patch put on
MEND_BENCH_BAD := $(MEND_DIR)/released_bench

$(MEND_BENCH_BAD)/.patched: $(A1_INPUTS) $(MEND_PATCH) $(MEND_BENCH_PATCH)
	rm -rf $(MEND_BENCH_BAD)
	mkdir -p $(MEND_BENCH_BAD)
	cp -r $(A1_SOURCES) $(MEND_BENCH_BAD)/
	find $(MEND_BENCH_BAD) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(MEND_BENCH_BAD) -p1 -R --fuzz=0 --no-backup-if-mismatch -s < $(MEND_PATCH)
	test ! -e $(MEND_BENCH_BAD)/rtl/grid_search.sv
	patch -d $(MEND_BENCH_BAD) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $(MEND_BENCH_PATCH)
	touch $@

.PHONY: mend-bench-bad

mend-bench-bad: $(MEND_BENCH_BAD)/.patched
	@$(MAKE) --no-print-directory -C $(MEND_BENCH_BAD) -f tb/bench.mk bench-build BENCH_DIR=bench
	@$(MEND_BENCH_BAD)/bench/obj/bench +test=mend +period_ns=0.678168 > $(MEND_BENCH_BAD)/bench/mend.log 2>&1 || true
	@grep -q '^BENCH FAIL' $(MEND_BENCH_BAD)/bench/mend.log \
	  || { echo "mend-bench-bad: the bench run mend did not fail on A0's sources as released"; exit 1; }
	@echo "bench run mend on A0's sources as released fails as it must ($$(grep -m 1 '^BENCH FAIL' $(MEND_BENCH_BAD)/bench/mend.log))"
