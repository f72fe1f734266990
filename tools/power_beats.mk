# poppy and laypnr command lines for the power estimate at three LLR beat rates (flow/power_beats.mk)

POWER_BEATS_POPPY ?= poppy
POWER_BEATS_LAYPNR ?= laypnr

# $(1) case root, $(2) cell models, $(3) sources, $(4) value change dump
# four states, zero-delay cell models without their timing checks, the whole design dumped
POWER_BEATS_SIM = $(POWER_BEATS_POPPY) sim --top mudanjiang_idc_tb --timescale 1ns/1ps --seed 1 \
  --threads $(POWER_BEATS_THREADS) --build-threads $(POWER_BEATS_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
  '-DCASE_ROOT="$(1)/"' -vcd $(4) $(addprefix -v ,$(2)) $(3) +test=workload +period_ns=$(POWER_BEATS_PERIOD_NS)

# $(1) the flow script; laypnr reads the flow's own databases, which openroad cannot
POWER_BEATS_STA = $(POWER_BEATS_LAYPNR) -no_init -no_splash -threads $(POWER_BEATS_THREADS) -exit $(1)
