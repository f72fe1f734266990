# Directed runs of the design review's findings DR-H1 and DR-H5 on the repair bench (tests/repairs_tb.sv), on A0's
# mended sources at a tick of 12 and on E0's sources at a tick of 14. Both are listed misses: make review-runs
# fails, and CI does not run it.
# landing_one_tick and landing_marked (DR-H1): a catch-up that lands 1 to 7 ticks (E0 1 to 6) before the landing
# symbol's end, then a second sync under 96 cycles after the first once that symbol has ended. The group's rule
# steps the landing symbol over, so its beats must read keep from n2+192. The cases with one sync check that the
# landing symbol keeps its word from 32 cycles after its end.
# clear_enable and clear_enable_short (DR-H5): a grid enabled while the mask stores are cleared after a core
# reset, with syncs inside symbols that end each symbol 3 or 2 ticks after it starts, started at each sixth cycle
# from r+10T+10 to r+258; every symbol must read its marks from 32 cycles after its end.

REVIEW_DIR := build/review

REVIEW_RUNS := \
  landing_one_tick:+test=landing_group+land=1 \
  landing_marked:+test=landing_group+land_from=2+watchdog=2000000 \
  clear_enable:+test=clear_enable+sweep_last=258 \
  clear_enable_short:+test=clear_enable+left=1+sweep_last=258

# the same grid enabled once the stores are cleared, which must pass
REVIEW_CONTROL_RUNS := \
  clear_after_clear:+test=clear_enable+after_clear+left=1

# bad inputs: the landing symbol with one sync checked from 2 cycles after its end, and the symbols of the grid
# enabled after the clear checked from 2 cycles after their ends, where their words are not yet written
REVIEW_BAD_RUNS := \
  landing_early:+test=landing_group+land=2+gap=0+end_due=2 \
  clear_after_clear_early:+test=clear_enable+after_clear+left=1+due=2

# each run's findings for victim 0 that are not all on time, and its verdict; the target fails after its last
# run if one failed
REVIEW_LINES := '^landing_group victim 0.*: every beat\|symbols by finality.*\(late\|not final\)\|^REPAIRS '

# folder of the logs, runs, period, and the command if not the folder's Verilator build
define review_pass
	@mkdir -p $(1)
	@failed=0; for run in $(2); do name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  start=$$(date +%s); $(or $(4),$(1)/obj/repairs) $$args $(3) > $(1)/$$name.log 2>&1; \
	  grep $(REVIEW_LINES) $(1)/$$name.log | sed -e 's/^/  /'; \
	  if grep -q "^REPAIRS PASS" $(1)/$$name.log && ! grep -q 'REPAIRS FAIL\|%Error' $(1)/$$name.log; then \
	    echo "review $$name: pass ($$(( $$(date +%s) - start )) s)"; \
	  else echo "review $$name: FAIL ($$(( $$(date +%s) - start )) s), see $(1)/$$name.log"; failed=1; fi; \
	  done; exit $$failed
endef

define review_fail
	@mkdir -p $(1)
	@for run in $(2); do name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  $(or $(4),$(1)/obj/repairs) $$args $(3) > $(1)/$$name.log 2>&1; \
	  if grep -q "^REPAIRS FAIL" $(1)/$$name.log; then \
	    echo "review $$name on a bad input: fails as it must ($$(grep -m 1 '^ERROR' $(1)/$$name.log | cut -c 1-160))"; \
	  else echo "review $$name on a bad input: no failure, see $(1)/$$name.log"; exit 1; fi; done
endef

.PHONY: review-runs review-a0 review-e0 review-checks review-checks-a0 review-checks-e0

review-runs: review-a0 review-e0

$(REVIEW_DIR)/a0/obj/repairs: $(REPAIRS_BENCH) $(wildcard rtl/*.sv) rtl/files.f
	$(call mend_build,.,repairs_tb,$(REVIEW_DIR)/a0,-GLANES=28 -GTICK=12,$(REPAIRS_BENCH))

$(REVIEW_DIR)/e0/obj/repairs: $(REPAIRS_BENCH) $(E0_DIR)/.patched
	$(call repairs_build,$(E0_DIR),$(REVIEW_DIR)/e0,28)

review-a0: $(REVIEW_DIR)/a0/obj/repairs
	$(call review_pass,$(REVIEW_DIR)/a0,$(REVIEW_RUNS),$(MEND_PERIOD))

review-e0: $(REVIEW_DIR)/e0/obj/repairs
	$(call review_pass,$(REVIEW_DIR)/e0,$(REVIEW_RUNS),$(REPAIRS_PERIOD))

# the checks pass where the rule holds and fail on the bad inputs
review-checks: review-checks-a0 review-checks-e0

review-checks-a0: $(REVIEW_DIR)/a0/obj/repairs
	$(call review_pass,$(REVIEW_DIR)/a0,$(REVIEW_CONTROL_RUNS),$(MEND_PERIOD))
	$(call review_fail,$(REVIEW_DIR)/a0,$(REVIEW_BAD_RUNS),$(MEND_PERIOD))

review-checks-e0: $(REVIEW_DIR)/e0/obj/repairs
	$(call review_pass,$(REVIEW_DIR)/e0,$(REVIEW_CONTROL_RUNS),$(REPAIRS_PERIOD))
	$(call review_fail,$(REVIEW_DIR)/e0,$(REVIEW_BAD_RUNS),$(REPAIRS_PERIOD))
