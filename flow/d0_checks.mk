# revision D0's own checks: C0's list with D0's settings, register files and pins

D0_SIM_MACROS = $(D0_MACRO_MODELS) $(filter-out tb/macros/fakeram7_128x64.sv,$(CHECKS_MACROS))
D0_CHECKS_DIR ?= build/checks/d0
D0_HOLD_DIR ?= build/hold
D0_BAD ?= $(D0_DIR)/bad

.PHONY: d0-own-checks d0-netlist-checks d0-pin-check-bad d0-hold-causes d0-hold-causes-bad

# the floorplan, layout and clock checks with D0's settings, then scan shift and the four-state reset run
d0-own-checks: d0-final
	$(D0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(D0_DIR)/place/$(DESIGN_TOP).def
	$(D0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(D0_FINAL).def
	$(D0_CHECK_ENV) $(LAYOUT_CHECK) --def $(D0_FINAL).def
	for mode in func shift; do \
	  python3 scripts/check_clock_slew.py --platform $(PLATFORM_DIR) --macros $(D0_MACROS) --limit $(CLOCK_SLEW_LIMIT) \
	    --openroad $(OPENROAD) --def $(D0_FINAL).def --spef $(D0_FINAL).spef --mode $$mode=constraints/$$mode.sdc \
	    --corner SS --corner TT --corner FF --report $(D0_DIR)/final/clock_slew_$$mode.txt || exit 1; \
	done
	$(D0_CHECK_ENV) python3 scripts/power_sources.py --def $(D0_FINAL).def --config flow/config.tcl \
	  --platform $(PLATFORM_DIR) --output $(D0_DIR)/final/power_sources.toml
	$(MAKE) d0-netlist-checks

# The register files' own model stands in for the kit's 128x64 SRAM model. Shift clocks both of its ports from
# random states, so the shift run passes the model's +scan_shift, which turns off its read and write hazard
# checks. The shift target has no place for plusargs, so it goes in with the model files.
d0-netlist-checks: $(D0_FINAL).v
	$(MAKE) scan-shift SCAN_NETLIST=$(D0_FINAL).v SCAN_REPORT=$(D0_DIR)/cts/scan_chains.txt \
	  CHECKS_DIR=$(D0_CHECKS_DIR) CHECKS_MACROS="$(D0_SIM_MACROS) +scan_shift"
	$(MAKE) reset-x-netlist RESET_X_NETLIST=$(D0_FINAL).v CHECKS_DIR=$(D0_CHECKS_DIR) CHECKS_MACROS="$(D0_SIM_MACROS)"

# A register file moved to the west end of the core must be reported at every west pin within its height and
# its 1.08 um halo, and at no other. As for C0, a north pin moved by one M5 track and a west pin moved to the
# middle of its edge must be reported too. D0 spaces no edge again, so both are pins away from C0's places.
d0-pin-check-bad: d0-place
	@mkdir -p $(D0_BAD)
	awk '/^    - g_timeline\\\[0\\\]\.u_timeline\.u_store\.memory fakeregfile_128x64 / { $$7 = 2160 } { print }' \
	  $(D0_DIR)/place/$(DESIGN_TOP).def > $(D0_BAD)/register_file.def
	! $(D0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(D0_BAD)/register_file.def > $(D0_BAD)/register_file.txt
	awk '/g_timeline\\\[0\\\]\.u_timeline\.u_store\.memory fakeregfile_128x64 \+ FIXED \( 2160 / { low = $$8 - 1080; \
	  high = $$8 + 34680 } /^    - .* \+ NET / { name = $$2 } /^ *\+ FIXED \(/ && name && $$4 < 1000 && $$5 > low && \
	  $$5 < high { print name }' $(D0_BAD)/register_file.def | sort > $(D0_BAD)/register_file_pins.txt
	sed -n 's/^FAIL: pins: \([^ ]*\) at y [0-9.]* um faces .*fakeregfile_128x64.*/\1/p' $(D0_BAD)/register_file.txt \
	  | sort | cmp - $(D0_BAD)/register_file_pins.txt
	test -s $(D0_BAD)/register_file_pins.txt
	@echo "the floorplan check reports each of the $$(wc -l < $(D0_BAD)/register_file_pins.txt) west pins beside the register file"
	awk '/^    - cellular_schedule_valid\[0\] \+ NET/ { north = 1 } /^    - llr_in_tdata\[0\] \+ NET/ { west = 1 } \
	  north && /FIXED \(/ { $$4 += 48; north = 0 } west && /FIXED \(/ { $$5 = 60000; west = 0 } { print }' \
	  $(D0_DIR)/place/$(DESIGN_TOP).def > $(D0_BAD)/pins.def
	! $(D0_CHECK_ENV) $(FLOORPLAN_CHECK) --def $(D0_BAD)/pins.def > $(D0_BAD)/pins.txt
	grep -q '^FAIL: pin source: cellular_schedule_valid\[0\] at ' $(D0_BAD)/pins.txt
	grep -q '^FAIL: pin source: llr_in_tdata\[0\] at ' $(D0_BAD)/pins.txt
	@echo "the floorplan check rejects the moved pins"

# hold buffers by cause, D0's against C0's, with the register file pins as a class of their own
d0-hold-causes: d0-final c0-final
	$(MAKE) hold-causes HOLD_DB=$(C0_DIR)/final HOLD_LABEL=c0 HOLD_OUT=$(D0_HOLD_DIR)/c0
	$(MAKE) hold-causes HOLD_DB=$(D0_DIR)/final HOLD_LABEL=d0 HOLD_OUT=$(D0_HOLD_DIR)/d0 MACROS="$(D0_MACROS)"

# A hold buffer at the head of a chain whose input net leads nowhere, and D0's netlist read with C0's macros,
# which lack the register file. The head is chosen by its input, because D0's first buffer in the netlist
# stands behind another one.
D0_HOLD_BAD = $(D0_HOLD_DIR)/d0/bad
d0-hold-causes-bad: d0-final
	@mkdir -p $(D0_HOLD_BAD)/untraced
	awk 'FNR == NR { if ($$2 ~ /^hold[0-9]+$$/) { if (!match($$0, /\.Y\(/)) getline; if (match($$0, /\.Y\([^)]*\)/)) \
	  driven[substr($$0, RSTART + 3, RLENGTH - 4)] = 1 } next } !done && $$2 ~ /^hold[0-9]+$$/ && \
	  match($$0, /\.A\([^)]*\)/) && !(substr($$0, RSTART + 3, RLENGTH - 4) in driven) { done = 1; \
	  $$0 = substr($$0, 1, RSTART + 2) "hold_input_untraced" substr($$0, RSTART + RLENGTH - 1) } { print }' \
	  $(D0_FINAL).v $(D0_FINAL).v > $(D0_HOLD_BAD)/untraced/$(DESIGN_TOP).v
	ln -sf $(abspath $(D0_FINAL)).def $(abspath $(D0_FINAL)).spef $(D0_HOLD_BAD)/untraced/
	! $(HOLD_CAUSES) --macros $(D0_MACROS) --output $(D0_HOLD_BAD) -- $(D0_HOLD_BAD)/untraced untraced \
	  > $(D0_HOLD_BAD)/untraced.log
	grep 'hold buffers: FAIL: the input of hold[0-9]* has no driver' $(D0_HOLD_BAD)/untraced.log
	! $(HOLD_CAUSES) --output $(D0_HOLD_BAD) -- $(D0_DIR)/final c0_macros > $(D0_HOLD_BAD)/c0_macros.log
	grep 'hold buffers: FAIL: netlist: .* is a fakeregfile_128x64, which no LEF defines' $(D0_HOLD_BAD)/c0_macros.log
	@echo "the hold cause report rejects D0's damaged database and D0's netlist without the register file's views"
