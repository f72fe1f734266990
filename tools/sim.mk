# four-state simulation with Poppy; included by tb/bench.mk
# SIM_RUN takes the run's name and its extra plusargs, and runs from the project's root

POPPY ?= poppy
POPPY_SEED ?= 1

# The bench's verdict looks for its own pass line and Verilator's words alone, and bench.mk drops the exit status.
# A run in poppy therefore gets a BENCH FAIL line of its own when poppy exits non-zero or reports an error or a
# fatal error, as it does for the register file's model. bench.mk tests SIM_RUN inside single quotes, so the
# awk program stands in double quotes.
SIM_ERRORS = awk "{ print } /^(ERROR|FATAL): / { errors++ } \
  END { if (errors) print \"BENCH FAIL: the simulator reported \" errors \" errors\" }"

SIM_RUN = { $(POPPY) sim --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(POPPY_SEED) -DFUNCTIONAL -DUNIT_DELAY= \
  $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_FILES) +test=$(1) $(filter-out +verilator+%,$(2)) \
  +period_ns=$(CORE_PERIOD_NS) 2>&1 || echo "BENCH FAIL: the simulator exited with status $$?"; } | $(SIM_ERRORS)

# a revision's copy holds no tools/, so its runs read this file from the project's root
d0-bench-sim-%: d0-sources
	$(MAKE) -C $(D0_DIR) -I $(CURDIR) -f tb/bench.mk bench-sim-$* BENCH_DIR=bench

# A timeline that also reads the word it writes passes the bench's own checks in four states, and only the
# register file's model reports it. The unchanged copy must pass.
REGFILE_SIM_BAD ?= $(D0_DIR)/regfile_sim_bad
REGFILE_SIM_RUN = $(MAKE) -s -C $(REGFILE_SIM_BAD)/$(1) -I $(CURDIR) -f tb/bench.mk bench-sim-late_schedule \
  BENCH_DIR=bench

.PHONY: regfile-sim-bad
regfile-sim-bad: d0-sources
	@rm -rf $(REGFILE_SIM_BAD) && mkdir -p $(REGFILE_SIM_BAD)/kept $(REGFILE_SIM_BAD)/read
	@for copy in kept read; do cp -r $(D0_DIR)/rtl $(D0_DIR)/tb $(D0_DIR)/tests $(REGFILE_SIM_BAD)/$$copy/; done
	sed -i -e 's/\.read_enable   (take),/.read_enable   (take | write),/' \
	  -e 's/\.read_address  (read_pointer),/.read_address  (take ? read_pointer : write_pointer),/' \
	  $(REGFILE_SIM_BAD)/read/rtl/timeline.sv
	@! cmp -s $(D0_DIR)/rtl/timeline.sv $(REGFILE_SIM_BAD)/read/rtl/timeline.sv \
	  || { echo "regfile-sim-bad: the timeline was not changed"; exit 1; }
	$(call REGFILE_SIM_RUN,kept)
	@! $(call REGFILE_SIM_RUN,read) > $(REGFILE_SIM_BAD)/read.log 2>&1 \
	  || { echo "regfile-sim-bad: the changed copy passed"; exit 1; }
	@grep -m 1 'word [0-9]* read and written on one edge' $(REGFILE_SIM_BAD)/read/bench/sim-late_schedule.log
	@grep '^BENCH FAIL: the simulator' $(REGFILE_SIM_BAD)/read/bench/sim-late_schedule.log
	@grep -q '^BENCH FAIL: the simulator exited with status' $(REGFILE_SIM_BAD)/read/bench/sim-late_schedule.log \
	  && grep -q '^BENCH FAIL: the simulator reported' $(REGFILE_SIM_BAD)/read/bench/sim-late_schedule.log \
	  || { echo "regfile-sim-bad: the changed copy failed for another reason, see $(REGFILE_SIM_BAD)/read.log"; exit 1; }
	@echo "regfile-sim-bad: the four-state run fails on the model's error"

# The review runs of flow/review.mk in four states, on A0's mended sources and on E0's
REVIEW_SIM_A0 = $(POPPY) sim --top repairs_tb --timescale 1ns/1ps --seed $(POPPY_SEED) -DFUNCTIONAL -DUNIT_DELAY= \
  -GLANES=28 -GTICK=12 $(addprefix -v ,$(BENCH_CELLS)) $(MEND_A0_MACROS) $$(sed -e 's/\#.*//' rtl/files.f) \
  tb/ring_master.sv $(REPAIRS_BENCH)
REVIEW_SIM_E0 = $(POPPY) sim --top repairs_tb --timescale 1ns/1ps --seed $(POPPY_SEED) -DFUNCTIONAL -DUNIT_DELAY= \
  -GLANES=28 $(addprefix -v ,$(BENCH_CELLS)) $(addprefix $(E0_DIR)/,$(MEND_D0_MACROS)) \
  $$(sed -e 's/\#.*//' -e '/^ *$$/d' -e 's|^|$(E0_DIR)/|' $(E0_DIR)/rtl/files.f) $(E0_DIR)/tb/ring_master.sv \
  $(REPAIRS_BENCH)

.PHONY: review-sim review-sim-a0 review-sim-e0 review-sim-checks

review-sim: review-sim-a0 review-sim-e0

review-sim-a0:
	$(call review_pass,$(REVIEW_DIR)/sim_a0,$(REVIEW_RUNS),$(MEND_PERIOD),$(REVIEW_SIM_A0))

review-sim-e0: e0-sources
	$(call review_pass,$(REVIEW_DIR)/sim_e0,$(REVIEW_RUNS),$(REPAIRS_PERIOD),$(REVIEW_SIM_E0))

review-sim-checks: e0-sources
	$(call review_pass,$(REVIEW_DIR)/sim_a0,$(REVIEW_CONTROL_RUNS),$(MEND_PERIOD),$(REVIEW_SIM_A0))
	$(call review_fail,$(REVIEW_DIR)/sim_a0,$(REVIEW_BAD_RUNS),$(MEND_PERIOD),$(REVIEW_SIM_A0))
	$(call review_pass,$(REVIEW_DIR)/sim_e0,$(REVIEW_CONTROL_RUNS),$(REPAIRS_PERIOD),$(REVIEW_SIM_E0))
	$(call review_fail,$(REVIEW_DIR)/sim_e0,$(REVIEW_BAD_RUNS),$(REPAIRS_PERIOD),$(REVIEW_SIM_E0))
