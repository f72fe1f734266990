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
	@grep -h '^\(floorplan\|pdn\|place\|scan\|spare\|timing\|cts\|route\):' $(FLOW_BUILD)/$(1)/$(1).log || true
endef

.PHONY: synth floorplan pdn place cts groute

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
