# four-state reset run and scan shift run in Poppy; standalone (make -f tools/checks.mk TARGET) or included

SHELL := /bin/bash

POPPY ?= poppy
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_FLOW ?= $(or $(FLOW_BUILD),build/flow)
CHECKS_TOP := mudanjiang_idc
CHECKS_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_CELLS = $(sort $(wildcard $(CHECKS_CELL_DIR)/*_RVT_*.v)) $(wildcard $(CHECKS_CELL_DIR)/empty.v)
CHECKS_MACROS := tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv
CHECKS_RTL = $(shell sed -e 's/\#.*//' rtl/files.f)

# the kit has models of the regular threshold only, and the others behave alike
CHECKS_CELL_MAP := sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/'

# four states are the default, and the zero-delay cell models run without their timing checks
CHECKS_SIM = /usr/bin/time -f '%e' -o $(2).time $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads $(CHECKS_THREADS) \
  --build-threads $(CHECKS_THREADS) -nospecify $(addprefix -v ,$(CHECKS_CELLS)) $(1) > $(2) 2>&1

define checks_cells
	@test -n "$(strip $(CHECKS_CELLS))" || { echo "no cell models in '$(CHECKS_CELL_DIR)' (FLOW_HOME unset?)"; exit 1; }
endef

define checks_input
	@test -s $(1) || { echo "$(2): $(1) is missing or empty"; exit 1; }
endef

# four-state reset run
RESET_X_DIR = $(CHECKS_DIR)/reset_x
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_BENCH := tests/reset_x_tb.sv
RESET_X_BAD_RTL = $(patsubst rtl/%,$(RESET_X_DIR)/bad_rtl/%,$(CHECKS_RTL))

define reset_x_verdict
	@grep -h '^RESET-X \(ERROR\|FAIL\)\|^FATAL\|error:' $(2) | head -n 12 || true
	@grep -q '^RESET-X PASS' $(2) && [ "$$(cat $(2).status)" = 0 ] \
	  && echo "reset-x $(1): pass in $$(tail -n 1 $(2).time) s, $$(grep -o '[0-9]* of 15 control output bits unknown' $(2)) at the start" \
	  || { echo "reset-x $(1): FAIL, see $(2)"; exit 1; }
endef

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-bad scan-shift scan-shift-bad

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(checks_cells)
	@mkdir -p $(RESET_X_DIR)
	@$(call CHECKS_SIM,--top reset_x_tb $(CHECKS_MACROS) $(CHECKS_RTL) $(RESET_X_BENCH),$(RESET_X_DIR)/rtl.log); \
	  echo $$? > $(RESET_X_DIR)/rtl.log.status
	$(call reset_x_verdict,rtl,$(RESET_X_DIR)/rtl.log)

reset-x-netlist:
	$(checks_cells)
	$(call checks_input,$(RESET_X_NETLIST),reset-x netlist)
	@mkdir -p $(RESET_X_DIR)/netlist
	@$(CHECKS_CELL_MAP) $(RESET_X_NETLIST) > $(RESET_X_DIR)/netlist/$(CHECKS_TOP).v
	@$(call CHECKS_SIM,--top reset_x_tb $(CHECKS_MACROS) $(RESET_X_DIR)/netlist/$(CHECKS_TOP).v $(RESET_X_BENCH),$(RESET_X_DIR)/netlist.log); \
	  echo $$? > $(RESET_X_DIR)/netlist.log.status
	$(call reset_x_verdict,netlist $(RESET_X_NETLIST),$(RESET_X_DIR)/netlist.log)

# the llr valid pipeline without its reset keeps the unknown start through the reset
reset-x-bad:
	$(checks_cells)
	@rm -rf $(RESET_X_DIR)/bad_rtl && mkdir -p $(RESET_X_DIR)/bad_rtl
	@cp $(CHECKS_RTL) $(RESET_X_DIR)/bad_rtl/
	sed -i -e "s/^\( *\)beat_valid <= '0;/\1\/\/ reset removed/" $(RESET_X_DIR)/bad_rtl/llr_lookup.sv
	@! cmp -s rtl/llr_lookup.sv $(RESET_X_DIR)/bad_rtl/llr_lookup.sv || { echo "reset-x-bad: the reset was not removed"; exit 1; }
	@! $(call CHECKS_SIM,--top reset_x_tb $(CHECKS_MACROS) $(RESET_X_BAD_RTL) $(RESET_X_BENCH),$(RESET_X_DIR)/bad.log)
	@grep -h '^RESET-X \(ERROR\|FAIL\)' $(RESET_X_DIR)/bad.log | head -n 4
	@grep -q '^RESET-X FAIL' $(RESET_X_DIR)/bad.log
	@grep -q '^RESET-X ERROR .*: llr_out_tvalid is x' $(RESET_X_DIR)/bad.log
	@! grep -q '^RESET-X PASS' $(RESET_X_DIR)/bad.log
	@echo "reset-x-bad: the reset check rejects the RTL without the llr valid reset ($$(tail -n 1 $(RESET_X_DIR)/bad.log.time) s)"

# scan shift through every chain of the last stage's netlist
SCAN_DIR = $(CHECKS_DIR)/scan_shift
SCAN_STAGE ?= $(lastword $(foreach stage,place cts groute route eco final,$(if $(wildcard $(CHECKS_FLOW)/$(stage)/$(CHECKS_TOP).v),$(stage))))
SCAN_NETLIST ?= $(CHECKS_FLOW)/$(SCAN_STAGE)/$(CHECKS_TOP).v
SCAN_REPORT ?= $(firstword $(wildcard $(dir $(SCAN_NETLIST))scan_chains.txt $(CHECKS_FLOW)/cts/scan_chains.txt) $(CHECKS_FLOW)/place/scan_chains.txt)
SCAN_BENCH := tests/scan_shift_tb.sv
SCAN_CHAINS = python3 scripts/scan_chains.py

# trace, shift and judge one netlist in folder $(2); the verdict's status is left in check.status
define scan_shift_run
	@mkdir -p $(2)
	@$(SCAN_CHAINS) trace --netlist $(1) --report $(SCAN_REPORT) --out $(2)/chains.json --stimulus $(2)/stimulus.mem
	@$(CHECKS_CELL_MAP) $(1) > $(2)/netlist.v
	@$(call CHECKS_SIM,--top scan_shift_tb $(CHECKS_MACROS) $(2)/netlist.v $(SCAN_BENCH) +stimulus=$(2)/stimulus.mem \
	  +response=$(2)/response.txt +cycles=$$(wc -l < $(2)/stimulus.mem),$(2)/sim.log) \
	  || { tail -n 20 $(2)/sim.log; echo "scan-shift: the simulation failed, see $(2)/sim.log"; exit 1; }
	@echo "scan shift: $$(grep -o 'shifted .*' $(2)/sim.log) in $$(tail -n 1 $(2)/sim.log.time) s"
	@$(SCAN_CHAINS) check --chains $(2)/chains.json --stimulus $(2)/stimulus.mem --response $(2)/response.txt \
	  > $(2)/check.txt; echo $$? > $(2)/check.status
endef

scan-shift:
	$(checks_cells)
	$(call checks_input,$(SCAN_NETLIST),scan-shift)
	$(call checks_input,$(SCAN_REPORT),scan-shift)
	@echo "scan shift: $(SCAN_NETLIST), chains planned in $(SCAN_REPORT)"
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR))
	@cat $(SCAN_DIR)/check.txt
	@test "$$(cat $(SCAN_DIR)/check.status)" = 0

# two flops of chains 2 and 9 trade scan inputs and chain 17 is cut; the shift must catch all three, and only them
SCAN_BAD_DIR = $(CHECKS_DIR)/scan_shift_bad

scan-shift-bad:
	$(checks_cells)
	$(call checks_input,$(SCAN_NETLIST),scan-shift-bad)
	$(call checks_input,$(SCAN_REPORT),scan-shift-bad)
	@mkdir -p $(SCAN_BAD_DIR)
	@$(SCAN_CHAINS) damage --netlist $(SCAN_NETLIST) --out $(SCAN_BAD_DIR)/$(CHECKS_TOP).v --swap 2 300 9 310 --cut 17 50
	$(call scan_shift_run,$(SCAN_BAD_DIR)/$(CHECKS_TOP).v,$(SCAN_BAD_DIR))
	@grep -v '^pass' $(SCAN_BAD_DIR)/check.txt
	@test "$$(cat $(SCAN_BAD_DIR)/check.status)" != 0
	@grep -q '^SCAN-SHIFT FAIL' $(SCAN_BAD_DIR)/check.txt
	@for chain in 2 9 17; do grep -q "^FAIL chain *$$chain .* shift: " $(SCAN_BAD_DIR)/check.txt \
	  || { echo "scan-shift-bad: the shift did not catch chain $$chain"; exit 1; }; done
	@test "$$(grep -c '^pass chain' $(SCAN_BAD_DIR)/check.txt)" = 16 || { echo "scan-shift-bad: other chains failed too"; exit 1; }
	@echo "scan-shift-bad: the shift check rejects the netlist with swapped and cut chains"
