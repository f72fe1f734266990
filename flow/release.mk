# A0, A1, B0, C0, C1, D0 and E0 as released: their netlists and routed DEFs against the digests of a build of the
# release's commit (release 1.6: the build of commit 28fa6cb in run 41, equal to that of run 39)

RELEASE_LIST := signoff/release_digests.txt
RELEASE_FILES := $(SYNTH_NETLIST) $(FLOW_BUILD)/final/$(DESIGN_TOP).v $(FLOW_BUILD)/final/$(DESIGN_TOP).def \
  $(foreach step,$(A1_STEPS),$(A1_DIR)/$(step)/synth/$(DESIGN_TOP).v $(A1_DIR)/$(step)/final/$(DESIGN_TOP).v \
  $(A1_DIR)/$(step)/final/$(DESIGN_TOP).def)
RELEASE_B0_FILES := $(B0_DIR)/synth/$(DESIGN_TOP).v $(B0_DIR)/final/$(DESIGN_TOP).v $(B0_DIR)/final/$(DESIGN_TOP).def
RELEASE_C0_FILES := $(C0_DIR)/final/$(DESIGN_TOP).v $(C0_DIR)/final/$(DESIGN_TOP).def
RELEASE_C1_FILES := $(C1_FINAL).v $(C1_FINAL).def
RELEASE_D0_FILES := $(D0_FINAL).v $(D0_FINAL).def
RELEASE_E0_FILES := $(E0_FINAL).v $(E0_FINAL).def
RELEASE_COMMIT := 28fa6cb
RELEASE_B0_COMMIT := 28fa6cb
RELEASE_C0_COMMIT := 28fa6cb
RELEASE_C1_COMMIT := 28fa6cb
RELEASE_D0_COMMIT := 28fa6cb
RELEASE_E0_COMMIT := 28fa6cb

.PHONY: release-check release-check-bad release-check-bad-d0 release-digests release-digests-b0 release-digests-c0 \
  release-digests-c1 release-digests-d0 release-digests-e0

# C0 takes B0's synthesized netlist, so its own files are the routed netlist and DEF, and C1's and D0's the same
release-check: $(RELEASE_FILES) b0-final c0-final $(RELEASE_C1_FILES) d0-final e0-final
	python3 scripts/release_digests.py --list $(RELEASE_LIST)

# every file as built but A0's DEF, one of whose lines is changed, and B0's netlist, which is missing
release-check-bad: $(RELEASE_FILES) b0-final
	@rm -rf $(BAD)/release
	@for file in $(RELEASE_FILES) $(filter-out %/final/$(DESIGN_TOP).v,$(RELEASE_B0_FILES)); do mkdir -p $(BAD)/release/$$(dirname $$file); ln -s $$(realpath $$file) $(BAD)/release/$$file; done
	@rm $(BAD)/release/$(FLOW_BUILD)/final/$(DESIGN_TOP).def
	sed -e '0,/^DIEAREA/s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 218160 138241 ) ;/' $(FLOW_BUILD)/final/$(DESIGN_TOP).def \
	  > $(BAD)/release/$(FLOW_BUILD)/final/$(DESIGN_TOP).def
	! python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(BAD)/release > $(BAD)/release.txt
	grep -q 'FAIL: $(FLOW_BUILD)/final/$(DESIGN_TOP).def differs' $(BAD)/release.txt
	grep -q 'FAIL: .*$(B0_DIR)/final/$(DESIGN_TOP).v is missing' $(BAD)/release.txt
	@echo "the release check rejects a changed DEF and a missing netlist"

# every listed file as built but D0's routed DEF, whose die area is changed, once all six revisions are built
release-check-bad-d0: $(RELEASE_FILES) b0-final c0-final $(RELEASE_C1_FILES) d0-final e0-final
	@rm -rf $(BAD)/release_d0
	@for file in $$(awk '!/^#/ { print $$2 }' $(RELEASE_LIST)); do mkdir -p $(BAD)/release_d0/$$(dirname $$file); \
	  ln -s $$(realpath $$file) $(BAD)/release_d0/$$file; done
	@rm $(BAD)/release_d0/$(D0_FINAL).def
	sed -e '0,/^DIEAREA/s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 218160 123121 ) ;/' $(D0_FINAL).def \
	  > $(BAD)/release_d0/$(D0_FINAL).def
	@! cmp -s $(D0_FINAL).def $(BAD)/release_d0/$(D0_FINAL).def \
	  || { echo "release-check-bad-d0: the DEF was not changed"; exit 1; }
	! python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(BAD)/release_d0 > $(BAD)/release_d0.txt
	@cat $(BAD)/release_d0.txt
	grep -q 'FAIL: $(D0_FINAL).def differs' $(BAD)/release_d0.txt
	grep -q '^FAIL: 1 of [0-9]* released files differ' $(BAD)/release_d0.txt
	@echo "the release check rejects D0's changed DEF"

# written once for each release, from a build of its commit (RELEASE_ROOT, the folder that holds that build/)
RELEASE_ROOT ?= .
release-digests:
	python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(RELEASE_ROOT) --commit $(RELEASE_COMMIT) \
	  --write $(RELEASE_FILES)

release-digests-b0:
	python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(RELEASE_ROOT) --commit $(RELEASE_B0_COMMIT) \
	  --append --write $(RELEASE_B0_FILES)

release-digests-c0:
	python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(RELEASE_ROOT) --commit $(RELEASE_C0_COMMIT) \
	  --append --write $(RELEASE_C0_FILES)

release-digests-c1:
	python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(RELEASE_ROOT) --commit $(RELEASE_C1_COMMIT) \
	  --append --write $(RELEASE_C1_FILES)

release-digests-d0:
	python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(RELEASE_ROOT) --commit $(RELEASE_D0_COMMIT) \
	  --append --write $(RELEASE_D0_FILES)

release-digests-e0:
	python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(RELEASE_ROOT) --commit $(RELEASE_E0_COMMIT) \
	  --append --write $(RELEASE_E0_FILES)
