# revision B0 through the same stages as A0, in its own folder, with clock gating in synthesis

B0_VARS = FLOW_BUILD=$(B0_DIR) SYNTH_DIR=$(B0_DIR)/synth SYNTH_NETLIST=$(B0_DIR)/synth/$(DESIGN_TOP).v \
  SYNTH_FILES="$(addprefix $(B0_DIR)/,$(shell sed -e 's/\#.*//' $(B0_DIR)/rtl/files.f 2>/dev/null))" \
  SYNTH_SDC=$(B0_DIR)/synthesis.sdc SYNTH_SETTINGS=tools/gating.tcl \
  FLOW_SETTINGS=flow/b0.tcl B0_PIN_SOURCE=$(B0_PIN_SOURCE)
B0_MAKE = $(MAKE) --no-print-directory $(B0_VARS)

# the gate settings and A0's pins are inputs of B0's synthesis and floorplan
$(B0_DIR)/synth/$(DESIGN_TOP).v: tools/gating.tcl
$(B0_DIR)/floorplan/$(DESIGN_TOP).odb: flow/b0.tcl $(B0_PIN_SOURCE)

.PHONY: b0-synth b0-place b0-cts b0-route b0-final b0-equiv

b0-synth: $(B0_DIR)/.patched $(B0_DIR)/synthesis.sdc
	$(B0_MAKE) synth
	@grep -h 'SEQ-011' $(B0_DIR)/synth/synth.log

b0-place b0-cts b0-route: b0-%: b0-synth $(B0_PIN_SOURCE)
	$(B0_MAKE) $*

b0-final: b0-synth $(B0_PIN_SOURCE)
	$(B0_MAKE) final

b0-equiv: b0-final
	$(B0_MAKE) equiv

# insertion delay of the gated core registers against the others, at SS and FF, for B0 and for A0
.PHONY: b0-latency
b0-latency: b0-final $(FINAL_OUTPUTS)
	@rm -f $(B0_DIR)/final/latency.txt
	for build in $(B0_DIR) $(FLOW_BUILD); do for corner in SS FF; do \
	  FLOW_BUILD=$$build LATENCY_CORNER=$$corner $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/gated_latency.tcl \
	    > $(B0_DIR)/final/latency_$$corner.log 2>&1 || { tail -n 5 $(B0_DIR)/final/latency_$$corner.log; exit 1; }; \
	  sed -n "s|^latency: |$$build |p" $(B0_DIR)/final/latency_$$corner.log | tee -a $(B0_DIR)/final/latency.txt; \
	done; done
