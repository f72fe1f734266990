PLACED_DEF ?= $(FLOW_BUILD)/place/$(DESIGN_TOP).def
FINAL_DEF = $(FLOW_BUILD)/final/$(DESIGN_TOP).def
FINAL_SPEF = $(FLOW_BUILD)/final/$(DESIGN_TOP).spef
FINAL_GDS = $(FLOW_BUILD)/final/$(DESIGN_TOP).gds
BAD = $(FLOW_BUILD)/bad
OPENROAD ?= openroad
EARLY_OUT ?= build/signoff/early
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.tcl --platform $(PLATFORM_DIR)
LAYOUT_CHECK = python3 scripts/check_layout.py --config flow/config.tcl --platform $(PLATFORM_DIR)

# the sign-off limit on clock pin slew for ASAP7, in ps
CLOCK_SLEW_LIMIT = 60
CLOCK_SLEW = python3 scripts/check_clock_slew.py --platform $(PLATFORM_DIR) --macros $(MACROS) \
  --limit $(CLOCK_SLEW_LIMIT) --openroad $(OPENROAD)

OWN_CHECKS = layout-check final-layout-check final-checks clock-slew power-sources
BAD_CHECKS = layout-check-bad slvt-check-bad spare-check-bad free-spare-check-bad utilization-check-bad m7-check-bad \
  clock-slew-bad power-sources-bad

.PHONY: final gds picture early flow-ci own-checks bad-checks slvt-check spare-check utilization-check m7-check \
  free-spare-check-bad \
  $(OWN_CHECKS) $(BAD_CHECKS)

final: $(FINAL_OUTPUTS) $(FLOW_BUILD)/final/timing.txt $(FINAL_GDS) $(FLOW_BUILD)/final/layout.png

# cells from the kit's layouts; the SRAMs have none and stay black boxes
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --top $(DESIGN_TOP) \
	  --black-box $(MACROS) --output $@

picture: $(FLOW_BUILD)/final/layout.png
$(FLOW_BUILD)/final/layout.png: $(FINAL_DEF) flow/picture.tcl flow/config.tcl flow/lib.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/final/picture.log; exit 1; }
	@test -s $@

own-checks: $(OWN_CHECKS)
bad-checks: $(BAD_CHECKS)

layout-check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)

# a macro turned upside down and the m7 reservation dropped must both be reported
layout-check-bad: $(PLACED_DEF)
	@mkdir -p $(BAD)
	sed -e '0,/fakeram7_128x64 + FIXED \(.*\) FN ;/s//fakeram7_128x64 + FIXED \1 S ;/' -e '/LAYER M7 RECT/d' \
	  $(PLACED_DEF) > $(BAD)/$(DESIGN_TOP).def
	! $(FLOORPLAN_CHECK) --def $(BAD)/$(DESIGN_TOP).def > $(BAD)/check.txt
	grep -q 'FAIL: macros: .* is S' $(BAD)/check.txt
	grep -q 'FAIL: m7: 0 of' $(BAD)/check.txt
	: > $(BAD)/empty.def
	! $(FLOORPLAN_CHECK) --def $(BAD)/empty.def
	@echo "the floorplan check rejects the bad layouts"

# the floorplan rules hold on the routed layout too
final-layout-check: $(FINAL_DEF)
	$(FLOORPLAN_CHECK) --def $(FINAL_DEF)

# SLVT share, spare cells, utilization and fill, and free M7 tracks, in one reading of the DEF
final-checks: $(FINAL_DEF)
	$(LAYOUT_CHECK) --def $(FINAL_DEF)

slvt-check: $(FINAL_DEF)
	$(LAYOUT_CHECK) --def $(FINAL_DEF) --only slvt

# every cell turned to SLVT, and no layout at all
slvt-check-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(FINAL_DEF) > $(BAD)/slvt.def
	! $(LAYOUT_CHECK) --def $(BAD)/slvt.def --only slvt > $(BAD)/slvt.txt
	grep -q 'FAIL: slvt: .* SLVT' $(BAD)/slvt.txt
	: > $(BAD)/empty.def
	! $(LAYOUT_CHECK) --def $(BAD)/empty.def --only slvt
	@echo "the SLVT check rejects the bad layouts"

spare-check: $(FINAL_DEF)
	$(LAYOUT_CHECK) --def $(FINAL_DEF) --only spares

# one kind gone everywhere, and every kind gone from twenty clusters
spare-check-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	sed -e '/^    - spare_[0-9]*_XOR2x1_/d' -e '/^    - spare_[12][0-9]_/d' $(FINAL_DEF) > $(BAD)/spares.def
	! $(LAYOUT_CHECK) --def $(BAD)/spares.def --only spares > $(BAD)/spares.txt
	grep -q 'FAIL: spares: no XOR2x1' $(BAD)/spares.txt
	grep -q 'FAIL: spares: a point of the core lies' $(BAD)/spares.txt
	@echo "the spare cell check rejects the bad layout"

# every XOR2 spare's inputs taken off its cluster's tie-low net, as if a change had used them all
free-spare-check-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	sed -e '/^NETS/,/^END NETS/s/ ( spare_[0-9]*_XOR2x1_[0-9]* [AB] )//g' $(FINAL_DEF) > $(BAD)/free_spares.def
	! $(LAYOUT_CHECK) --def $(BAD)/free_spares.def --only free_spares > $(BAD)/free_spares.txt
	grep -q 'FAIL: free spares: no free XOR2x1' $(BAD)/free_spares.txt
	@echo "the free spare check rejects the layout with every XOR2 spare in use"

utilization-check: $(FINAL_DEF)
	$(LAYOUT_CHECK) --def $(FINAL_DEF) --only utilization

# a die of twice the size, and the fillers taken out
utilization-check-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	sed -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 436320 276480 ) ;/' -e '/^    - FILLER_/d' $(FINAL_DEF) > $(BAD)/utilization.def
	! $(LAYOUT_CHECK) --def $(BAD)/utilization.def --only utilization > $(BAD)/utilization.txt
	grep -q 'FAIL: utilization: .* is outside' $(BAD)/utilization.txt
	grep -q 'FAIL: fill: .* sites are empty' $(BAD)/utilization.txt
	@echo "the utilization check rejects the bad layout"

m7-check: $(FINAL_DEF)
	$(LAYOUT_CHECK) --def $(FINAL_DEF) --only m7

# a supply sheet on M7 over two thirds of the die
m7-check-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/s/^\(    - VDD .*\)$$/\1\n      + ROUTED M7 140000 ( 109080 0 ) ( 109080 138240 )/' \
	  $(FINAL_DEF) > $(BAD)/m7.def
	! $(LAYOUT_CHECK) --def $(BAD)/m7.def --only m7 > $(BAD)/m7.txt
	grep -q 'FAIL: m7: .* tracks kept free' $(BAD)/m7.txt
	@echo "the M7 check rejects the bad layout"

clock-slew: $(FINAL_DEF) $(FINAL_SPEF)
	$(CLOCK_SLEW) --def $(FINAL_DEF) --spef $(FINAL_SPEF) --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc \
	  --corner SS --corner TT --corner FF --report $(FLOW_BUILD)/final/clock_slew.txt

# every capacitance thirty times over, and no parasitics at all
clock-slew-bad: $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(BAD)
	awk '/^\*CAP/ { cap = 1; print; next } /^\*(RES|CONN|END)/ { cap = 0 } cap && NF >= 3 { $$NF = $$NF * 30 } { print }' \
	  $(FINAL_SPEF) > $(BAD)/heavy.spef
	! $(CLOCK_SLEW) --def $(FINAL_DEF) --spef $(BAD)/heavy.spef --mode func=constraints/func.sdc --corner SS \
	  --report $(BAD)/clock_slew.txt > $(BAD)/clock_slew.log
	grep -q 'FAIL: func SS: .* clock pins over' $(BAD)/clock_slew.log
	: > $(BAD)/empty.spef
	! $(CLOCK_SLEW) --def $(FINAL_DEF) --spef $(BAD)/empty.spef --mode func=constraints/func.sdc --corner SS \
	  --report $(BAD)/clock_slew_empty.txt > $(BAD)/clock_slew_empty.log
	grep -q 'FAIL: func SS: clock slew: FAIL: cannot read' $(BAD)/clock_slew_empty.log
	@echo "the clock slew check rejects the bad parasitics"

# feed points for the drop analysis, as lines of the sign-off configuration
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --config flow/config.tcl --platform $(PLATFORM_DIR) \
	  --output $(FLOW_BUILD)/final/power_sources.toml

power-sources-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/{/ M9 /d}' $(FINAL_DEF) > $(BAD)/no_m9.def
	! python3 scripts/power_sources.py --def $(BAD)/no_m9.def --config flow/config.tcl --platform $(PLATFORM_DIR) \
	  --output $(BAD)/power_sources.toml > $(BAD)/power_sources.txt
	grep -q 'FAIL: no M9 straps of VDD' $(BAD)/power_sources.txt
	@echo "the power source script rejects the layout without a mesh"

# A0's pins come from the pin table of release 1.0
$(call STAGE_DB,floorplan): flow/a0_pins.def

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED_DEF) --out $(EARLY_OUT)

# synthesis to the routed and checked layout, its equivalence with the RTL, and early sign-off
flow-ci: synth route eco final own-checks equiv early
