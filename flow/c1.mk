# revision C1: B0's sources with C1's patches, a metal-only change of C0's routed layout

C1_DIR := build/c1
C1_CONFIG := signoff/mudanjiang_idc_c1.toml
C1_PATCHES := $(B0_PATCHES) $(wildcard $(patsubst %,c1/%.patch,$(A1_KINDS)))
C1_FINAL = $(C1_DIR)/final/$(DESIGN_TOP)

# B0's sources, then C1's patches; the cases are written again from the copy
$(C1_DIR)/.patched: $(A1_INPUTS) $(C1_PATCHES) $(MEND_EXTRAS)
	@rm -f $@
	@mkdir -p $(C1_DIR)
	@cd $(C1_DIR) && rm -rf $(A1_SOURCES)
	@cp -r $(A1_SOURCES) $(C1_DIR)/
	@find $(C1_DIR) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(C1_PATCHES); do \
	  echo "c1: $$patch"; \
	  patch -d $(C1_DIR) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(call mend_extras,$(C1_DIR),$(MEND_REPLACED_RUN))
	@cd $(C1_DIR) && $(PYTHON) tests/generate_cases.py > /dev/null
	@touch $@

.PHONY: c1-sources c1-test c1-signoff-function

c1-sources: $(C1_DIR)/.patched

c1-test: $(C1_DIR)/.patched
	$(PYTHON) $(C1_DIR)/model/test_idc_model.py > $(C1_DIR)/model-test.log || { tail -n 5 $(C1_DIR)/model-test.log; exit 1; }
	$(MAKE) -C $(C1_DIR) -f tb/bench.mk bench BENCH_DIR=bench

c1-bench-%: $(C1_DIR)/.patched
	$(MAKE) -C $(C1_DIR) -f tb/bench.mk bench-$* BENCH_DIR=bench

c1-signoff-function: $(C1_DIR)/.patched
	signoff run $(C1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_DIR)/c1_function

# GDS, own checks, the base-layer XOR against C0 and the sign-off
.PHONY: c1-gds c1-own-checks c1-netlist-checks c1-xor c1-early signoff-c1 c1-power

c1-gds: $(C1_FINAL).gds

$(C1_FINAL).gds: $(C1_FINAL).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --platform $(PLATFORM_DIR) --top $(DESIGN_TOP) --black-box $(MACROS) \
	  --output $@

# C0's checks on C1's layout; the spares that C1 uses are no longer free, and the free ones must still reach
# every point of the core
c1-own-checks: $(C1_FINAL).def $(C1_FINAL).spef
	$(C0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(C1_FINAL).def
	$(C0_CHECK_ENV) $(LAYOUT_CHECK) --def $(C1_FINAL).def
	$(CLOCK_SLEW) --def $(C1_FINAL).def --spef $(C1_FINAL).spef --mode func=constraints/func.sdc \
	  --mode shift=constraints/shift.sdc --corner SS --corner TT --corner FF --report $(C1_DIR)/final/clock_slew.txt
	$(C0_CHECK_ENV) python3 scripts/power_sources.py --def $(C1_FINAL).def --config flow/config.tcl \
	  --platform $(PLATFORM_DIR) --output $(C1_DIR)/final/power_sources.toml
	$(MAKE) c1-netlist-checks

c1-netlist-checks: $(C1_FINAL).v
	$(MAKE) scan-shift reset-x-netlist SCAN_NETLIST=$(C1_FINAL).v SCAN_REPORT=$(C0_DIR)/cts/scan_chains.txt \
	  RESET_X_NETLIST=$(C1_FINAL).v CHECKS_DIR=build/checks/c1

# nothing may differ below M1
c1-xor: $(C0_FINAL).gds $(C1_FINAL).gds
	@mkdir -p $(XOR_DIR)
	$(XOR) --top $(DESIGN_TOP) --a $(C0_FINAL).gds --b $(C1_FINAL).gds --report $(XOR_DIR)/c0_c1.txt

c1-early: $(C1_DIR)/.patched $(C1_FINAL).def
	signoff run $(C1_CONFIG) --early $(C1_FINAL).def --out $(SIGNOFF_DIR)/c1_early

signoff-c1: $(C1_DIR)/.patched $(C1_DIR)/synth/$(DESIGN_TOP).v $(C1_FINAL).gds
	signoff run $(C1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/c1

# C1's power by cell class, unit and gate against C0's, from both sign-off runs
c1-power:
	$(MAKE) power-breakdown POWER_RUN=$(SIGNOFF_DIR)/c1 POWER_NETLIST=$(C1_FINAL).v POWER_LABEL=C1 \
	  POWER_COMPARE_RUN=$(SIGNOFF_DIR)/c0 POWER_COMPARE_NETLIST=$(C0_FINAL).v \
	  POWER_COMPARE_LABEL=C0 POWER_OUT=$(C1_DIR)/power

# the change drawn over C0's routed layout: the spares used in white, the wires of their nets in magenta
.PHONY: c1-picture
c1-picture: $(C1_FINAL).def
	@mkdir -p $(PICTURE_DIR)
	python3 scripts/picture_routed.py --def $(C1_FINAL).def --platform $(PLATFORM_DIR) --macros $(MACROS) \
	  --change $(C1_DIR)/final/eco_record.txt --width 1000 --output $(PICTURE_DIR)/layout_change_c1.png
	@test -s $(PICTURE_DIR)/layout_change_c1.png
