# power of a revision's final layout with no LLR beats, the locked workload's beats and a beat every cycle,
# the locked figure set beside sign-off's for calibration; an estimate for the integration notes only

POWER_BEATS_REV ?= c1
POWER_BEATS_SOURCE ?= build/$(POWER_BEATS_REV)
POWER_BEATS_FINAL ?= build/$(POWER_BEATS_REV)/final
POWER_BEATS_OUT ?= build/power_beats/$(POWER_BEATS_REV)
POWER_BEATS_CONFIG ?= signoff/mudanjiang_idc_$(POWER_BEATS_REV).toml
POWER_BEATS_LIMITS ?= signoff/mudanjiang_idc_$(POWER_BEATS_REV).limits.toml
POWER_BEATS_SIGNOFF ?= $(wildcard build/signoff/$(POWER_BEATS_REV)/report.json)
POWER_BEATS_SETTINGS ?= $(if $(filter d0,$(POWER_BEATS_REV)),flow/d0.tcl)
POWER_BEATS_MARGIN ?= 2.0
POWER_BEATS_THREADS ?= 4
POWER_BEATS_PERIOD_NS ?= 0.678168
POWER_BEATS_KEEP_VCD ?=
POWER_BEATS_PYTHON ?= python3
POWER_BEATS_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

POWER_BEATS_TOP := mudanjiang_idc
POWER_BEATS_SCRIPT = $(POWER_BEATS_PYTHON) scripts/workload_beats.py
POWER_BEATS_CASE := tests/cases/workload.hex
POWER_BEATS_BENCH := tb/mudanjiang_idc_tb.sv
POWER_BEATS_COPY = $(POWER_BEATS_OUT)/layout
POWER_BEATS_LAYOUT = $(POWER_BEATS_COPY)/$(POWER_BEATS_TOP).odb
POWER_BEATS_SPEF = $(POWER_BEATS_COPY)/$(POWER_BEATS_TOP).spef
POWER_BEATS_CELLS = $(sort $(wildcard $(POWER_BEATS_CELL_DIR)/*_RVT_*.v)) $(wildcard $(POWER_BEATS_CELL_DIR)/empty.v)
POWER_BEATS_MODELS = $(shell $(POWER_BEATS_SCRIPT) models $(POWER_BEATS_CONFIG))
POWER_BEATS_RUN_ENV = PLATFORM_DIR=$(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7) FLOW_BUILD=$(POWER_BEATS_OUT) \
  THREADS=$(POWER_BEATS_THREADS) FLOW_SETTINGS=$(POWER_BEATS_SETTINGS) \
  POWER_BEATS_LAYOUT=$(POWER_BEATS_LAYOUT) POWER_BEATS_SPEF=$(POWER_BEATS_SPEF) POWER_BEATS_SCOPE=mudanjiang_idc_tb/dut

# the kit has models of the regular threshold only, and the others behave alike
POWER_BEATS_CELL_MAP := sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/'

.PHONY: power-beats power-beats-bad

power-beats: $(POWER_BEATS_OUT)/summary.txt

$(POWER_BEATS_OUT)/summary.txt: $(foreach variant,none locked every,$(POWER_BEATS_OUT)/$(variant)/power.txt) \
  scripts/workload_beats.py $(POWER_BEATS_LIMITS)
	$(POWER_BEATS_SCRIPT) summary --folder $(POWER_BEATS_OUT) --limits $(POWER_BEATS_LIMITS) \
	  --label "$(POWER_BEATS_REV) final layout" --margin $(POWER_BEATS_MARGIN) \
	  $(if $(POWER_BEATS_SIGNOFF),--signoff $(POWER_BEATS_SIGNOFF))

# The layout and sources are inputs only: rules elsewhere rebuild them, and this estimate must never start
# that. Their sizes and times stand in a list that changes only when they do. The layout is copied, so that
# all three variants see one layout even while it is being built again.
POWER_BEATS_FINAL_FILES = $(addprefix $(POWER_BEATS_FINAL)/$(POWER_BEATS_TOP).,odb spef v)
POWER_BEATS_INPUTS = $(POWER_BEATS_FINAL_FILES) \
  $(addprefix $(POWER_BEATS_SOURCE)/,$(POWER_BEATS_CASE) $(POWER_BEATS_BENCH) tb/ring_master.sv rtl/idc_pkg.sv)

$(POWER_BEATS_OUT)/inputs.txt: power-beats-inputs
	@for file in $(POWER_BEATS_INPUTS); do \
	  test -s $$file || { echo "power-beats: $$file is missing or empty"; exit 1; }; done
	@mkdir -p $(POWER_BEATS_COPY)
	@stat -c '%Y %s %n' $(POWER_BEATS_INPUTS) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else \
	  cp $(POWER_BEATS_FINAL_FILES) $(POWER_BEATS_COPY)/ \
	  && stat -c '%Y %s %n' $(POWER_BEATS_INPUTS) | cmp -s - $@.tmp \
	  || { echo "power-beats: $(POWER_BEATS_FINAL) changed while it was copied"; exit 1; }; \
	  mv $@.tmp $@; echo "power-beats: layout copied from $(POWER_BEATS_FINAL)"; fi

.PHONY: power-beats-inputs
power-beats-inputs:

# both are kept as they stand when a new copy is the same, so that no run starts again for nothing
$(POWER_BEATS_OUT)/netlist.v: $(POWER_BEATS_OUT)/inputs.txt
	$(POWER_BEATS_CELL_MAP) $(POWER_BEATS_COPY)/$(POWER_BEATS_TOP).v > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(POWER_BEATS_OUT)/variants.txt: $(POWER_BEATS_OUT)/inputs.txt scripts/workload_beats.py
	$(POWER_BEATS_SCRIPT) write --source $(POWER_BEATS_SOURCE) --out $(POWER_BEATS_OUT) > $@.tmp
	@for variant in none locked every; do \
	  sha256sum $(POWER_BEATS_OUT)/$$variant/$(POWER_BEATS_CASE) $(POWER_BEATS_OUT)/$$variant/$(POWER_BEATS_BENCH); \
	done >> $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
	@head -n 3 $@

.SECONDARY: $(foreach variant,none locked every,$(POWER_BEATS_OUT)/$(variant)/beats.json)

# One variant at a time, so that a single dump of about 4 GB stands on disk and the thread limit holds under -j.
$(POWER_BEATS_OUT)/locked/beats.json: | $(POWER_BEATS_OUT)/none/power.txt
$(POWER_BEATS_OUT)/every/beats.json: | $(POWER_BEATS_OUT)/locked/power.txt

$(POWER_BEATS_OUT)/%/beats.json: $(POWER_BEATS_OUT)/inputs.txt $(POWER_BEATS_OUT)/variants.txt $(POWER_BEATS_OUT)/netlist.v \
  $(POWER_BEATS_CONFIG)
	@$(if $(value POWER_BEATS_SIM),true,{ echo "power-beats: no simulator command is defined"; exit 1; })
	@test -n "$(strip $(POWER_BEATS_CELLS))" || { echo "power-beats: no cell models in '$(POWER_BEATS_CELL_DIR)'"; exit 1; }
	@test -n "$(strip $(POWER_BEATS_MODELS))" || { echo "power-beats: no macro models in $(POWER_BEATS_CONFIG)"; exit 1; }
	@rm -f $@ $(@D)/run.vcd
	/usr/bin/time -f '%e' -o $(@D)/sim.time $(call POWER_BEATS_SIM,$(@D),$(POWER_BEATS_CELLS), \
	  $(POWER_BEATS_SOURCE)/rtl/idc_pkg.sv $(POWER_BEATS_MODELS) $(POWER_BEATS_OUT)/netlist.v \
	  $(POWER_BEATS_SOURCE)/tb/ring_master.sv $(@D)/$(POWER_BEATS_BENCH),$(@D)/run.vcd) > $(@D)/sim.log 2>&1 \
	  || { tail -n 20 $(@D)/sim.log; echo "power-beats: the $* run stopped early, see $(@D)/sim.log"; exit 1; }
	$(POWER_BEATS_SCRIPT) check --variant $* --log $(@D)/sim.log --case $(@D)/$(POWER_BEATS_CASE) \
	  --locked $(POWER_BEATS_SOURCE)/$(POWER_BEATS_CASE) --vcd $(@D)/run.vcd --out $@

# the dump is removed once its power is read, unless POWER_BEATS_KEEP_VCD is set
$(POWER_BEATS_OUT)/%/power.txt: $(POWER_BEATS_OUT)/%/beats.json $(POWER_BEATS_OUT)/inputs.txt flow/power_beats.tcl \
  flow/config.tcl flow/lib.tcl constraints/func.sdc $(POWER_BEATS_SETTINGS)
	@$(if $(value POWER_BEATS_STA),true,{ echo "power-beats: no timer command is defined"; exit 1; })
	@rm -f $@
	$(POWER_BEATS_RUN_ENV) POWER_BEATS_VCD=$(@D)/run.vcd POWER_BEATS_REPORT=$@.tmp \
	  /usr/bin/time -f '%e' -o $(@D)/power.time $(call POWER_BEATS_STA,flow/power_beats.tcl) > $(@D)/power.log 2>&1 \
	  || { grep -v 'STA-1212' $(@D)/power.log | tail -n 12; echo "power-beats: the $* power run failed"; exit 1; }
	@mv $@.tmp $@
	@grep '^power: .* mW' $(@D)/power.log
	@$(if $(POWER_BEATS_KEEP_VCD),true,rm -f $(@D)/run.vcd)

# Each bad input must be refused with its own reason: a dump that is missing, a bench whose stream source
# no longer takes the edit, a case file with one window moved, runs whose beats do not fit the variant, and
# a sign-off figure 10% away from the locked estimate.
POWER_BEATS_BAD := $(POWER_BEATS_OUT)/bad

define power_beats_refused
	@if $(3) > $(POWER_BEATS_BAD)/$(1).log 2>&1; then echo "power-beats-bad: $(1) was accepted"; exit 1; fi
	@grep -q '$(2)' $(POWER_BEATS_BAD)/$(1).log \
	  || { cat $(POWER_BEATS_BAD)/$(1).log; echo "power-beats-bad: $(1) failed for another reason"; exit 1; }
	@echo "$(1): $$(grep -m 1 '$(2)' $(POWER_BEATS_BAD)/$(1).log)"
endef

power-beats-bad: $(POWER_BEATS_OUT)/summary.txt
	@rm -rf $(POWER_BEATS_BAD) && mkdir -p $(POWER_BEATS_BAD)/source/tests/cases $(POWER_BEATS_BAD)/source/tb
	$(call power_beats_refused,missing_dump,run.vcd is missing or empty,$(POWER_BEATS_RUN_ENV) \
	  POWER_BEATS_VCD=$(POWER_BEATS_BAD)/run.vcd POWER_BEATS_REPORT=$(POWER_BEATS_BAD)/power.txt \
	  $(call POWER_BEATS_STA,flow/power_beats.tcl))
	@cp $(POWER_BEATS_SOURCE)/$(POWER_BEATS_CASE) $(POWER_BEATS_BAD)/source/$(POWER_BEATS_CASE)
	@cp $(POWER_BEATS_OUT)/every/$(POWER_BEATS_BENCH) $(POWER_BEATS_BAD)/source/$(POWER_BEATS_BENCH)
	$(call power_beats_refused,bench_without_wait,wait for a final symbol was found 0 times,$(POWER_BEATS_SCRIPT) \
	  write --source $(POWER_BEATS_BAD)/source --out $(POWER_BEATS_BAD)/variants --variants every)
	@awk '!done && /^02/ { digit = index("0123456789abcdef", substr($$0, 40, 1)) % 16; \
	  $$0 = substr($$0, 1, 39) substr("0123456789abcdef", digit + 1, 1) substr($$0, 41); done = 1 } { print }' \
	  $(POWER_BEATS_SOURCE)/$(POWER_BEATS_CASE) > $(POWER_BEATS_BAD)/moved.hex
	$(call power_beats_refused,window_moved,its schedule differs,$(POWER_BEATS_SCRIPT) check --variant locked \
	  --log $(POWER_BEATS_OUT)/locked/sim.log --case $(POWER_BEATS_BAD)/moved.hex \
	  --locked $(POWER_BEATS_SOURCE)/$(POWER_BEATS_CASE))
	$(call power_beats_refused,locked_as_every,without a beat,$(POWER_BEATS_SCRIPT) check --variant every \
	  --log $(POWER_BEATS_OUT)/locked/sim.log --case $(POWER_BEATS_OUT)/locked/$(POWER_BEATS_CASE) \
	  --locked $(POWER_BEATS_SOURCE)/$(POWER_BEATS_CASE))
	$(call power_beats_refused,locked_as_none,BENCH PASS,$(POWER_BEATS_SCRIPT) check --variant none \
	  --log $(POWER_BEATS_OUT)/locked/sim.log --case $(POWER_BEATS_OUT)/locked/$(POWER_BEATS_CASE) \
	  --locked $(POWER_BEATS_SOURCE)/$(POWER_BEATS_CASE))
	@cp -r $(foreach variant,none locked every,$(POWER_BEATS_OUT)/$(variant)) $(POWER_BEATS_BAD)/
	@awk '$$1 == "locked" { printf "{\"figures\": {\"power_mw\": %.3f}}\n", 1.1 * $$7 }' $(POWER_BEATS_OUT)/summary.txt \
	  > $(POWER_BEATS_BAD)/report.json
	$(call power_beats_refused,signoff_far,OUTSIDE the margin,$(POWER_BEATS_SCRIPT) summary --folder $(POWER_BEATS_BAD) \
	  --limits $(POWER_BEATS_LIMITS) --label bad --margin $(POWER_BEATS_MARGIN) --signoff $(POWER_BEATS_BAD)/report.json)
	@echo "power-beats-bad: every bad input refused"
