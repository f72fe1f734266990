# A0 and A1 as released: their netlists and routed DEFs against the digests of a build of the release commit

RELEASE_LIST := signoff/release_digests.txt
RELEASE_FILES := $(SYNTH_NETLIST) $(FLOW_BUILD)/final/$(DESIGN_TOP).v $(FLOW_BUILD)/final/$(DESIGN_TOP).def \
  $(foreach step,$(A1_STEPS),$(A1_DIR)/$(step)/synth/$(DESIGN_TOP).v $(A1_DIR)/$(step)/final/$(DESIGN_TOP).v \
  $(A1_DIR)/$(step)/final/$(DESIGN_TOP).def)
RELEASE_COMMIT := 40f70bd

.PHONY: release-check release-check-bad release-digests

release-check: $(RELEASE_FILES)
	python3 scripts/release_digests.py --list $(RELEASE_LIST)

# every file as built but A0's DEF, one of whose lines is changed
release-check-bad: $(RELEASE_FILES)
	@rm -rf $(BAD)/release
	@for file in $(RELEASE_FILES); do mkdir -p $(BAD)/release/$$(dirname $$file); ln -s $$(realpath $$file) $(BAD)/release/$$file; done
	@rm $(BAD)/release/$(FLOW_BUILD)/final/$(DESIGN_TOP).def
	sed -e '0,/^DIEAREA/s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 218160 138241 ) ;/' $(FLOW_BUILD)/final/$(DESIGN_TOP).def \
	  > $(BAD)/release/$(FLOW_BUILD)/final/$(DESIGN_TOP).def
	! python3 scripts/release_digests.py --list $(RELEASE_LIST) --root $(BAD)/release > $(BAD)/release.txt
	grep -q 'FAIL: $(FLOW_BUILD)/final/$(DESIGN_TOP).def differs' $(BAD)/release.txt
	@echo "the release check rejects a changed DEF"

# written once, from a build of the release commit
release-digests: $(RELEASE_FILES)
	python3 scripts/release_digests.py --list $(RELEASE_LIST) --commit $(RELEASE_COMMIT) --write $(RELEASE_FILES)
