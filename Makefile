# Mudanjiang-IDC: RTL to GDS, bench and sign-off
# build/ may be a link to a cache folder; every result here is rebuilt from the committed files

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := mudanjiang_idc
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_DIR := build/signoff
SIGNOFF_CORES ?= 8

include tools/flow.mk
include flow/flow.mk
include tb/bench.mk
include tools/checks.mk

.PHONY: help ci signoff signoff-function signoff-whole

help:
	@echo "make ci          the checks of every landing: model, bench, coverage, mutants, flow to the routed"
	@echo "                 layout, equivalence, own checks and early sign-off"
	@echo "make bench       every bench run in the open simulator"
	@echo "make synth | floorplan | pdn | place | cts | groute | route | eco | final"
	@echo "make signoff     rebuild to GDS, then the whole sign-off and the project's own checks"

# lock, design, bench, coverage and mutants in the sign-off command
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/function

ci: model-test cases-check signoff-function flow-ci bad-checks reset-x reset-x-bad scan-shift scan-shift-bad

signoff-whole: final
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(DESIGN)

signoff: final own-checks reset-x scan-shift signoff-whole
