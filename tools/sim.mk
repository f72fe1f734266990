# four-state simulation with Poppy; included by tb/bench.mk
# SIM_RUN takes the run's name and its extra plusargs, and runs from the project's root

POPPY ?= poppy
POPPY_SEED ?= 1

SIM_RUN = $(POPPY) sim --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(POPPY_SEED) -DFUNCTIONAL -DUNIT_DELAY= \
  $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_FILES) +test=$(1) $(filter-out +verilator+%,$(2)) +period_ns=$(CORE_PERIOD_NS)
