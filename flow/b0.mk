# revision B0: A0's RTL with A1's patches and B0's own, laid out anew in A0's slot

B0_DIR := build/b0
B0_CONFIG := signoff/mudanjiang_idc_b0.toml
B0_PATCHES := $(A1_PATCHES_change_2) $(wildcard $(patsubst %,b0/%.patch,$(A1_KINDS)))
B0_PIN_SOURCE := $(FLOW_BUILD)/final/$(DESIGN_TOP).def

# sources of the step change_2 of A1, then B0's patches; the cases are written again from the copy
$(B0_DIR)/.patched: $(A1_INPUTS) $(B0_PATCHES) $(MEND_EXTRAS)
	@rm -f $@
	@mkdir -p $(B0_DIR)
	@cd $(B0_DIR) && rm -rf $(A1_SOURCES)
	@cp -r $(A1_SOURCES) $(B0_DIR)/
	@find $(B0_DIR) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(B0_PATCHES); do \
	  echo "b0: $$patch"; \
	  patch -d $(B0_DIR) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(call mend_extras,$(B0_DIR))
	@cd $(B0_DIR) && $(PYTHON) tests/generate_cases.py > /dev/null
	@touch $@

# Synthesis leaves every register that an exception names without a clock gate. The crossing bounds name
# whole clocks' registers, so its copy of the constraints names the clocks instead, which bounds the same paths.
$(B0_DIR)/synthesis.sdc: constraints/func.sdc
	@mkdir -p $(B0_DIR)
	sed -e '/^set_\(max_delay\|false_path\) /s/\[all_registers -clock \([a-z_]*\)\]/[get_clocks \1]/g' $< > $@
	@test $$(diff $< $@ | grep -c '^>') = 8 || { echo "b0: 8 crossing bounds expected in $<"; exit 1; }

.PHONY: b0-sources b0-test b0-signoff-function b0-early

b0-sources: $(B0_DIR)/.patched

b0-test: $(B0_DIR)/.patched
	$(PYTHON) $(B0_DIR)/model/test_idc_model.py > $(B0_DIR)/model-test.log || { tail -n 5 $(B0_DIR)/model-test.log; exit 1; }
	$(MAKE) -C $(B0_DIR) -f tb/bench.mk bench BENCH_DIR=bench

b0-signoff-function: $(B0_DIR)/.patched
	signoff run $(B0_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_DIR)/b0_function

b0-early: b0-place
	signoff run $(B0_CONFIG) --early $(B0_DIR)/place/$(DESIGN_TOP).def --out $(SIGNOFF_DIR)/b0_early

# A0's own checks on B0's layout, then scan shift and the four-state reset run on its final netlist
B0_FINAL = $(B0_DIR)/final/$(DESIGN_TOP)

.PHONY: b0-own-checks b0-netlist-checks signoff-b0 b0-power

b0-own-checks: b0-final
	$(FLOORPLAN_CHECK) --def $(B0_DIR)/place/$(DESIGN_TOP).def
	$(FLOORPLAN_CHECK) --def $(B0_FINAL).def
	$(LAYOUT_CHECK) --def $(B0_FINAL).def
	$(CLOCK_SLEW) --def $(B0_FINAL).def --spef $(B0_FINAL).spef --mode func=constraints/func.sdc \
	  --mode shift=constraints/shift.sdc --corner SS --corner TT --corner FF --report $(B0_DIR)/final/clock_slew.txt
	python3 scripts/power_sources.py --def $(B0_FINAL).def --config flow/config.tcl --platform $(PLATFORM_DIR) \
	  --output $(B0_DIR)/final/power_sources.toml
	$(MAKE) b0-netlist-checks

b0-netlist-checks: b0-final
	$(MAKE) scan-shift reset-x-netlist SCAN_NETLIST=$(B0_FINAL).v SCAN_REPORT=$(B0_DIR)/cts/scan_chains.txt \
	  RESET_X_NETLIST=$(B0_FINAL).v CHECKS_DIR=build/checks/b0

signoff-b0: b0-sources b0-final $(FINAL_DEF)
	signoff run $(B0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/b0

# B0's power by cell class, unit and gate against A0's, from both sign-off runs
b0-power:
	$(MAKE) power-breakdown POWER_RUN=$(SIGNOFF_DIR)/b0 POWER_NETLIST=$(B0_FINAL).v POWER_LABEL=B0 \
	  POWER_COMPARE_RUN=$(SIGNOFF_DIR)/$(DESIGN_TOP) POWER_COMPARE_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v \
	  POWER_COMPARE_LABEL=A0 POWER_OUT=$(B0_DIR)/power
