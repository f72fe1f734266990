# repair bench: ready at reset assertion, windows behind dropped entries, marks after the grid steps, and
# more words of one parity than a bank's pending slots hold
# Its runs pass on E0's sources and fail on them without e0/repair.patch, e0/catchup.patch or
# e0/store_hold.patch, the one that each needs.

REPAIRS_BENCH := tests/repairs_tb.sv
REPAIRS_DIR := build/e0_repairs
REPAIRS_BEFORE_DIR := build/e0_repairs_before
REPAIRS_PERIOD := +period_ns=0.581287

# limits of the interface specification, sections Window tracker and Symbol grids
REPAIRS_KMAX ?= 14
REPAIRS_NMAX ?= 5
REPAIRS_NMAX_LATER ?= 12
# grid_step: symbol 512, whose end the counter shows after the catch-up that the sync to B(513)-20 starts, is
# final 32 cycles after the counter first shows B(513), as without a catch-up. grid_reenable: the same 32 cycles
# after B'(401); grid_reenable_past enables with B0' in the past, so the grid catches up over symbols 0 to 399
# while the counter is in symbol 400.
REPAIRS_GRID_DUE ?= 32
REPAIRS_REENABLE_DUE ?= 32

# the catch-up runs and the held read of the mask store's banks, at 28 and 4 lanes
REPAIRS_CATCHUP_RUNS := \
  grid_reenable_past:+test=grid_reenable_past+due=$(REPAIRS_REENABLE_DUE) \
  held_read:+test=held_read

# Syncs that end even symbols early while beats of the victim name them in every cycle but one in 4,000: the
# mask store must hold the LLR input to write its pending words, three cycles in a row at most.
REPAIRS_HOLD_RUNS := \
  close_catchups:+test=close_catchups \
  inner_syncs:+test=inner_syncs

# name, then plusargs; the runs on E0's sources
REPAIRS_RUNS := \
  ready_reset:+test=ready_reset \
  zero_windows:+test=zero_windows+kmax=$(REPAIRS_KMAX) \
  zero_windows_connectivity:+test=zero_windows+kmax=$(REPAIRS_KMAX)+timeline=4 \
  forward_sync:+test=forward_sync+nmax=$(REPAIRS_NMAX) \
  forward_sync_later:+test=forward_sync+nmax=$(REPAIRS_NMAX_LATER)+w_start=2 \
  grid_step:+test=grid_step+due=$(REPAIRS_GRID_DUE) \
  grid_reenable:+test=grid_reenable+due=$(REPAIRS_REENABLE_DUE) \
  $(REPAIRS_CATCHUP_RUNS) \
  $(REPAIRS_HOLD_RUNS)

# the same inputs past each fault's threshold before the repair
REPAIRS_BAD_RUNS := \
  ready_reset:+test=ready_reset \
  zero_windows:+test=zero_windows+k=3 \
  forward_sync:+test=forward_sync+n=4 \
  grid_step:+test=grid_step+due=$(REPAIRS_GRID_DUE) \
  grid_reenable:+test=grid_reenable+due=$(REPAIRS_REENABLE_DUE)

# build in the source tree given, for the lane count given; the top and its file are the repair bench's unless
# named
define repairs_build
	@mkdir -p $(2)
	cd $(1) && $(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module $(or $(4),repairs_tb) $(if $(4),,-GLANES=$(3)) --Mdir $(CURDIR)/$(2)/obj -o repairs \
	  $(addprefix -v ,$(BENCH_CELLS)) tb/macros/fakeregfile_128x64.sv tb/macros/fakeram_256x64.sv \
	  tb/macros/fakeram7_256x32.sv $$(sed -e 's/#.*//' rtl/files.f) tb/ring_master.sv \
	  $(CURDIR)/$(or $(5),$(REPAIRS_BENCH)) > $(CURDIR)/$(2)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(CURDIR)/$(2)/build.log; exit 1; }
endef

# a run passes on its own REPAIRS PASS line without an error report, and fails on its REPAIRS FAIL line
define repairs_pass
	@for run in $(2); do name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  $(1)/obj/repairs $$args $(REPAIRS_PERIOD) > $(1)/$$name.log 2>&1; \
	  if grep -q "^REPAIRS PASS" $(1)/$$name.log && ! grep -q 'REPAIRS FAIL\|%Error' $(1)/$$name.log; then \
	    echo "repairs $$name: pass"; else grep -m 5 'ERROR\|REPAIRS FAIL\|%Error' $(1)/$$name.log; \
	    echo "repairs $$name: FAIL, see $(1)/$$name.log"; exit 1; fi; done
endef

define repairs_fail
	@for run in $(2); do name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  $(1)/obj/repairs $$args $(REPAIRS_PERIOD) > $(1)/$$name.log 2>&1; \
	  if grep -q "^REPAIRS FAIL $$name\b" $(1)/$$name.log; then \
	    echo "repairs $$name before the repair: fails as it must ($$(grep -m 1 '^REPAIRS FAIL' $(1)/$$name.log))"; \
	  else echo "repairs $$name: no failure before the repair, see $(1)/$$name.log"; exit 1; fi; done
endef

.PHONY: e0-repairs e0-repairs-test e0-repairs-bad e0-grid-catchup e0-grid-catchup-bad e0-catchup-bad e0-hold-bad

# every repair bench run and its bad input
e0-repairs: e0-repairs-test e0-repairs-bad e0-grid-catchup e0-grid-catchup-bad e0-catchup-bad e0-hold-bad

# every run at 28 lanes, and the ready, window, catch-up and hold runs at 4
e0-repairs-test: $(E0_DIR)/.patched
	$(call repairs_build,$(E0_DIR),$(REPAIRS_DIR)/lanes28,28)
	$(call repairs_pass,$(REPAIRS_DIR)/lanes28,$(REPAIRS_RUNS))
	$(call repairs_build,$(E0_DIR),$(REPAIRS_DIR)/lanes4,4)
	$(call repairs_pass,$(REPAIRS_DIR)/lanes4,$(wordlist 1,4,$(REPAIRS_RUNS)) $(REPAIRS_CATCHUP_RUNS) $(REPAIRS_HOLD_RUNS))

e0-repairs-bad: $(E0_BEFORE_DIR)/.patched
	$(call repairs_build,$(E0_BEFORE_DIR),$(REPAIRS_BEFORE_DIR),28)
	$(call repairs_fail,$(REPAIRS_BEFORE_DIR),$(REPAIRS_BAD_RUNS))

# The catch-up rule of the interface specification, section Marks: each seed runs 30 episodes on each of six
# grids (L=256 and the table's NR, LTE and Wi-Fi grids): short and long jumps, groups of syncs under 96 cycles
# apart and enables with B0 in the past, each 16,384 or more cycles after the edge before, pairs of catch-ups
# 160 to 16,383 cycles apart, and chains of four to six catch-ups 160 or more cycles apart that leave symbols
# of one parity. Every beat sampled after its symbol's finality is checked, after every catch-up alike.
# Stepped-over symbols read keep from n+48 (n+192 after a group), ended symbols their own codes from 32 cycles
# after their end, the symbol that held the counter its own marks from n+48, and ticks shown from n+80 (n+224)
# on are marked. Beats wait while llr_in_tready is low, which may last three cycles at most.
# CATCHUP_FLAGS=+light leaves out the dense stretches (a beat of the victim in every cycle but one in 4,096)
# and aimed beats. With stepped-over symbols checked from n+20 the mended tree must fail, and without the mend
# the bench and two repair runs must fail. Without the mask stores' hold the chains finish more words of one
# parity than a bank's slots hold, and the bench and the hold runs must fail.
CATCHUP_BENCH := tests/grid_catchup_tb.sv
CATCHUP_DIR := build/e0_repairs/catchup
CATCHUP_BEFORE_DIR := build/e0_repairs/catchup_before
CATCHUP_REPAIRS_BEFORE_DIR := build/e0_repairs/catchup_repairs_before
CATCHUP_SEEDS ?= 1 2 3 4
CATCHUP_FLAGS ?=

$(CATCHUP_DIR)/obj/repairs: $(E0_DIR)/.patched $(CATCHUP_BENCH)
	$(call repairs_build,$(E0_DIR),$(CATCHUP_DIR),,grid_catchup_tb,$(CATCHUP_BENCH))

e0-grid-catchup: $(CATCHUP_DIR)/obj/repairs
	@for seed in $(CATCHUP_SEEDS); do \
	  $(CATCHUP_DIR)/obj/repairs +seed=$$seed $(CATCHUP_FLAGS) $(REPAIRS_PERIOD) > $(CATCHUP_DIR)/seed$$seed.log 2>&1; \
	  if grep -q '^CATCHUP PASS' $(CATCHUP_DIR)/seed$$seed.log && ! grep -q 'CATCHUP FAIL\|%Error' $(CATCHUP_DIR)/seed$$seed.log; \
	  then echo "catch-up seed $$seed: pass, $$(grep -m 1 'beats checked' $(CATCHUP_DIR)/seed$$seed.log)"; \
	  else grep -m 5 'ERROR\|CATCHUP FAIL\|%Error' $(CATCHUP_DIR)/seed$$seed.log; \
	    echo "catch-up seed $$seed: FAIL, see $(CATCHUP_DIR)/seed$$seed.log"; exit 1; fi; done

e0-grid-catchup-bad: $(CATCHUP_DIR)/obj/repairs
	@$(CATCHUP_DIR)/obj/repairs +seed=1 +light +due_step=20 $(REPAIRS_PERIOD) > $(CATCHUP_DIR)/bad.log 2>&1; \
	  grep -q '^CATCHUP FAIL' $(CATCHUP_DIR)/bad.log \
	  || { echo "catch-up with stepped-over symbols due at n+20: no failure, see $(CATCHUP_DIR)/bad.log"; exit 1; }
	@echo "catch-up with stepped-over symbols due at n+20 in place of n+48 fails as it must ($$(grep -m 1 '^CATCHUP FAIL' $(CATCHUP_DIR)/bad.log))"

# E0 without the catch-up's mend: grid_step, grid_reenable_past, held_read and the catch-up bench must fail
e0-catchup-bad: $(E0_CATCHUP_BEFORE_DIR)/.patched
	$(call repairs_build,$(E0_CATCHUP_BEFORE_DIR),$(CATCHUP_REPAIRS_BEFORE_DIR),28)
	$(call repairs_fail,$(CATCHUP_REPAIRS_BEFORE_DIR),grid_step:+test=grid_step+due=$(REPAIRS_GRID_DUE) $(REPAIRS_CATCHUP_RUNS))
	$(call repairs_build,$(E0_CATCHUP_BEFORE_DIR),$(CATCHUP_BEFORE_DIR),,grid_catchup_tb,$(CATCHUP_BENCH))
	@$(CATCHUP_BEFORE_DIR)/obj/repairs +seed=1 +light $(REPAIRS_PERIOD) > $(CATCHUP_BEFORE_DIR)/seed1.log 2>&1; \
	  grep -q '^CATCHUP FAIL' $(CATCHUP_BEFORE_DIR)/seed1.log \
	  || { echo "catch-up bench without the mend: no failure, see $(CATCHUP_BEFORE_DIR)/seed1.log"; exit 1; }
	@echo "catch-up bench without the mend fails as it must ($$(grep -m 1 '^CATCHUP FAIL' $(CATCHUP_BEFORE_DIR)/seed1.log))"

# E0 without the mask stores' hold of the LLR input: the hold runs and the catch-up bench must fail
REPAIRS_HOLD_BEFORE_DIR := build/e0_repairs/hold_before
CATCHUP_HOLD_BEFORE_DIR := build/e0_repairs/catchup_hold_before

e0-hold-bad: $(E0_HOLD_BEFORE_DIR)/.patched
	$(call repairs_build,$(E0_HOLD_BEFORE_DIR),$(REPAIRS_HOLD_BEFORE_DIR),28)
	$(call repairs_fail,$(REPAIRS_HOLD_BEFORE_DIR),$(REPAIRS_HOLD_RUNS))
	$(call repairs_build,$(E0_HOLD_BEFORE_DIR),$(CATCHUP_HOLD_BEFORE_DIR),,grid_catchup_tb,$(CATCHUP_BENCH))
	@$(CATCHUP_HOLD_BEFORE_DIR)/obj/repairs +seed=1 $(REPAIRS_PERIOD) > $(CATCHUP_HOLD_BEFORE_DIR)/seed1.log 2>&1; \
	  grep -q '^CATCHUP FAIL' $(CATCHUP_HOLD_BEFORE_DIR)/seed1.log \
	  || { echo "catch-up bench without the hold: no failure, see $(CATCHUP_HOLD_BEFORE_DIR)/seed1.log"; exit 1; }
	@echo "catch-up bench without the hold fails as it must ($$(grep -m 1 '^CATCHUP FAIL' $(CATCHUP_HOLD_BEFORE_DIR)/seed1.log))"
