# The three RTL repairs and the catch-up mend for revisions A0 to D0, on trial: A0's sources with
# repairs/a0_mend.patch (readys gated by the synchronized reset, the tracker's pipelined take, one catch-up
# search shared by the three grids, keep flags, and four pending slots shared by a store's banks with the
# writer's word read as a fifth). None of this is in A0's build, its layout or CI; make mend runs the trial
# benches at a tick of 12 and 28 lanes, and checks that the rebased patches of B0 and E0 keep E0's sources
# (record of run 32).

MEND_DIR := build/mend
MEND_TREE := $(MEND_DIR)/a0
MEND_PATCH := repairs/a0_mend.patch
MEND_PERIOD := +period_ns=0.678168
MEND_A0_MACROS := tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv
MEND_SEEDS ?= 1 2 3 4

# The three grids share one search, lowest victim first, so a grid's catch-up may wait for other searches:
# the one running at its edge, those of lower victims and a lower victim's second search when its first
# landed in a symbol already ended, three of up to 51 cycles each. The contention runs move each figure of
# the catch-up rule that a waiting search delays by MEND_WAIT cycles, for every victim.
MEND_WAIT ?= 160
MEND_CONTEND := +contend +wait=$(MEND_WAIT) +wait_nr=$(MEND_WAIT) +wait_margin=$(MEND_WAIT)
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
  grid_step_all:+test=grid_step_all+wait=$(MEND_WAIT)+wait_nr=$(MEND_WAIT) \
  grid_step_all_stale:+test=grid_step_all+stale+wait=$(MEND_WAIT)+wait_nr=$(MEND_WAIT) \
  $(MEND_HOLD_RUNS)

# the faults of A0's released sources, past each threshold
MEND_BAD_RUNS := \
  ready_reset:+test=ready_reset \
  zero_windows:+test=zero_windows+k=3+timeline=cellular \
  forward_sync:+test=forward_sync+n=4+timeline=cellular \
  grid_step:+test=grid_step+due=32

$(MEND_TREE)/.patched: $(MEND_PATCH) $(wildcard rtl/*.sv) rtl/files.f
	rm -rf $(MEND_TREE)
	mkdir -p $(MEND_TREE)
	cp -r rtl tb $(MEND_TREE)/
	patch -d $(MEND_TREE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $(MEND_PATCH)
	touch $@

# build in the tree given: the bench file, its top, the folder and a -G setting
define mend_build
	@mkdir -p $(3)
	cd $(1) && $(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module $(2) $(4) --Mdir $(CURDIR)/$(3)/obj -o repairs $(addprefix -v ,$(BENCH_CELLS)) \
	  $(MEND_A0_MACROS) $$(sed -e 's/#.*//' rtl/files.f) tb/ring_master.sv $(CURDIR)/$(5) \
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

.PHONY: mend mend-test mend-bad mend-hold-bad mend-cosim mend-cosim-bad

# the repair bench's runs at A0's core period
mend-test mend-bad mend-hold-bad: REPAIRS_PERIOD := $(MEND_PERIOD)

mend: mend-test mend-bad mend-cosim mend-cosim-bad mend-chain mend-chain-bad

mend-test: $(MEND_TREE)/.patched $(MEND_DIR)/grid_catchup_tb.sv
	$(call mend_build,$(MEND_TREE),repairs_tb,$(MEND_DIR)/repairs,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_pass,$(MEND_DIR)/repairs,$(MEND_RUNS))
	$(call mend_build,$(MEND_TREE),grid_catchup_tb,$(MEND_DIR)/catchup,,$(MEND_DIR)/grid_catchup_tb.sv)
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
	  then echo "mend catch-up seed $$seed with the three grids searching, wait $(MEND_WAIT): pass"; \
	  else grep -m 5 'ERROR\|CATCHUP FAIL\|%Error' $(MEND_DIR)/catchup/contend$$seed.log; \
	    echo "mend catch-up seed $$seed with the three grids searching: FAIL"; exit 1; fi; done
	@$(MEND_DIR)/catchup/obj/repairs +seed=1 +contend +wait=0 +wait_nr=0 +wait_margin=$(MEND_WAIT) $(MEND_PERIOD) \
	  > $(MEND_DIR)/catchup/contend_nowait.log 2>&1; \
	  grep -q '^CATCHUP FAIL' $(MEND_DIR)/catchup/contend_nowait.log \
	  || { echo "mend: the three grids searching with no wait allowed did not fail"; exit 1; }
	@echo "the three grids searching with no wait allowed fail as they must ($$(grep -m 1 '^CATCHUP FAIL' $(MEND_DIR)/catchup/contend_nowait.log))"

# A0's released sources fail the same runs past each fault's threshold, and the catch-up bench
mend-bad: $(MEND_DIR)/grid_catchup_tb.sv mend-hold-bad
	$(call mend_build,.,repairs_tb,$(MEND_DIR)/repairs_before,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_fail,$(MEND_DIR)/repairs_before,$(MEND_BAD_RUNS))
	$(call mend_build,.,grid_catchup_tb,$(MEND_DIR)/catchup_before,,$(MEND_DIR)/grid_catchup_tb.sv)
	@$(MEND_DIR)/catchup_before/obj/repairs +seed=1 +light $(MEND_PERIOD) > $(MEND_DIR)/catchup_before/seed1.log 2>&1; \
	  grep -q '^CATCHUP FAIL' $(MEND_DIR)/catchup_before/seed1.log \
	  || { echo "catch-up bench on A0's released sources: no failure"; exit 1; }
	@echo "catch-up bench on A0's released sources fails as it must ($$(grep -m 1 '^CATCHUP FAIL' $(MEND_DIR)/catchup_before/seed1.log))"

# The mended A0 without the store's hold of the LLR input, from the same sources: the ready ignores the
# holding stores, and the hold runs must fail.
MEND_NOHOLD_TREE := $(MEND_DIR)/nohold

$(MEND_NOHOLD_TREE)/.patched: $(MEND_PATCH) $(wildcard rtl/*.sv) rtl/files.f
	rm -rf $(MEND_NOHOLD_TREE)
	mkdir -p $(MEND_NOHOLD_TREE)
	cp -r rtl tb $(MEND_NOHOLD_TREE)/
	patch -d $(MEND_NOHOLD_TREE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $(MEND_PATCH)
	sed -i -e 's/ready_q <= !(|store_clearing) && !(|store_holding);/ready_q <= !(|store_clearing);/' \
	  $(MEND_NOHOLD_TREE)/rtl/llr_lookup.sv
	grep -q 'ready_q <= !(|store_clearing);$$' $(MEND_NOHOLD_TREE)/rtl/llr_lookup.sv \
	  && ! grep -q 'store_holding);' $(MEND_NOHOLD_TREE)/rtl/llr_lookup.sv \
	  || { echo "mend: the hold was not taken off the ready"; exit 1; }
	touch $@

mend-hold-bad: $(MEND_NOHOLD_TREE)/.patched
	$(call mend_build,$(MEND_NOHOLD_TREE),repairs_tb,$(MEND_DIR)/repairs_nohold,-GLANES=28 -GTICK=12,tests/repairs_tb.sv)
	$(call repairs_fail,$(MEND_DIR)/repairs_nohold,$(MEND_HOLD_RUNS))

# The shared search against E0's own, on one grid (tests/search_cosim_tb.sv): E0's symbol timer, renamed.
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

mend-cosim: $(MEND_TREE)/.patched $(MEND_DIR)/symbol_timer_ref.sv
	$(call mend_cosim,$(MEND_TREE)/rtl,$(MEND_DIR)/cosim)
	@for seed in $(MEND_SEEDS); do \
	  $(MEND_DIR)/cosim/obj/cosim +seed=$$seed > $(MEND_DIR)/cosim/seed$$seed.log 2>&1; \
	  if grep -q '^SEARCH COSIM PASS' $(MEND_DIR)/cosim/seed$$seed.log; \
	  then echo "mend search co-simulation seed $$seed: $$(grep -m 1 '^SEARCH COSIM' $(MEND_DIR)/cosim/seed$$seed.log)"; \
	  else grep -m 5 'MISMATCH\|SEARCH COSIM\|%Error' $(MEND_DIR)/cosim/seed$$seed.log; \
	    echo "mend search co-simulation seed $$seed: FAIL"; exit 1; fi; done

# a search that halves a stride with the wrong carry of its doubling must fail
mend-cosim-bad: $(MEND_TREE)/.patched $(MEND_DIR)/symbol_timer_ref.sv
	@mkdir -p $(MEND_DIR)/cosim_bad/rtl
	cp $(MEND_TREE)/rtl/symbol_timer.sv $(MEND_DIR)/cosim_bad/rtl/
	sed -e "s/- {33'd0, stack_fraction\[0\]};/- {33'd0, stack_fraction[1]};/" $(MEND_TREE)/rtl/grid_search.sv \
	  > $(MEND_DIR)/cosim_bad/rtl/grid_search.sv
	! cmp -s $(MEND_TREE)/rtl/grid_search.sv $(MEND_DIR)/cosim_bad/rtl/grid_search.sv \
	  || { echo "mend: the damaged search equals the search"; exit 1; }
	$(call mend_cosim,$(MEND_DIR)/cosim_bad/rtl,$(MEND_DIR)/cosim_bad)
	@$(MEND_DIR)/cosim_bad/obj/cosim +seed=1 > $(MEND_DIR)/cosim_bad/seed1.log 2>&1; \
	  grep -q '^SEARCH COSIM FAIL' $(MEND_DIR)/cosim_bad/seed1.log \
	  || { echo "mend: the damaged search passed the co-simulation"; exit 1; }
	@echo "damaged search fails the co-simulation as it must ($$(grep -m 1 '^SEARCH COSIM' $(MEND_DIR)/cosim_bad/seed1.log))"

# Adoption, checked ahead: A0's sources with the mend, A1's patches, B0's patch rebased onto them
# (repairs/b0_rtl.patch: its window tracker hunks merged with the mend's), C1's and D0's patches, and E0's
# own RTL patch taken from D0 so mended to E0's sources (repairs/e0_rtl.patch), then E0's model, bench and
# design patches and the bench hunks of its repair, catch-up and input hold patches, must give E0's sources,
# bench, model and design file exactly, so that E0 keeps the layout that run 35 signs off. Both rebased
# patches are written by scripts/unified_diff.py: repairs/e0_rtl.patch as
# "unified_diff.py MENDED_D0_TREE build/e0 rtl e0/rtl.patch".
MEND_CHAIN_DIR := $(MEND_DIR)/chain
MEND_B0_PATCHES := $(A1_PATCHES_change_2) repairs/b0_rtl.patch $(filter-out b0/rtl.patch,$(wildcard $(patsubst %,b0/%.patch,$(A1_KINDS))))
MEND_D0_PATCHES := $(MEND_B0_PATCHES) $(wildcard $(patsubst %,c1/%.patch,$(A1_KINDS))) \
  $(wildcard $(patsubst %,d0/%.patch,$(A1_KINDS)))
MEND_E0_PATCHES := repairs/a0_mend.patch $(MEND_D0_PATCHES) repairs/e0_rtl.patch \
  $(filter-out e0/rtl.patch,$(wildcard $(patsubst %,e0/%.patch,$(A1_KINDS)))) \
  $(MEND_DIR)/e0_repair_bench.patch $(MEND_DIR)/e0_catchup_bench.patch $(MEND_DIR)/e0_store_hold_bench.patch

# the hunks of a patch that do not touch rtl/
$(MEND_DIR)/e0_%_bench.patch: e0/%.patch
	@mkdir -p $(MEND_DIR)
	awk '/^--- (a\/|\/dev\/null)/ { getline next_line; keep = (next_line !~ /^\+\+\+ b\/rtl\//); \
	  if (keep) { print; print next_line }; next } keep' $< > $@

# D0 with the mend, from which E0's own RTL patch is written again when the mend changes (make mend-e0-patch)
$(MEND_DIR)/d0/.patched: repairs/a0_mend.patch $(MEND_D0_PATCHES) $(A1_INPUTS) $(D0_MACRO_MODELS)
	$(call e0_tree,$(MEND_DIR)/d0,repairs/a0_mend.patch $(MEND_D0_PATCHES))

.PHONY: mend-e0-patch

mend-e0-patch: $(MEND_DIR)/d0/.patched $(E0_DIR)/.patched
	$(PYTHON) scripts/unified_diff.py $(MEND_DIR)/d0 $(E0_DIR) rtl e0/rtl.patch > repairs/e0_rtl.patch

.PHONY: mend-chain

mend-chain: $(E0_DIR)/.patched $(MEND_E0_PATCHES)
	$(call e0_tree,$(MEND_CHAIN_DIR),$(MEND_E0_PATCHES))
	@for part in rtl tb model tests design.json; do \
	  diff -r -x __pycache__ -x .patched $(MEND_CHAIN_DIR)/$$part $(E0_DIR)/$$part > /dev/null \
	    || { echo "mend-chain: $$part differs from E0's"; exit 1; }; done
	@echo "mend-chain: A0 mended, then B0's, C1's, D0's and E0's patches as rebased, gives E0's sources exactly"

# B0's released patch does not apply to A1's mended sources, so the chain needs the rebased one
.PHONY: mend-chain-bad

mend-chain-bad: $(MEND_E0_PATCHES)
	@if $(MAKE) --no-print-directory $(MEND_DIR)/chain_bad/.patched > $(MEND_DIR)/chain_bad.log 2>&1; then \
	  echo "mend-chain-bad: B0's released patch applied to the mended sources"; exit 1; fi
	@echo "mend-chain-bad: B0's released patch on the mended sources fails as it must ($$(grep -m 1 'does not apply' $(MEND_DIR)/chain_bad.log))"

$(MEND_DIR)/chain_bad/.patched: $(MEND_E0_PATCHES)
	$(call e0_tree,$(MEND_DIR)/chain_bad,$(subst repairs/b0_rtl.patch,b0/rtl.patch,$(MEND_E0_PATCHES)))
