# hand-off views of one routed database: make views [VIEWS_REV=a1 VIEWS_DB=build/a1/final]
# included by the top Makefile ahead of tools/views.mk

VIEWS_REV ?= a0
VIEWS_DB ?= $(FLOW_BUILD)/final
VIEWS_OUT = build/views/$(VIEWS_REV)
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_TOP = $(VIEWS_OUT)/$(DESIGN_TOP)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_THREADS := 4
VIEWS_TOLERANCE := 5

# The database is taken as it stands. Its files are named by their absolute paths, so that make does not try to
# rebuild the layout behind them.
VIEWS_SOURCE = $(abspath $(VIEWS_DB))/$(DESIGN_TOP)

$(VIEWS_SOURCE).odb $(VIEWS_SOURCE).def $(VIEWS_SOURCE).gds:
	@echo "views: $@ is missing; the views are written from a routed database as it stands"; exit 1

VIEWS_WRITTEN = $(VIEWS_TOP).lef $(VIEWS_TOP).v $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).spef)
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).lib)
VIEWS_BLOCK_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/block_$(corner).log)
VIEWS_MODEL_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/abstract_$(corner).log)
VIEWS_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_CHECK = python3 scripts/check_views.py

# One timed step: $(1) its name, $(2) the command with its environment. The log and the time stay in the work
# folder, and a failed step's log is renamed, since it may be the rule's target.
define views_run
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/$(1).time
	THREADS=$(VIEWS_THREADS) VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) /usr/bin/time -f %e -o $(VIEWS_WORK)/$(1).time env \
	  $(2) > $(VIEWS_WORK)/$(1).log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/$(1).log; mv $(VIEWS_WORK)/$(1).log $(VIEWS_WORK)/$(1).failed; exit 1; }
	@grep -h '^views: ' $(VIEWS_WORK)/$(1).log | grep -v '^views: port ' || true
endef

define views_step
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/$(1).time
	/usr/bin/time -f %e -o $(VIEWS_WORK)/$(1).time $(2) > $(VIEWS_WORK)/$(1).log 2>&1; status=$$?; \
	  cat $(VIEWS_WORK)/$(1).log; test $$status = 0 || { mv $(VIEWS_WORK)/$(1).log $(VIEWS_WORK)/$(1).failed; exit 1; }
endef

.PHONY: views views-bad views-slot views-slot-bad

views: $(VIEWS_WORK)/ports.log $(VIEWS_WORK)/abstract.log $(VIEWS_WORK)/gds.log
	@echo "views $(VIEWS_REV) in $(VIEWS_OUT), from $(VIEWS_DB):"
	@ls $(VIEWS_OUT) | grep -v '^\(work\|bad\)$$' | sed 's/^/  /'
	@cd $(VIEWS_WORK) && for step in $$(ls -tr *.time); do \
	  printf '  %-16s %7.1f s\n' "$${step%.time}" "$$(tail -n 1 $$step)"; done
	@cat $(VIEWS_WORK)/*.time | grep -v '[^0-9.]' \
	  | awk '{ total += $$1 } END { printf "  total            %7.1f s\n", total }'

# the functional constraints without their drivers, for the models
VIEWS_FUNC_SDC ?= constraints/func.sdc
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	grep -v '^ *set_driving_cell ' $< > $@
	@grep -q '^ *set_driving_cell ' $< || { echo "views: $< has no set_driving_cell"; exit 1; }
	@! grep -q 'set_driving_cell' $@

$(VIEWS_TOP).gds: $(VIEWS_SOURCE).gds
	$(call views_step,gds_copy,cp $< $@)

# the netlist, its parasitics and both modes' constraints in a timing session, and the block's ports timed there
$(VIEWS_WORK)/netlist.log: $(VIEWS_WRITTEN) flow/views/netlist.tcl flow/views/ports.tcl $(FLOW_SCRIPTS) \
  | $(lastword $(VIEWS_BLOCK_TIMING))
	$(call views_run,netlist,VIEWS_PORT_LIST=$(VIEWS_WORK)/port_list.txt \
	  VIEWS_SPEFS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).spef)" \
	  VIEWS_SDCS="$(foreach mode,$(VIEWS_MODES),$(mode) $(VIEWS_TOP)_$(mode).sdc)" \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/netlist.tcl)

# the abstract and each corner's model, as a top reads them
$(VIEWS_WORK)/abstract_%.log: $(VIEWS_TOP).lef $(VIEWS_TOP)_%.lib $(VIEWS_WORK)/netlist.log flow/views/abstract.tcl \
  flow/views/ports.tcl flow/config.tcl
	$(call views_run,abstract_$*,VIEWS_CORNER=$* VIEWS_LEF=$(VIEWS_TOP).lef VIEWS_LIB=$(VIEWS_TOP)_$*.lib \
	  VIEWS_CHECKS=$(VIEWS_WORK) VIEWS_PORT_LIST=$(VIEWS_WORK)/port_list.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/abstract.tcl)

# the models' port timing against the block's own, at every corner
$(VIEWS_WORK)/ports.log: $(VIEWS_BLOCK_TIMING) $(VIEWS_MODEL_TIMING) $(VIEWS_WORK)/netlist.log scripts/check_views.py
	$(call views_step,ports,$(VIEWS_CHECK) ports --tolerance $(VIEWS_TOLERANCE) \
	  --figures $(VIEWS_BLOCK_TIMING) $(VIEWS_MODEL_TIMING) $(VIEWS_WORK)/netlist.log)

$(VIEWS_WORK)/abstract.log: $(VIEWS_TOP).lef $(VIEWS_SOURCE).def scripts/check_views.py flow/config.tcl
	$(call views_step,abstract,$(VIEWS_CHECK) abstract --lef $(VIEWS_TOP).lef --def $(VIEWS_SOURCE).def \
	  --tech-lef $(VIEWS_TECH_LEF) --config flow/config.tcl)

$(VIEWS_WORK)/gds.log: $(VIEWS_TOP).gds $(VIEWS_TOP).lef scripts/check_views.py
	$(call views_step,gds,$(VIEWS_CHECK) gds --gds $(VIEWS_TOP).gds --lef $(VIEWS_TOP).lef)

# Bad inputs, each of which must be refused: the fast model read as the slow one, an abstract twice as wide with
# M7 closed, parasitics and constraints that name objects the netlist lacks, and a missing figure file.
VIEWS_BAD = $(VIEWS_OUT)/bad

views-bad: $(VIEWS_WORK)/netlist.log $(VIEWS_WORK)/abstract_SS.log $(VIEWS_TOP).gds $(VIEWS_MODELS)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	VIEWS_CORNER=SS VIEWS_LEF=$(VIEWS_TOP).lef VIEWS_LIB=$(VIEWS_TOP)_FF.lib VIEWS_CHECKS=$(VIEWS_BAD) \
	  VIEWS_PORT_LIST=$(VIEWS_WORK)/port_list.txt $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) \
	  -exit flow/views/abstract.tcl > $(VIEWS_BAD)/abstract_SS.log 2>&1
	! $(VIEWS_CHECK) ports --tolerance $(VIEWS_TOLERANCE) --figures $(VIEWS_WORK)/block_SS.log \
	  $(VIEWS_BAD)/abstract_SS.log > $(VIEWS_BAD)/ports.txt
	@grep 'FAIL' $(VIEWS_BAD)/ports.txt | head -n 3
	grep -q '^FAIL: SS setup llr_in_tvalid: the model is .* ps off the block' $(VIEWS_BAD)/ports.txt
	! $(VIEWS_CHECK) ports --tolerance $(VIEWS_TOLERANCE) --figures $(VIEWS_WORK)/block_SS.log \
	  $(VIEWS_BAD)/missing.log > $(VIEWS_BAD)/ports_missing.txt
	grep -q '^FAIL: cannot read .*missing.log' $(VIEWS_BAD)/ports_missing.txt
	sed -e 's/^  SIZE \([0-9.]*\) BY/  SIZE 436.32 BY/' \
	  -e 's/^  OBS$$/  OBS\n    LAYER M7 ;\n      RECT 0 0 436.32 138.24 ;/' $(VIEWS_TOP).lef > $(VIEWS_BAD)/$(DESIGN_TOP).lef
	! $(VIEWS_CHECK) abstract --lef $(VIEWS_BAD)/$(DESIGN_TOP).lef --def $(VIEWS_SOURCE).def \
	  --tech-lef $(VIEWS_TECH_LEF) --config flow/config.tcl > $(VIEWS_BAD)/abstract.txt
	@grep 'FAIL' $(VIEWS_BAD)/abstract.txt
	grep -q '^FAIL: abstract: 0 of [0-9]* M7 tracks free' $(VIEWS_BAD)/abstract.txt
	grep -q '^FAIL: abstract: .* is 436.32 x' $(VIEWS_BAD)/abstract.txt
	grep -q '^FAIL: abstract: [0-9]* reserved M7 tracks are blocked' $(VIEWS_BAD)/abstract.txt
	! $(VIEWS_CHECK) gds --gds $(VIEWS_TOP).gds --lef $(VIEWS_BAD)/$(DESIGN_TOP).lef > $(VIEWS_BAD)/gds.txt
	grep -q '^FAIL: gds: ' $(VIEWS_BAD)/gds.txt
	sed -e '0,/^\*[0-9]* \(.*\)$$/s//*1 views_no_such_net/' $(VIEWS_TOP)_SS.spef > $(VIEWS_BAD)/$(DESIGN_TOP)_SS.spef
	sed -e '0,/get_cells {\([^}]*\)}/s//get_cells {views_no_such_cell}/' $(VIEWS_TOP)_func.sdc \
	  > $(VIEWS_BAD)/$(DESIGN_TOP)_func.sdc
	THREADS=$(VIEWS_THREADS) VIEWS_OUT=$(VIEWS_OUT) VIEWS_PORT_LIST=$(VIEWS_BAD)/port_list.txt \
	  VIEWS_SPEFS=$(VIEWS_BAD)/$(DESIGN_TOP)_SS.spef VIEWS_SDCS="func $(VIEWS_BAD)/$(DESIGN_TOP)_func.sdc" \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/netlist.tcl \
	  > $(VIEWS_BAD)/netlist.log 2>&1; test $$? = 1
	@grep '^views: FAIL' $(VIEWS_BAD)/netlist.log | head -n 4
	grep -q '^views: FAIL: .*_SS.spef: .*views_no_such_net.* not found' $(VIEWS_BAD)/netlist.log
	grep -q '^views: FAIL: func: .*views_no_such_cell.* not found' $(VIEWS_BAD)/netlist.log
	@echo "views-bad: every bad view was refused"

# B0's abstract in A0's slot at the top, both abstracts taken as they stand
VIEWS_SLOT_LEF = build/views/b0/$(DESIGN_TOP).lef
VIEWS_SLOT_AGAINST = build/views/a0/$(DESIGN_TOP).lef
VIEWS_SLOT_BAD = build/views/slot
VIEWS_SLOT = $(VIEWS_CHECK) slot --tech-lef $(VIEWS_TECH_LEF) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  --config flow/config.tcl --against $(VIEWS_SLOT_AGAINST)

views-slot:
	$(VIEWS_SLOT) --lef $(VIEWS_SLOT_LEF)

# Bad copies of B0's abstract, each of which must be refused: the first pin one M5 track to the east, the first
# two pins in swapped order, an M7 obstruction over the first reserved stripe, and a missing file.
views-slot-bad:
	@rm -rf $(VIEWS_SLOT_BAD) && mkdir -p $(VIEWS_SLOT_BAD)
	awk '/^  PIN blank_gate\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; pin = 0 } \
	  { print }' $(VIEWS_SLOT_LEF) > $(VIEWS_SLOT_BAD)/moved.lef
	! $(VIEWS_SLOT) --lef $(VIEWS_SLOT_BAD)/moved.lef > $(VIEWS_SLOT_BAD)/moved.txt
	@grep '^FAIL' $(VIEWS_SLOT_BAD)/moved.txt
	grep -q '^FAIL: slot: pin blank_gate\[0\] is moved by +0.048 +0 um on M5$$' $(VIEWS_SLOT_BAD)/moved.txt
	awk '/^  PIN blank_gate\[0\]$$/ { held = 1 } held { pin = pin $$0 "\n" } /^  END blank_gate\[0\]$$/ { held = 0; next } \
	  held { next } { print } /^  END blank_gate\[1\]$$/ { printf "%s", pin }' \
	  $(VIEWS_SLOT_LEF) > $(VIEWS_SLOT_BAD)/swapped.lef
	! $(VIEWS_SLOT) --lef $(VIEWS_SLOT_BAD)/swapped.lef > $(VIEWS_SLOT_BAD)/swapped.txt
	@grep '^FAIL' $(VIEWS_SLOT_BAD)/swapped.txt
	grep -q "^FAIL: slot: 2 of [0-9]* pins out of the slot's order, the first at position 1: blank_gate\[1\]" \
	  $(VIEWS_SLOT_BAD)/swapped.txt
	sed -e 's/^  OBS$$/  OBS\n    LAYER M7 ;\n      RECT 0 0 1 138.24 ;/' $(VIEWS_SLOT_LEF) > $(VIEWS_SLOT_BAD)/closed.lef
	! $(VIEWS_SLOT) --lef $(VIEWS_SLOT_BAD)/closed.lef > $(VIEWS_SLOT_BAD)/closed.txt
	@grep '^FAIL' $(VIEWS_SLOT_BAD)/closed.txt
	grep -q '^FAIL: slot: 16 of [0-9]* reserved M7 tracks are blocked in the abstract, the first at x = 0.016 um' \
	  $(VIEWS_SLOT_BAD)/closed.txt
	! $(VIEWS_SLOT) --lef $(VIEWS_SLOT_BAD)/missing.lef > $(VIEWS_SLOT_BAD)/missing.txt
	@grep '^FAIL' $(VIEWS_SLOT_BAD)/missing.txt
	grep -q '^FAIL: slot: cannot read .*missing.lef' $(VIEWS_SLOT_BAD)/missing.txt
	@echo "views-slot-bad: every bad abstract was refused"
