# revision E0: D0's sources with E0's own patches, the faster speed grade in B0's slot

E0_DIR := build/e0
E0_CONFIG := signoff/mudanjiang_idc_e0.toml
E0_RELEASED_D0_PATCHES := $(subst b0/rtl.patch,repairs/b0_rtl_released.patch,$(D0_PATCHES))
E0_FIRST_PATCHES := $(E0_RELEASED_D0_PATCHES) $(wildcard $(patsubst %,e0/%.patch,$(A1_KINDS)))
E0_REPAIRED_PATCHES := $(E0_FIRST_PATCHES) e0/repair.patch
E0_CAUGHT_UP_PATCHES := $(E0_REPAIRED_PATCHES) e0/catchup.patch
E0_PATCHES := $(E0_CAUGHT_UP_PATCHES) e0/store_hold.patch
E0_MACROS := $(D0_MACROS)
E0_FINAL = $(E0_DIR)/final/$(DESIGN_TOP)

# E0 keeps its own repairs of A0's sources as released, so its tree takes the mend off A0's sources first, then
# applies A1's, B0's released, C1's and D0's patches, E0's own and its repair patches; a third argument of
# "mended" keeps the mend
define e0_tree
	@rm -f $(1)/.patched
	@mkdir -p $(1)
	@cd $(1) && rm -rf $(A1_SOURCES)
	@cp -r $(A1_SOURCES) $(1)/
	@find $(1) -name __pycache__ -prune -exec rm -rf {} +
	@cp $(D0_MACRO_MODELS) $(1)/tb/macros/
	@if [ "$(3)" != mended ]; then \
	  patch -d $(1) -p1 -R -s --fuzz=0 --no-backup-if-mismatch -r - < $(MEND_PATCH) \
	    || { echo "$(MEND_PATCH) does not come off A0's sources"; exit 1; }; \
	  test ! -e $(1)/rtl/grid_search.sv || { echo "e0: the mend's grid search is still in $(1)"; exit 1; }; fi
	@for patch in $(2); do \
	  echo "e0: $$patch"; \
	  patch -d $(1) -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(1) && $(PYTHON) tests/generate_cases.py > /dev/null
	@touch $(1)/.patched
endef

$(E0_DIR)/.patched: $(A1_INPUTS) $(E0_PATCHES) $(D0_MACRO_MODELS) $(MEND_PATCH)
	$(call e0_tree,$(E0_DIR),$(E0_PATCHES))

# E0's sources without the repair patch, on which the repair bench's runs must fail
E0_BEFORE_DIR := build/e0_before

$(E0_BEFORE_DIR)/.patched: $(A1_INPUTS) $(E0_FIRST_PATCHES) $(D0_MACRO_MODELS) $(MEND_PATCH)
	$(call e0_tree,$(E0_BEFORE_DIR),$(E0_FIRST_PATCHES))

# E0's sources with the repair patch but without the catch-up search and keep flags, on which the catch-up
# checks must fail
E0_CATCHUP_BEFORE_DIR := build/e0_catchup_before

$(E0_CATCHUP_BEFORE_DIR)/.patched: $(A1_INPUTS) $(E0_REPAIRED_PATCHES) $(D0_MACRO_MODELS) $(MEND_PATCH)
	$(call e0_tree,$(E0_CATCHUP_BEFORE_DIR),$(E0_REPAIRED_PATCHES))

# E0's sources without the mask stores' hold of the LLR input, on which the runs with more words of one
# parity than a bank's slots must fail
E0_HOLD_BEFORE_DIR := build/e0_hold_before

$(E0_HOLD_BEFORE_DIR)/.patched: $(A1_INPUTS) $(E0_CAUGHT_UP_PATCHES) $(D0_MACRO_MODELS) $(MEND_PATCH)
	$(call e0_tree,$(E0_HOLD_BEFORE_DIR),$(E0_CAUGHT_UP_PATCHES))

.PHONY: e0-sources

e0-sources: $(E0_DIR)/.patched

# A0's routed layout gives every pin
E0_PIN_SOURCE ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).def
E0_CHECK_ENV = FLOW_SETTINGS=flow/e0.tcl E0_PIN_SOURCE=$(E0_PIN_SOURCE)

# the synthesis copy of E0's constraints names the crossing bounds' clocks, as B0's does
$(E0_DIR)/synthesis.sdc: constraints/func_e0.sdc
	@mkdir -p $(E0_DIR)
	sed -e '/^set_\(max_delay\|false_path\) /s/\[all_registers -clock \([a-z_]*\)\]/[get_clocks \1]/g' $< > $@
	@test $$(diff $< $@ | grep -c '^>') = 8 || { echo "e0: 8 crossing bounds expected in $<"; exit 1; }

# B0's layout for the sign-off's frozen check, without its eight one-port timeline SRAMs, whose views E0's
# sign-off does not load, and without the nets that reach them: die area, rows, cells and pins as B0's
E0_FROZEN_START := $(E0_DIR)/b0_frozen_start.def
$(E0_FROZEN_START): $(B0_FINAL).def
	@mkdir -p $(dir $@)
	awk '/^(SPECIALNETS|NETS) / { skip = 1 } !skip && / fakeram7_128x64 / { dropped++; next } \
	  /^COMPONENTS / { $$2 -= 8 } !skip { print } /^END (SPECIALNETS|NETS)/ { skip = 0 } \
	  END { if (dropped != 8) { print "e0: " dropped " timeline SRAMs in B0'"'"'s DEF, 8 expected" > "/dev/stderr"; exit 1 } }' \
	  $< > $@
	@grep -q '^DIEAREA' $@ && grep -q '^END PINS' $@ || { echo "e0: no die area or pins in $@"; exit 1; }

# early sign-off on the placed layout, and the sign-off of the routed one
.PHONY: e0-early signoff-e0

e0-early: $(E0_DIR)/.patched e0-place
	signoff run $(E0_CONFIG) --early $(E0_DIR)/place/$(DESIGN_TOP).def --out $(SIGNOFF_DIR)/e0_early

signoff-e0: $(E0_DIR)/.patched e0-final $(E0_FROZEN_START)
	signoff run $(E0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/e0

# E0's power by cell class, unit and gate against D0's, from both sign-off runs; D0's figures are at its own clock
.PHONY: e0-power e0-beats e0-picture views-slot-e0

e0-power:
	$(MAKE) power-breakdown POWER_RUN=$(SIGNOFF_DIR)/e0 POWER_NETLIST=$(E0_FINAL).v POWER_LABEL=E0 \
	  POWER_COMPARE_RUN=$(SIGNOFF_DIR)/d0 POWER_COMPARE_NETLIST=$(D0_FINAL).v \
	  POWER_COMPARE_LABEL=D0 POWER_OUT=$(E0_DIR)/power

# power at no LLR beats, the locked workload's and a beat every cycle, at E0's clock
e0-beats:
	$(MAKE) power-beats POWER_BEATS_REV=e0 POWER_BEATS_SETTINGS=flow/e0.tcl POWER_BEATS_PERIOD_NS=0.581287

e0-picture: $(E0_FINAL).def
	@mkdir -p $(PICTURE_DIR)
	python3 scripts/picture_routed.py --def $(E0_FINAL).def --platform $(PLATFORM_DIR) --macros $(E0_MACROS) \
	  --width 1000 --output $(PICTURE_DIR)/layout_routed_e0.png
	@test -s $(PICTURE_DIR)/layout_routed_e0.png

# E0's abstract in B0's slot, both abstracts as written by make views
views-slot-e0:
	$(VIEWS_CHECK) slot --tech-lef $(VIEWS_TECH_LEF) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	  --config flow/config.tcl --against build/views/b0/$(DESIGN_TOP).lef --lef build/views/e0/$(DESIGN_TOP).lef
