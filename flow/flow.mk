PLACED_DEF ?= $(FLOW_BUILD)/place/$(DESIGN_TOP).def
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.tcl --platform $(PLATFORM_DIR)

.PHONY: layout-check layout-check-bad early

layout-check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)

# a macro turned upside down and the m7 reservation dropped must both be reported
layout-check-bad: $(PLACED_DEF)
	@mkdir -p $(FLOW_BUILD)/bad
	sed -e '0,/fakeram7_128x64 + FIXED \(.*\) FN ;/s//fakeram7_128x64 + FIXED \1 S ;/' -e '/LAYER M7 RECT/d' \
	  $(PLACED_DEF) > $(FLOW_BUILD)/bad/$(DESIGN_TOP).def
	! $(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/bad/$(DESIGN_TOP).def > $(FLOW_BUILD)/bad/check.txt
	grep -q 'FAIL: macros: .* is S' $(FLOW_BUILD)/bad/check.txt
	grep -q 'FAIL: m7: 0 of' $(FLOW_BUILD)/bad/check.txt
	: > $(FLOW_BUILD)/bad/empty.def
	! $(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/bad/empty.def
	@echo "the floorplan check rejects the bad layouts"

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED_DEF) --out $(FLOW_BUILD)/early
