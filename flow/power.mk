# cell power of one sign-off run by class, unit and clock gate

POWER_RUN ?= build/signoff/mudanjiang_idc
POWER_NETLIST ?= build/flow/final/mudanjiang_idc.v
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_LABEL ?= $(notdir $(POWER_RUN))
POWER_COMPARE_RUN ?=
POWER_COMPARE_NETLIST ?=
POWER_COMPARE_ACTIVITY ?= $(if $(POWER_COMPARE_RUN),$(POWER_COMPARE_RUN)/activity/activity.tcl)
POWER_COMPARE_LABEL ?= $(notdir $(POWER_COMPARE_RUN))
POWER_OUT ?= build/power/$(notdir $(POWER_RUN))
POWER_GATES_NETLIST ?= build/b0/synth/mudanjiang_idc.v
POWER_GATES_LABEL ?= B0 synthesis
POWER_SCRIPT := python3 scripts/power_breakdown.py
POWER_TABLE := $(POWER_RUN)/power/instances.tsv

.PHONY: power-breakdown power-gates power-breakdown-bad

power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(POWER_SCRIPT) $(POWER_NETLIST) --power $(POWER_TABLE) --label "$(POWER_LABEL)" \
	  $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY)) \
	  $(if $(POWER_COMPARE_RUN),--compare $(POWER_COMPARE_NETLIST) $(POWER_COMPARE_RUN)/power/instances.tsv \
	    --compare-label "$(POWER_COMPARE_LABEL)" $(if $(POWER_COMPARE_ACTIVITY),--compare-activity $(POWER_COMPARE_ACTIVITY))) \
	  --output $(POWER_OUT)/power_breakdown.rst

# gate structure of a netlist alone, before any power run
power-gates:
	@mkdir -p $(POWER_OUT)
	$(POWER_SCRIPT) $(POWER_GATES_NETLIST) --label "$(POWER_GATES_LABEL)" \
	  --output $(POWER_OUT)/gate_structure.rst

# a power report cut short, a netlist without one flop and an activity file without one gate enable must
# each be rejected
POWER_BAD := $(POWER_OUT)/bad

power-breakdown-bad:
	@test -n "$(POWER_ACTIVITY)" || { echo "power-breakdown-bad: POWER_ACTIVITY is empty"; exit 1; }
	@mkdir -p $(POWER_BAD)
	@head -c $$(( $$(stat -c %s $(POWER_TABLE)) / 2 )) $(POWER_TABLE) > $(POWER_BAD)/truncated.tsv
	@awk '!done && !skip && /^ *(SDF|DFF)[A-Za-z0-9_]* / { skip = 1; print "dropped:" $$2 > "/dev/stderr" } \
	  skip { if (/;[ \t]*$$/) { skip = 0; done = 1 }; next } { print }' $(POWER_NETLIST) > $(POWER_BAD)/missing_flop.v
	@awk '!done && /\.ENA\)" / { done = 1; next } { print }' $(POWER_ACTIVITY) > $(POWER_BAD)/missing_enable.tcl
	@for case in truncated missing_flop missing_enable; do \
	  netlist=$(POWER_NETLIST); table=$(POWER_TABLE); activity=$(POWER_ACTIVITY); \
	  case $$case in \
	    truncated) table=$(POWER_BAD)/truncated.tsv ;; \
	    missing_flop) netlist=$(POWER_BAD)/missing_flop.v ;; \
	    missing_enable) activity=$(POWER_BAD)/missing_enable.tcl ;; \
	  esac; \
	  if $(POWER_SCRIPT) $$netlist --power $$table --activity $$activity > $(POWER_BAD)/$$case.log 2>&1; then \
	    echo "power-breakdown-bad: $$case was accepted"; exit 1; \
	  fi; \
	  grep -q 'FAIL:' $(POWER_BAD)/$$case.log || { echo "power-breakdown-bad: $$case gave no FAIL line"; exit 1; }; \
	  echo "$$case: $$(grep 'FAIL:' $(POWER_BAD)/$$case.log)"; \
	done
	@echo "power-breakdown-bad: every bad input rejected"
