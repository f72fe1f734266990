# revision D0: B0's sources with C1's patches and D0's own, the timelines in two-port register files, laid out
# anew in C0's slot

D0_DIR := build/d0
D0_CONFIG := signoff/mudanjiang_idc_d0.toml
D0_PATCHES := $(C1_PATCHES) $(wildcard $(patsubst %,d0/%.patch,$(A1_KINDS)))
D0_MACRO_MODELS := $(wildcard d0/macros/*.sv)
D0_MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
D0_PIN_SOURCE ?= $(C0_DIR)/final/$(DESIGN_TOP).def
D0_CHECK_ENV = FLOW_SETTINGS=flow/d0.tcl D0_PIN_SOURCE=$(D0_PIN_SOURCE)
D0_FINAL = $(D0_DIR)/final/$(DESIGN_TOP)

# B0's sources, C1's patches, then D0's; the register file's model joins the bench's macros
$(D0_DIR)/.patched: $(A1_INPUTS) $(D0_PATCHES) $(D0_MACRO_MODELS) $(MEND_EXTRAS)
	@rm -f $@
	@mkdir -p $(D0_DIR)
	@cd $(D0_DIR) && rm -rf $(A1_SOURCES)
	@cp -r $(A1_SOURCES) $(D0_DIR)/
	@find $(D0_DIR) -name __pycache__ -prune -exec rm -rf {} +
	@cp $(D0_MACRO_MODELS) $(D0_DIR)/tb/macros/
	@for patch in $(D0_PATCHES); do \
	  echo "d0: $$patch"; \
	  patch -d $(D0_DIR) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(call mend_extras,$(D0_DIR),$(MEND_REPLACED_RUN))
	@cd $(D0_DIR) && $(PYTHON) tests/generate_cases.py > /dev/null
	@touch $@

.PHONY: d0-sources d0-test d0-signoff-function

d0-sources: $(D0_DIR)/.patched

d0-test: $(D0_DIR)/.patched
	$(PYTHON) $(D0_DIR)/model/test_idc_model.py > $(D0_DIR)/model-test.log || { tail -n 5 $(D0_DIR)/model-test.log; exit 1; }
	$(MAKE) -C $(D0_DIR) -f tb/bench.mk bench BENCH_DIR=bench

d0-bench-%: $(D0_DIR)/.patched
	$(MAKE) -C $(D0_DIR) -f tb/bench.mk bench-$* BENCH_DIR=bench

d0-signoff-function: $(D0_DIR)/.patched
	signoff run $(D0_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_DIR)/d0_function

# C0's layout for the sign-off's frozen check, without its eight one-port timeline SRAMs, whose views D0's
# sign-off does not load, and without the nets that reach them: die area, rows, cells and pins as C0's
D0_FROZEN_START := $(D0_DIR)/c0_frozen_start.def
$(D0_FROZEN_START): $(C0_FINAL).def
	@mkdir -p $(dir $@)
	awk '/^(SPECIALNETS|NETS) / { skip = 1 } !skip && / fakeram7_128x64 / { dropped++; next } \
	  /^COMPONENTS / { $$2 -= 8 } !skip { print } /^END (SPECIALNETS|NETS)/ { skip = 0 } \
	  END { if (dropped != 8) { print "d0: " dropped " timeline SRAMs in C0'"'"'s DEF, 8 expected" > "/dev/stderr"; exit 1 } }' \
	  $< > $@
	@grep -q '^DIEAREA' $@ && grep -q '^END PINS' $@ || { echo "d0: no die area or pins in $@"; exit 1; }

# early sign-off on the placed layout, and the sign-off of the routed one
.PHONY: d0-early signoff-d0 d0-power d0-picture views-slot-d0

d0-early: $(D0_DIR)/.patched d0-place
	signoff run $(D0_CONFIG) --early $(D0_DIR)/place/$(DESIGN_TOP).def --out $(SIGNOFF_DIR)/d0_early

signoff-d0: $(D0_DIR)/.patched d0-final $(D0_FROZEN_START)
	signoff run $(D0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/d0

# D0's power by cell class, unit and gate against C1's, from both sign-off runs
d0-power:
	$(MAKE) power-breakdown POWER_RUN=$(SIGNOFF_DIR)/d0 POWER_NETLIST=$(D0_FINAL).v POWER_LABEL=D0 \
	  POWER_COMPARE_RUN=$(SIGNOFF_DIR)/c1 POWER_COMPARE_NETLIST=$(C1_FINAL).v \
	  POWER_COMPARE_LABEL=C1 POWER_OUT=$(D0_DIR)/power

d0-picture: $(D0_FINAL).def
	@mkdir -p $(PICTURE_DIR)
	python3 scripts/picture_routed.py --def $(D0_FINAL).def --platform $(PLATFORM_DIR) --macros $(D0_MACROS) \
	  --width 1000 --output $(PICTURE_DIR)/layout_routed_d0.png
	@test -s $(PICTURE_DIR)/layout_routed_d0.png

# D0's abstract in C0's slot, both abstracts as written by make views
views-slot-d0:
	$(VIEWS_CHECK) slot --tech-lef $(VIEWS_TECH_LEF) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	  --config flow/config.tcl --against build/views/c0/$(DESIGN_TOP).lef --lef build/views/d0/$(DESIGN_TOP).lef

# the register file's model rejects a timeline that writes the word being read, and one that reads a word on
# the edge after its write
REGFILE_BAD = $(D0_DIR)/regfile_bad

.PHONY: regfile-model-bad
regfile-model-bad: $(D0_DIR)/.patched
	@rm -rf $(REGFILE_BAD) && mkdir -p $(REGFILE_BAD)/meet $(REGFILE_BAD)/next
	@for copy in meet next; do cp -r $(D0_DIR)/rtl $(D0_DIR)/tb $(D0_DIR)/tests $(REGFILE_BAD)/$$copy/; done
	sed -i 's/assign entry_ready = reset_n_q & ~full;/assign entry_ready = reset_n_q \& (~full | take);/' \
	  $(REGFILE_BAD)/meet/rtl/timeline.sv
	sed -i "s/assign head_valid = reset_n_q & (level != 8'd0);/assign head_valid = reset_n_q \& ((level != 8'd0) | write);/" \
	  $(REGFILE_BAD)/next/rtl/timeline.sv
	@for copy in meet next; do ! cmp -s $(D0_DIR)/rtl/timeline.sv $(REGFILE_BAD)/$$copy/rtl/timeline.sv \
	  || { echo "regfile-model-bad: the $$copy copy's timeline was not changed"; exit 1; }; done
	@for copy in meet next; do ! $(MAKE) -s -C $(REGFILE_BAD)/$$copy -f tb/bench.mk bench-late_schedule BENCH_DIR=bench \
	  > $(REGFILE_BAD)/$$copy.log 2>&1 || { echo "regfile-model-bad: the $$copy copy passed"; exit 1; }; done
	@grep -h 'Assertion failed' $(REGFILE_BAD)/*/bench/late_schedule.log
	@grep -q 'word [0-9]* read and written on one edge' $(REGFILE_BAD)/meet/bench/late_schedule.log
	@grep -q 'word [0-9]* read on the edge after its write' $(REGFILE_BAD)/next/bench/late_schedule.log
	@echo "regfile-model-bad: the model rejects both timelines"
