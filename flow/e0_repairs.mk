# repair bench: ready at reset assertion, windows behind dropped entries, marks after the grid steps
# Its runs pass on E0's sources and fail on them without e0/repair.patch.

REPAIRS_BENCH := tests/repairs_tb.sv
REPAIRS_DIR := build/e0_repairs
REPAIRS_BEFORE_DIR := build/e0_repairs_before
REPAIRS_PERIOD := +period_ns=0.581287

# limits of the interface specification, sections Window tracker and Symbol grids
REPAIRS_KMAX ?= 14
REPAIRS_NMAX ?= 5
REPAIRS_NMAX_LATER ?= 12
# grid_step: the sync is sampled 281 cycles before the counter first shows B(513), symbol 512 lies 511 symbols
# past the one shown at the sync and one symbol end is shown, so it is final after 511 + 7 + 3 free cycles;
# the bench sends no beat before its due cycle, which is thus 241 cycles after B(513). grid_reenable: final
# 32 cycles after the end is shown, as without a catch-up.
REPAIRS_GRID_DUE ?= 241
REPAIRS_REENABLE_DUE ?= 32

# name, then plusargs; the runs on E0's sources
REPAIRS_RUNS := \
  ready_reset:+test=ready_reset \
  zero_windows:+test=zero_windows+kmax=$(REPAIRS_KMAX) \
  zero_windows_connectivity:+test=zero_windows+kmax=$(REPAIRS_KMAX)+timeline=4 \
  forward_sync:+test=forward_sync+nmax=$(REPAIRS_NMAX) \
  forward_sync_later:+test=forward_sync+nmax=$(REPAIRS_NMAX_LATER)+w_start=2 \
  grid_step:+test=grid_step+due=$(REPAIRS_GRID_DUE) \
  grid_reenable:+test=grid_reenable+due=$(REPAIRS_REENABLE_DUE)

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

.PHONY: e0-repairs e0-repairs-test e0-repairs-bad e0-grid-catchup e0-grid-catchup-bad

# every repair bench run and its bad input
e0-repairs: e0-repairs-test e0-repairs-bad e0-grid-catchup e0-grid-catchup-bad

# every run at 28 lanes, and the ready and window runs at 4
e0-repairs-test: $(E0_DIR)/.patched
	$(call repairs_build,$(E0_DIR),$(REPAIRS_DIR)/lanes28,28)
	$(call repairs_pass,$(REPAIRS_DIR)/lanes28,$(REPAIRS_RUNS))
	$(call repairs_build,$(E0_DIR),$(REPAIRS_DIR)/lanes4,4)
	$(call repairs_pass,$(REPAIRS_DIR)/lanes4,$(wordlist 1,4,$(REPAIRS_RUNS)))

e0-repairs-bad: $(E0_BEFORE_DIR)/.patched
	$(call repairs_build,$(E0_BEFORE_DIR),$(REPAIRS_BEFORE_DIR),28)
	$(call repairs_fail,$(REPAIRS_BEFORE_DIR),$(REPAIRS_BAD_RUNS))

# the catch-up rule of the interface specification, section Marks, against random and aimed beats: each seed
# runs 40 catch-ups and checks every beat after its symbol's finality by the rule; with 6 in place of the rule's
# 7 free cycles the same run must fail
CATCHUP_BENCH := tests/grid_catchup_tb.sv
CATCHUP_DIR := build/e0_repairs/catchup
CATCHUP_SEEDS ?= 1 2

$(CATCHUP_DIR)/obj/repairs: $(E0_DIR)/.patched $(CATCHUP_BENCH)
	$(call repairs_build,$(E0_DIR),$(CATCHUP_DIR),,grid_catchup_tb,$(CATCHUP_BENCH))

e0-grid-catchup: $(CATCHUP_DIR)/obj/repairs
	@for seed in $(CATCHUP_SEEDS); do \
	  $(CATCHUP_DIR)/obj/repairs +seed=$$seed $(REPAIRS_PERIOD) > $(CATCHUP_DIR)/seed$$seed.log 2>&1; \
	  if grep -q '^CATCHUP PASS' $(CATCHUP_DIR)/seed$$seed.log && ! grep -q 'CATCHUP FAIL\|%Error' $(CATCHUP_DIR)/seed$$seed.log; \
	  then echo "catch-up seed $$seed: pass, $$(grep -m 1 'beats checked' $(CATCHUP_DIR)/seed$$seed.log)"; \
	  else grep -m 5 'ERROR\|CATCHUP FAIL\|%Error' $(CATCHUP_DIR)/seed$$seed.log; \
	    echo "catch-up seed $$seed: FAIL, see $(CATCHUP_DIR)/seed$$seed.log"; exit 1; fi; done

e0-grid-catchup-bad: $(CATCHUP_DIR)/obj/repairs
	@$(CATCHUP_DIR)/obj/repairs +seed=1 +rule_base=6 $(REPAIRS_PERIOD) > $(CATCHUP_DIR)/bad.log 2>&1; \
	  grep -q '^CATCHUP FAIL' $(CATCHUP_DIR)/bad.log \
	  || { echo "catch-up with 6 free cycles: no failure, see $(CATCHUP_DIR)/bad.log"; exit 1; }
	@echo "catch-up with 6 free cycles in place of 7 fails as it must ($$(grep -m 1 '^CATCHUP FAIL' $(CATCHUP_DIR)/bad.log))"
