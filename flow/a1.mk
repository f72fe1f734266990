# revision A1: GDS, own checks, the base-layer XOR against A0 and the sign-off of each step
# included after flow/flow.mk, flow/xor.mk and tools/eco.mk

A1_GDS = $(A1_DIR)/$(1)/final/$(DESIGN_TOP).gds
A1_CONFIG ?= signoff/mudanjiang_idc_a1.toml

.PHONY: a1-gds a1-own-checks a1-netlist-checks a1-xor signoff-a1

a1-gds: $(foreach step,$(A1_STEPS),$(call A1_GDS,$(step)))

$(A1_DIR)/%/final/$(DESIGN_TOP).gds: $(A1_DIR)/%/final/$(DESIGN_TOP).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --platform $(PLATFORM_DIR) --top $(DESIGN_TOP) --black-box $(MACROS) \
	  --output $@

# the checks that A0 passes, on each step's layout, and the scan shift and four-state reset run on the netlist
# with both changes; the spares that A1 uses are no longer free, so the reach of the free ones is A0's check
a1-own-checks: $(foreach step,$(A1_STEPS),a1-own-checks-$(step)) a1-netlist-checks

a1-netlist-checks: $(A1_DIR)/change_2/final/$(DESIGN_TOP).v
	$(MAKE) scan-shift reset-x-netlist SCAN_NETLIST=$(A1_DIR)/change_2/final/$(DESIGN_TOP).v \
	  SCAN_REPORT=$(FLOW_BUILD)/cts/scan_chains.txt RESET_X_NETLIST=$(A1_DIR)/change_2/final/$(DESIGN_TOP).v \
	  CHECKS_DIR=build/checks/a1

a1-own-checks-%: $(A1_DIR)/%/final/$(DESIGN_TOP).def $(A1_DIR)/%/final/$(DESIGN_TOP).spef
	$(FLOORPLAN_CHECK) --def $(A1_DIR)/$*/final/$(DESIGN_TOP).def
	$(LAYOUT_CHECK) --def $(A1_DIR)/$*/final/$(DESIGN_TOP).def --only slvt spares utilization m7
	$(CLOCK_SLEW) --def $(A1_DIR)/$*/final/$(DESIGN_TOP).def --spef $(A1_DIR)/$*/final/$(DESIGN_TOP).spef \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --corner SS --corner TT --corner FF \
	  --report $(A1_DIR)/$*/final/clock_slew.txt

# each step against A0: nothing may differ below M1
a1-xor: $(foreach step,$(A1_STEPS),a1-xor-$(step))

a1-xor-%: $(FINAL_GDS) $(A1_DIR)/%/final/$(DESIGN_TOP).gds
	@mkdir -p $(XOR_DIR)
	$(XOR) --top $(DESIGN_TOP) --a $(FINAL_GDS) --b $(call A1_GDS,$*) --report $(XOR_DIR)/a0_$*.txt

# the whole sign-off of each step, change 1 alone and both changes
signoff-a1: $(foreach step,$(A1_STEPS),signoff-a1-$(step))

signoff-a1-%: $(A1_DIR)/%/.patched $(A1_DIR)/%/synth/$(DESIGN_TOP).v $(A1_DIR)/%/final/$(DESIGN_TOP).gds \
  $(FINAL_DEF)
	signoff run $(A1_CONFIG) -D step=$* -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/a1_$*
