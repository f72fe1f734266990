PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_TOP ?= mudanjiang_idc
THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_DIR ?= build/synth
FLOW_BUILD ?= build/flow
RTL_LIST ?= rtl/files.f
SYNTH_FILES ?= $(shell sed -e 's/\#.*//' $(RTL_LIST) 2>/dev/null)
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
MACROS ?= fakeram7_128x64 fakeram_256x64 fakeram7_256x32
LANES ?=

GATESYN ?= gatesyn
LAYPNR ?= laypnr

export PLATFORM_DIR DESIGN_TOP THREADS SYNTH_EFFORT SYNTH_DIR FLOW_BUILD SYNTH_FILES SYNTH_SDC SYNTH_NETLIST MACROS LANES

FLOW_SCRIPTS := flow/config.tcl flow/lib.tcl flow/scan.tcl
FLOW_SDC := constraints/func.sdc constraints/shift.sdc
STAGE_DB = $(FLOW_BUILD)/$(1)/$(DESIGN_TOP).odb

# run one layout stage; its log stays beside its database
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	$(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }
	@grep -h '^\(floorplan\|pdn\|place\|scan\|spare\|timing\|cts\|route\|eco\|final\):' $(FLOW_BUILD)/$(1)/$(1).log || true
endef

.PHONY: synth floorplan pdn place cts groute route eco final-db timing equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_FILES) tools/synth.tcl $(SYNTH_SDC)
	@test -n "$(SYNTH_FILES)" || { echo "synthesis: no sources in $(RTL_LIST)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

floorplan: $(call STAGE_DB,floorplan)
$(call STAGE_DB,floorplan): $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,floorplan)

pdn: $(call STAGE_DB,pdn)
$(call STAGE_DB,pdn): $(call STAGE_DB,floorplan) flow/pdn.tcl $(FLOW_SCRIPTS)
	$(call run_stage,pdn)

place: $(call STAGE_DB,place)
$(call STAGE_DB,place): $(call STAGE_DB,pdn) flow/place.tcl flow/spare.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,place)

cts: $(call STAGE_DB,cts)
$(call STAGE_DB,cts): $(call STAGE_DB,place) flow/cts.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,cts)

groute: $(call STAGE_DB,groute)
$(call STAGE_DB,groute): $(call STAGE_DB,cts) flow/groute.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,groute)

route: $(call STAGE_DB,route)
$(call STAGE_DB,route): $(call STAGE_DB,groute) flow/route.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,route)

eco: $(call STAGE_DB,eco)
$(call STAGE_DB,eco): $(call STAGE_DB,route) flow/eco.tcl flow/eco_trim.tcl flow/eco_lib.tcl flow/eco_test_slew.tcl flow/eco_skew.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,eco)

# the final stage writes the database, DEF, netlist and SPEF
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_OUTPUTS = $(addprefix $(FINAL_DIR)/$(DESIGN_TOP).,def v spef)

final-db: $(call STAGE_DB,final)
$(call STAGE_DB,final): $(call STAGE_DB,eco) flow/final.tcl $(FLOW_SCRIPTS)
	$(call run_stage,final)
$(FINAL_OUTPUTS): $(call STAGE_DB,final)
	@test -s $@

# both modes side by side, each at every corner, on the final parasitics
timing: $(FINAL_DIR)/timing.txt
$(FINAL_DIR)/timing.txt: $(call STAGE_DB,final) $(FINAL_DIR)/$(DESIGN_TOP).spef flow/timing.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	@mkdir -p $(FINAL_DIR)/timing
	@rm -f $@
	TIMING_STAGE=final TIMING_MODE=func $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/timing.tcl \
	  > $(FINAL_DIR)/timing/func.log 2>&1 & func=$$!; \
	TIMING_STAGE=final TIMING_MODE=shift $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/timing.tcl \
	  > $(FINAL_DIR)/timing/shift.log 2>&1; shift=$$?; \
	wait $$func; func=$$?; \
	grep -h '^timing:' $(FINAL_DIR)/timing/func.log $(FINAL_DIR)/timing/shift.log | tee $@.new; \
	test $$func = 0 -a $$shift = 0 || { tail -n 5 $(FINAL_DIR)/timing/*.log; exit 1; }
	@mv $@.new $@

# equivalence of the final netlist with the RTL, scan held off and its outputs taken away
EQCHECK ?= eqcheck
EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_BUDGET ?= 2400
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
comma = ,
empty =
space = $(empty) $(empty)

# one proof: $(1) layout netlist, $(2) RTL files, $(3) synthesis stages, $(4) folder
define equiv_run
	@test $(words $(EQUIV_LIBS)) = 18 || { echo "equiv: $(words $(EQUIV_LIBS)) libraries found, 18 expected"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(4)/in/findings.txt -o $(4)/in/reference.v $(2) > $(4)/ref.log 2>&1 \
	  || { tail -n 20 $(4)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9]*:[0-9]*\] scan_out;\)$$/\1wire \2/' \
	  -e '/^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$$/d' $(1) > $(4)/in/layout.v
	grep -q '^ *wire \[18:0\] scan_out;$$' $(4)/in/layout.v
	cp -r $(3) $(4)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/layout.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'connectivity_clk', 'ring_clk']" \
	  "control_rule: off" \
	  "reset: {core_reset_n: 0, connectivity_reset_n: 0, ring_reset_n: 0}" \
	  "reset_cycles: 6" \
	  "constants: {scan_enable: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "threads: $(THREADS)" > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 12 run.log; echo "equiv: $(1) is not proved equal to its RTL"; exit 1; }
	@grep -i 'verdict' $(4)/run.log | tail -n 1
endef

equiv: $(FINAL_DIR)/$(DESIGN_TOP).v $(SYNTH_NETLIST) $(SYNTH_FILES)
	$(call equiv_run,$(FINAL_DIR)/$(DESIGN_TOP).v,$(SYNTH_FILES),$(SYNTH_DIR)/stages,$(EQUIV_DIR))
