# Mudanjiang-IDC: RTL to GDS, bench and sign-off
# build/ is a link to a cache folder; every result here is rebuilt from the committed files

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := mudanjiang_idc
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_DIR := build/signoff

include tools/flow.mk
include flow/flow.mk
include tb/bench.mk

.PHONY: help ci signoff signoff-function signoff-mutants signoff-full own-checks model

help:
	@echo "make ci          the checks that run on every landing (.ci/run)"
	@echo "make bench       every bench run in the open simulator"
	@echo "make synth | floorplan | pdn | place | cts | groute | route | final"
	@echo "make signoff     rebuild to GDS, then the whole sign-off and the project's own checks"

# lock, design and bench in the sign-off command
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/function

signoff-mutants: signoff-function
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_DIR)/mutants

model:
	$(PYTHON) model/test_idc_model.py

ci: model signoff-function layout-check layout-check-bad early
