# proofs that the mutants no bench run can see leave the ports unchanged, run standalone
# (make -f tests/formal/formal.mk formal) or from the top Makefile

SHELL := /bin/bash

SBY ?= sby
PYTHON ?= python3

# the proofs' configurations name these paths, so the folder is fixed
FORMAL_DIR := build/formal
FORMAL_LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FORMAL_CELLS := $(addprefix $(FORMAL_DIR)/cells/,asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz)
FORMAL_MUTATE = $(PYTHON) tests/formal/mutate.py

# each job's configuration and task
FORMAL_JOB_timeline := tests/formal/timeline_write_enable.sby proof
FORMAL_JOB_tracker_cellular := tests/formal/tracker_taken_data.sby cellular
FORMAL_JOB_tracker_connectivity := tests/formal/tracker_taken_data.sby connectivity
FORMAL_JOB_tracker_a1_connectivity := tests/formal/tracker_taken_data.sby a1_connectivity
FORMAL_JOB_reset_bypass := tests/formal/reset_bypass.sby proof
FORMAL_JOB_timeline_bad := tests/formal/timeline_write_enable.sby bad
FORMAL_JOB_tracker_bad := tests/formal/tracker_taken_data.sby bad
FORMAL_JOB_reset_bypass_bad := tests/formal/reset_bypass.sby bad
FORMAL_JOB_late_schedule := tests/formal/late_schedule.sby proof
FORMAL_JOB_late_schedule_bad := tests/formal/late_schedule.sby bad
FORMAL_JOB_late_schedule_b0 := tests/formal/late_schedule.sby b0
FORMAL_JOB_window_pair_cellular := tests/formal/window_pair.sby cellular
FORMAL_JOB_window_pair_connectivity := tests/formal/window_pair.sby connectivity
FORMAL_JOB_window_pair_a0_connectivity := tests/formal/window_pair.sby a0_connectivity
FORMAL_JOB_window_pair_bad := tests/formal/window_pair.sby bad
FORMAL_JOB_window_pair_b0_cellular := tests/formal/window_pair.sby b0_cellular
FORMAL_JOB_window_pair_b0_connectivity := tests/formal/window_pair.sby b0_connectivity
FORMAL_JOB_tracker_b0_cellular := tests/formal/tracker_taken_data.sby b0_cellular
FORMAL_JOB_tracker_b0_connectivity := tests/formal/tracker_taken_data.sby b0_connectivity
FORMAL_JOB_gnss_tail_held := tests/formal/gnss_tail_held.sby proof
FORMAL_JOB_gnss_tail_held_bad := tests/formal/gnss_tail_held.sby bad
FORMAL_JOB_timeline_d0 := tests/formal/timeline_d0.sby d0
FORMAL_JOB_timeline_d0_c1 := tests/formal/timeline_d0.sby c1
FORMAL_JOB_timeline_d0_bad := tests/formal/timeline_d0.sby bad
FORMAL_JOB_window_pair_e0_cellular := tests/formal/window_pair_e0.sby cellular
FORMAL_JOB_window_pair_e0_connectivity := tests/formal/window_pair_e0.sby connectivity
FORMAL_JOB_window_pair_e0_bad := tests/formal/window_pair_e0.sby bad
FORMAL_JOB_empty_flag_a0 := tests/formal/tracker_empty_flag.sby both
FORMAL_JOB_empty_flag_a0_slot0 := tests/formal/tracker_empty_flag.sby slot0
FORMAL_JOB_empty_flag_a0_slot1 := tests/formal/tracker_empty_flag.sby slot1
FORMAL_JOB_empty_flag_a0_zero := tests/formal/tracker_empty_flag.sby zero
FORMAL_JOB_empty_flag_bad := tests/formal/tracker_empty_flag.sby bad

FORMAL_PROOFS := timeline tracker_cellular tracker_connectivity tracker_a1_connectivity reset_bypass late_schedule \
  late_schedule_b0 window_pair_cellular window_pair_connectivity window_pair_a0_connectivity window_pair_b0_cellular \
  window_pair_b0_connectivity tracker_b0_cellular tracker_b0_connectivity gnss_tail_held timeline_d0 timeline_d0_c1 \
  window_pair_e0_cellular window_pair_e0_connectivity empty_flag_a0 empty_flag_a0_slot0 empty_flag_a0_slot1 \
  empty_flag_a0_zero
FORMAL_BAD := timeline_bad tracker_bad reset_bypass_bad late_schedule_bad window_pair_bad gnss_tail_held_bad timeline_d0_bad \
  window_pair_e0_bad empty_flag_bad

FORMAL_MUTANTS := $(FORMAL_DIR)/timeline_write_stuck.sv $(FORMAL_DIR)/reset_sync_bypass_stuck.sv \
  $(FORMAL_DIR)/window_tracker_empty_stuck.sv
FORMAL_BAD_INPUTS := $(FORMAL_DIR)/fakeram7_128x64_write_first.sv $(FORMAL_DIR)/window_tracker_unqualified.sv \
  $(FORMAL_DIR)/reset_sync_select_stuck.sv

.PHONY: formal formal-bad

formal: $(addprefix formal-job-,$(FORMAL_PROOFS))

formal-bad: $(addprefix formal-job-,$(FORMAL_BAD))

# kit cells that the proofs read from Liberty
$(FORMAL_DIR)/cells/%.lib.gz:
	@mkdir -p $(dir $@)
	@test -s $(FORMAL_LIBERTY_DIR)/$*.lib.gz || { echo "formal: no Liberty $(FORMAL_LIBERTY_DIR)/$*.lib.gz (FLOW_HOME unset?)"; exit 1; }
	@cp $(FORMAL_LIBERTY_DIR)/$*.lib.gz $@

# the drawn mutants
$(FORMAL_DIR)/timeline_write_stuck.sv: rtl/timeline.sv tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) $< $@ 'module timeline (' 'module timeline_mutant (' \
	  '.write_enable (write),' ".write_enable (1'b1),"

$(FORMAL_DIR)/reset_sync_bypass_stuck.sv: rtl/reset_sync.sv tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) $< $@ 'module reset_sync (' 'module reset_sync_mutant (' \
	  '.B1 (functional_mode),' ".B1 (1'b1),"

# The empty flag that a landing does not load, on the slots that LANDS leaves at 0: the flag keeps its value
# (HOLD) or takes 0. A kept flag stays a register that holds its start value, as the sign-off's mutant does; a
# flag with no assignment left would read as a free input in every cycle.
$(FORMAL_DIR)/window_tracker_empty_stuck.sv: rtl/window_tracker.sv tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) $< $@ \
	  $$'module window_tracker #(\n  parameter bit CONNECTIVITY = 1\'b0\n)' \
	  $$'module window_tracker_mutant #(\n  parameter bit CONNECTIVITY = 1\'b0,\n  parameter logic [1:0] LANDS = 2\'b00,\n  parameter bit HOLD = 1\'b1\n)' \
	  '        slot_empty[s] <= sum_empty;' "        slot_empty[s] <= LANDS[s] ? sum_empty : (HOLD ? slot_empty[s] : 1'b0);"

# Bad inputs, each a change that the ports show: a memory that returns the word being written, a tracker
# whose capture stage loads taken_data without taken_valid, and a bypass select held in functional mode.
$(FORMAL_DIR)/fakeram7_128x64_write_first.sv: tb/macros/fakeram7_128x64.sv tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) $< $@ 'rd_out <= words[addr_in];' 'rd_out <= we_in ? wd_in : words[addr_in];'

$(FORMAL_DIR)/window_tracker_unqualified.sv: rtl/window_tracker.sv tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) $< $@ 'if (taken_valid) begin' 'begin'

$(FORMAL_DIR)/reset_sync_select_stuck.sv: rtl/reset_sync.sv tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) $< $@ 'module reset_sync (' 'module reset_sync_mutant (' \
	  '.A (scan_mode),' ".A (1'b0)," '.A1 (scan_mode),' ".A1 (1'b0),"

# A1's proofs read the patched copy, which the configurations name
FORMAL_A1_DIR := build/a1/change_2

formal-job-late_schedule: $(FORMAL_A1_DIR)/.patched
formal-job-late_schedule_b0: build/b0/.patched $(FORMAL_A1_DIR)/.patched
formal-job-late_schedule_bad: $(FORMAL_DIR)/register_bridge_clear_first.sv
formal-job-window_pair_cellular formal-job-window_pair_connectivity: $(FORMAL_A1_DIR)/.patched
formal-job-tracker_a1_connectivity: $(FORMAL_A1_DIR)/.patched
formal-job-window_pair_b0_cellular formal-job-window_pair_b0_connectivity: build/b0/.patched
formal-job-tracker_b0_cellular formal-job-tracker_b0_connectivity: build/b0/.patched
formal-job-gnss_tail_held formal-job-gnss_tail_held_bad: build/c1/.patched

# D0's timeline proof reads D0's patched copy, and C1's for the same reference
formal-job-timeline_d0 formal-job-timeline_d0_bad: build/d0/.patched
formal-job-timeline_d0_c1: build/c1/.patched
formal-job-timeline_d0_bad: $(FORMAL_DIR)/timeline_d0_level_write_first.sv

# a write and a take together raise the level, because the update gives the write priority as C1's does
$(FORMAL_DIR)/timeline_d0_level_write_first.sv: build/d0/.patched tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) build/d0/rtl/timeline.sv $@ 'if (write && !take)' 'if (write)'

# E0's tracker proofs read E0's patched copy
formal-job-window_pair_e0_cellular formal-job-window_pair_e0_connectivity formal-job-window_pair_e0_bad: build/e0/.patched
formal-job-window_pair_e0_bad: $(FORMAL_DIR)/window_tracker_e0_start_high.sv

# A start compare that merges its halves without the low half, so a window starts up to 65,535 ticks early.
# The copy also follows the date of the patched tracker itself, so that a run that keeps build/e0 (make -o)
# still mutates the tracker that the proofs read.
build/e0/rtl/window_tracker.sv: build/e0/.patched ;

$(FORMAL_DIR)/window_tracker_e0_start_high.sv: build/e0/.patched build/e0/rtl/window_tracker.sv tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) build/e0/rtl/window_tracker.sv $@ \
	  'start_reached[s] = start_above_high[s] || (start_equal_high[s] && start_reached_low[s]);' \
	  'start_reached[s] = start_above_high[s] || start_equal_high[s];'

# a clear that wins over a set in the same cycle
$(FORMAL_DIR)/register_bridge_clear_first.sv: $(FORMAL_A1_DIR)/.patched tests/formal/mutate.py
	@mkdir -p $(dir $@)
	@$(FORMAL_MUTATE) $(FORMAL_A1_DIR)/rtl/register_bridge.sv $@ \
	  $$'    end else if (late_arrival) begin\n      late_schedule <= 1\'b1;\n    end else if (late_clear) begin\n      late_schedule <= 1\'b0;\n' \
	  $$'    end else if (late_clear) begin\n      late_schedule <= 1\'b0;\n    end else if (late_arrival) begin\n      late_schedule <= 1\'b1;\n'

# A proof passes on PASS alone. A bad input must fail with a counterexample at one of the ports.
formal-job-%: $(FORMAL_CELLS) $(FORMAL_MUTANTS) $(FORMAL_BAD_INPUTS)
	@test -n '$(FORMAL_JOB_$*)' || { echo "formal: no job $*"; exit 1; }
	@rm -rf $(FORMAL_DIR)/$* $(FORMAL_DIR)/$*.log
	@$(SBY) -f -d $(FORMAL_DIR)/$* $(FORMAL_JOB_$*) > $(FORMAL_DIR)/$*.log 2>&1 || true
	@verdict=$$(cut -d' ' -f1 $(FORMAL_DIR)/$*/status 2>/dev/null); \
	  failed=$$(grep -o 'failed assertion [^ ]*' $(FORMAL_DIR)/$*.log | head -n 1 | cut -d' ' -f3); \
	  case "$*" in \
	    *_bad) expected="FAIL at a port"; \
	      [ "$$verdict" = FAIL ] && [ -s $(FORMAL_DIR)/$*/engine_0/trace.vcd ] && [[ "$$failed" == *_port ]] \
	        && verdict="FAIL at a port";; \
	    *) expected=PASS;; \
	  esac; \
	  if [ "$$verdict" = "$$expected" ]; then \
	    case "$*" in \
	      *_bad) echo "formal $*: rejected, counterexample at $$failed";; \
	      *) echo "formal $*: pass, $$(grep -o 'successful proof[^.]*' $(FORMAL_DIR)/$*.log | head -n 1)";; \
	    esac; \
	  else \
	    grep -m 5 'ERROR\|failed assertion\|Assert failed' $(FORMAL_DIR)/$*.log; \
	    echo "formal $*: $${verdict:-no verdict}, expected $$expected, see $(FORMAL_DIR)/$*.log"; exit 1; \
	  fi

# run standalone, the patched copy comes from the revision's own rules
ifeq ($(filter eco/eco.mk,$(MAKEFILE_LIST)),)
include eco/eco.mk
endif
ifeq ($(filter flow/b0.mk,$(MAKEFILE_LIST)),)
include flow/b0.mk
endif
ifeq ($(filter flow/c1.mk,$(MAKEFILE_LIST)),)
include flow/c1.mk
endif
ifeq ($(filter flow/d0.mk,$(MAKEFILE_LIST)),)
include flow/d0.mk
endif
ifeq ($(filter flow/e0.mk,$(MAKEFILE_LIST)),)
include flow/e0.mk
endif
