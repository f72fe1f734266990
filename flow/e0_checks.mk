# revision E0's own checks: D0's list with E0's settings, constraints and pins

E0_CHECKS_DIR ?= build/checks/e0
E0_HOLD_DIR ?= build/hold/e0
E0_BAD ?= $(E0_DIR)/bad

.PHONY: e0-own-checks e0-netlist-checks e0-pin-check-bad e0-hold-causes

# the floorplan, layout and clock checks with E0's settings, then scan shift and the four-state reset run
e0-own-checks: e0-final
	$(E0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(E0_DIR)/place/$(DESIGN_TOP).def
	$(E0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(E0_FINAL).def
	$(E0_CHECK_ENV) $(LAYOUT_CHECK) --def $(E0_FINAL).def
	for mode in func=constraints/func_e0.sdc shift=constraints/shift_e0.sdc; do \
	  python3 scripts/check_clock_slew.py --platform $(PLATFORM_DIR) --macros $(E0_MACROS) --limit $(CLOCK_SLEW_LIMIT) \
	    --openroad $(OPENROAD) --def $(E0_FINAL).def --spef $(E0_FINAL).spef --mode $$mode \
	    --corner SS --corner TT --corner FF --report $(E0_DIR)/final/clock_slew_$${mode%%=*}.txt || exit 1; \
	done
	$(E0_CHECK_ENV) python3 scripts/power_sources.py --def $(E0_FINAL).def --config flow/config.tcl \
	  --platform $(PLATFORM_DIR) --output $(E0_DIR)/final/power_sources.toml
	$(MAKE) e0-netlist-checks

# the register files' own model with its +scan_shift for the shift run, as for D0
e0-netlist-checks: $(E0_FINAL).v
	$(MAKE) scan-shift SCAN_NETLIST=$(E0_FINAL).v SCAN_REPORT=$(E0_DIR)/cts/scan_chains.txt \
	  CHECKS_DIR=$(E0_CHECKS_DIR) CHECKS_MACROS="$(D0_SIM_MACROS) +scan_shift"
	$(MAKE) reset-x-netlist RESET_X_NETLIST=$(E0_FINAL).v CHECKS_DIR=$(E0_CHECKS_DIR) CHECKS_MACROS="$(D0_SIM_MACROS)"

# A register file moved to the west edge beside the LLR inputs must be reported at every west pin within its
# height and its 1.08 um halo, and at no other. It is moved down too, because in A0's slot the north row with
# its halo starts at 101.4 um, above the highest west pin (96.6 um). A north pin moved by one M5 track and a
# west pin moved along its edge must be reported as well, since E0 takes every pin from A0's layout.
e0-pin-check-bad: e0-place
	@mkdir -p $(E0_BAD)
	awk '/^    - g_timeline\\\[0\\\]\.u_timeline\.u_store\.memory fakeregfile_128x64 / { $$7 = 2160; $$8 = 70000 } { print }' \
	  $(E0_DIR)/place/$(DESIGN_TOP).def > $(E0_BAD)/register_file.def
	! $(E0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(E0_BAD)/register_file.def > $(E0_BAD)/register_file.txt
	awk '/g_timeline\\\[0\\\]\.u_timeline\.u_store\.memory fakeregfile_128x64 \+ FIXED \( 2160 / { low = $$8 - 1080; \
	  high = $$8 + 34680 } /^    - .* \+ NET / { name = $$2 } /^ *\+ FIXED \(/ && name && $$4 < 1000 && $$5 > low && \
	  $$5 < high { print name }' $(E0_BAD)/register_file.def | sort > $(E0_BAD)/register_file_pins.txt
	sed -n 's/^FAIL: pins: \([^ ]*\) at y [0-9.]* um faces .*fakeregfile_128x64.*/\1/p' $(E0_BAD)/register_file.txt \
	  | sort | cmp - $(E0_BAD)/register_file_pins.txt
	test -s $(E0_BAD)/register_file_pins.txt
	@echo "the floorplan check reports each of the $$(wc -l < $(E0_BAD)/register_file_pins.txt) west pins beside the register file"
	awk '/^    - cellular_schedule_valid\[0\] \+ NET/ { north = 1 } /^    - llr_in_tdata\[0\] \+ NET/ { west = 1 } \
	  north && /FIXED \(/ { $$4 += 48; north = 0 } west && /FIXED \(/ { $$5 = 60000; west = 0 } { print }' \
	  $(E0_DIR)/place/$(DESIGN_TOP).def > $(E0_BAD)/pins.def
	! $(E0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(E0_BAD)/pins.def > $(E0_BAD)/pins.txt
	grep -q '^FAIL: pin source: cellular_schedule_valid\[0\] at ' $(E0_BAD)/pins.txt
	grep -q '^FAIL: pin source: llr_in_tdata\[0\] at ' $(E0_BAD)/pins.txt
	@echo "the floorplan check rejects the moved pins"

# hold buffers by cause, E0's against B0's in the same slot, each timed with its own constraints
E0_HOLD_CAUSES = python3 scripts/hold_buffers.py --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
  --threads $(HOLD_THREADS) --openroad $(OPENROAD) --sdc constraints/func_e0.sdc --macros $(E0_MACROS)

e0-hold-causes: e0-final
	@test -s $(B0_FINAL).spef || { echo "e0-hold-causes: $(B0_FINAL).spef is missing, build B0 first"; exit 1; }
	$(MAKE) hold-causes HOLD_DB=$(B0_DIR)/final HOLD_LABEL=b0 HOLD_OUT=$(E0_HOLD_DIR)/b0
	$(MAKE) hold-causes HOLD_DB=$(E0_DIR)/final HOLD_LABEL=e0 HOLD_OUT=$(E0_HOLD_DIR)/e0 HOLD_CAUSES="$(E0_HOLD_CAUSES)"
