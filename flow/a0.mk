# revision A0's design file for its sign-off: the bench copy with the run that reaches the mended logic, and the
# grids' searches among the sources; A1's steps, B0, C1 and D0 take the same run at the end of their chains

A0_DIR := build/a0

# A0's early sign-off reads the design file of this copy (the rule is here, where A0_DIR is known: make expands a
# rule's prerequisites when it reads them)
early: $(A0_DIR)/.patched

# a copy of A0's sources for the bench; the design file names the sources at the root, which synthesis reads
$(A0_DIR)/.patched: $(A1_INPUTS) $(MEND_EXTRAS)
	@rm -f $@
	@mkdir -p $(A0_DIR)
	@cd $(A0_DIR) && rm -rf $(A1_SOURCES)
	@cp -r $(A1_SOURCES) $(A0_DIR)/
	@find $(A0_DIR) -name __pycache__ -prune -exec rm -rf {} +
	$(call mend_extras,$(A0_DIR),--bench-root $(A0_DIR))
	@touch $@

.PHONY: a0-sources a0-bench

a0-sources: $(A0_DIR)/.patched

a0-bench: $(A0_DIR)/.patched
	$(MAKE) -C $(A0_DIR) -f tb/bench.mk bench BENCH_DIR=bench
