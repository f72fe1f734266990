# revision A1: synthesis of the patched RTL, the two metal-only changes on the routed A0, their timing and proofs
# the patched sources come from eco/eco.mk, one copy a step under $(A1_DIR)/STEP/

A1_DIR ?= build/a1
A1_STEPS := change_1 change_2
A1_BASE_change_1 = $(FLOW_BUILD)/final
A1_BASE_change_2 = $(A1_DIR)/change_1/final
a1_files = $(addprefix $(A1_DIR)/$(1)/,$(SYNTH_FILES))

.PHONY: a1 a1-synth a1-layout a1-timing a1-paths a1-equiv

a1: a1-layout a1-timing a1-paths a1-equiv
a1-synth: $(foreach step,$(A1_STEPS),$(A1_DIR)/$(step)/synth/$(DESIGN_TOP).v)
a1-layout: $(foreach step,$(A1_STEPS),$(A1_DIR)/$(step)/final/$(DESIGN_TOP).odb)
a1-timing: $(foreach step,$(A1_STEPS),a1-timing-$(step))
a1-equiv: $(foreach step,$(A1_STEPS),a1-equiv-$(step))

# the patched RTL, synthesized as A0 was; the netlist is the reference of equivalence and sign-off
$(A1_DIR)/%/synth/$(DESIGN_TOP).v: $(A1_DIR)/%/rtl/files.f tools/synth.tcl $(SYNTH_SDC)
	@mkdir -p $(dir $@)
	SYNTH_DIR=$(dir $@) SYNTH_FILES="$(call a1_files,$*)" $(GATESYN) tools/synth.tcl > $(dir $@)synth.log 2>&1 \
	  || { tail -n 30 $(dir $@)synth.log; exit 1; }

# each change runs on the routed database before it
$(A1_DIR)/change_1/final/$(DESIGN_TOP).odb: $(A1_BASE_change_1)/$(DESIGN_TOP).odb flow/eco_change_1.tcl flow/eco_lib.tcl \
  $(FLOW_SCRIPTS)
	@mkdir -p $(dir $@)
	ECO_BASE=$(A1_BASE_change_1) ECO_OUT=$(dir $@) $(LAYPNR) -no_init -no_splash -threads $(THREADS) \
	  -exit flow/eco_change_1.tcl > $(dir $@)eco.log 2>&1 || { tail -n 30 $(dir $@)eco.log; exit 1; }
	@grep -h '^eco:' $(dir $@)eco.log | tail -n 3

$(A1_DIR)/change_2/final/$(DESIGN_TOP).odb: $(A1_BASE_change_2)/$(DESIGN_TOP).odb flow/eco_change_2.tcl flow/eco_lib.tcl \
  $(FLOW_SCRIPTS)
	@mkdir -p $(dir $@)
	ECO_BASE=$(A1_BASE_change_2) ECO_OUT=$(dir $@) $(LAYPNR) -no_init -no_splash -threads $(THREADS) \
	  -exit flow/eco_change_2.tcl > $(dir $@)eco.log 2>&1 || { tail -n 30 $(dir $@)eco.log; exit 1; }
	@grep -h '^eco:' $(dir $@)eco.log | tail -n 3

$(A1_DIR)/%/final/$(DESIGN_TOP).def $(A1_DIR)/%/final/$(DESIGN_TOP).v $(A1_DIR)/%/final/$(DESIGN_TOP).spef: \
  $(A1_DIR)/%/final/$(DESIGN_TOP).odb
	@test -s $@

# the change writes these beside its database; make must not delete them as intermediate files once a sub-make
# ends (CI's A1 steps did so with step 1's SPEF, which A1's own checks then found missing)
.PRECIOUS: $(A1_DIR)/%/final/$(DESIGN_TOP).def $(A1_DIR)/%/final/$(DESIGN_TOP).v $(A1_DIR)/%/final/$(DESIGN_TOP).spef

# both modes at every corner, as for A0
a1-timing-%: $(A1_DIR)/%/final/$(DESIGN_TOP).odb $(A1_DIR)/%/final/$(DESIGN_TOP).spef flow/timing.tcl $(FLOW_SDC)
	@mkdir -p $(A1_DIR)/$*/final/timing
	FLOW_BUILD=$(A1_DIR)/$* TIMING_STAGE=final TIMING_MODE=func $(LAYPNR) -no_init -no_splash -threads 4 \
	  -exit flow/timing.tcl > $(A1_DIR)/$*/final/timing/func.log 2>&1 & func=$$!; \
	FLOW_BUILD=$(A1_DIR)/$* TIMING_STAGE=final TIMING_MODE=shift $(LAYPNR) -no_init -no_splash -threads 4 \
	  -exit flow/timing.tcl > $(A1_DIR)/$*/final/timing/shift.log 2>&1; shift=$$?; \
	wait $$func; func=$$?; \
	grep -h '^timing:' $(A1_DIR)/$*/final/timing/func.log $(A1_DIR)/$*/final/timing/shift.log \
	  | tee $(A1_DIR)/$*/final/timing.txt; \
	test $$func = 0 -a $$shift = 0

# worst setup and hold into every register that change 2's new nets reach, at SS and FF
a1-paths: $(A1_DIR)/change_2/final/$(DESIGN_TOP).odb $(A1_DIR)/change_2/final/$(DESIGN_TOP).spef flow/eco_paths.tcl
	@mkdir -p $(A1_DIR)/change_2/final/timing
	FLOW_BUILD=$(A1_DIR)/change_2 TIMING_STAGE=final $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/eco_paths.tcl \
	  > $(A1_DIR)/change_2/final/timing/eco_paths.log 2>&1 || { tail -n 20 $(A1_DIR)/change_2/final/timing/eco_paths.log; exit 1; }
	@grep -h '^eco paths:' $(A1_DIR)/change_2/final/timing/eco_paths.log

# each step's layout against its own patched RTL; a spare flop that took a register's job goes by that
# register's name in the proof's copy of the netlist, as the step's record maps it
a1-equiv-%: $(A1_DIR)/%/final/$(DESIGN_TOP).v $(A1_DIR)/%/synth/$(DESIGN_TOP).v
	@mkdir -p $(A1_DIR)/$*/named
	awk '$$1 == "register" { printf "s/ %s (/ \\\\%s  (/\n", $$2, $$3 }' $(A1_DIR)/$*/final/eco_record.txt \
	  > $(A1_DIR)/$*/named/names.sed
	sed -f $(A1_DIR)/$*/named/names.sed $(A1_DIR)/$*/final/$(DESIGN_TOP).v > $(A1_DIR)/$*/named/$(DESIGN_TOP).v
	$(call equiv_run,$(A1_DIR)/$*/named/$(DESIGN_TOP).v,$(call a1_files,$*),$(A1_DIR)/$*/synth/stages,$(A1_DIR)/$*/equiv)
