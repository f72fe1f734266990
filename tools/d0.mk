# revision D0: synthesis of D0's patched RTL with B0's gate settings, laid out in C0's slot in its own folder

D0_FLOW ?= $(D0_DIR)
D0_SYNTH = $(D0_DIR)/synth/$(DESIGN_TOP).v
D0_VARS = FLOW_BUILD=$(D0_FLOW) SYNTH_DIR=$(D0_DIR)/synth SYNTH_NETLIST=$(D0_SYNTH) \
  SYNTH_FILES="$(addprefix $(D0_DIR)/,$(shell sed -e 's/\#.*//' $(D0_DIR)/rtl/files.f 2>/dev/null))" \
  SYNTH_SDC=$(B0_DIR)/synthesis.sdc SYNTH_SETTINGS=tools/gating.tcl MACROS="$(D0_MACROS)" \
  FLOW_SETTINGS=flow/d0.tcl D0_PIN_SOURCE=$(D0_PIN_SOURCE)
D0_MAKE = $(MAKE) --no-print-directory $(D0_VARS)

$(D0_SYNTH): tools/gating.tcl
$(D0_FLOW)/floorplan/$(DESIGN_TOP).odb: flow/d0.tcl $(D0_PIN_SOURCE)

.PHONY: d0-synth d0-floorplan d0-place d0-cts d0-groute d0-route d0-final d0-equiv d0-latency

d0-synth: $(D0_DIR)/.patched $(B0_DIR)/synthesis.sdc
	$(D0_MAKE) synth
	@grep -h 'SEQ-011' $(D0_DIR)/synth/synth.log

# C0's routed DEF gives every pin and is not rebuilt from here
d0-floorplan d0-place d0-cts d0-groute d0-route: d0-%: d0-synth
	@test -s $(D0_PIN_SOURCE) || { echo "d0: $(D0_PIN_SOURCE) is missing, build C0 first"; exit 1; }
	$(D0_MAKE) $*

d0-final: d0-synth
	@test -s $(D0_PIN_SOURCE) || { echo "d0: $(D0_PIN_SOURCE) is missing, build C0 first"; exit 1; }
	$(D0_MAKE) final

# the final netlist against D0's RTL, with the stages of D0's synthesis as hints
d0-equiv: d0-final
	$(D0_MAKE) equiv

# insertion delay of the gated core registers against the others, and each gate's reach, at SS and FF
d0-latency: d0-final
	@rm -f $(D0_FLOW)/final/latency.txt
	for corner in SS FF; do \
	  FLOW_BUILD=$(D0_FLOW) $(D0_CHECK_ENV) LATENCY_CORNER=$$corner $(LAYPNR) -no_init -no_splash -threads 4 \
	    -exit flow/gated_latency.tcl > $(D0_FLOW)/final/latency_$$corner.log 2>&1 \
	    || { tail -n 5 $(D0_FLOW)/final/latency_$$corner.log; exit 1; }; \
	  sed -n "s|^latency: |$(D0_FLOW) |p" $(D0_FLOW)/final/latency_$$corner.log | tee -a $(D0_FLOW)/final/latency.txt; \
	done

# worst setup and hold through the register files at SS and FF
.PHONY: d0-paths d0-congestion
d0-paths: $(D0_FINAL).odb flow/regfile_paths.tcl
	@mkdir -p $(D0_DIR)/final/timing
	$(D0_CHECK_ENV) FLOW_BUILD=$(D0_DIR) $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/regfile_paths.tcl \
	  > $(D0_DIR)/final/timing/regfile_paths.log 2>&1 || { tail -n 20 $(D0_DIR)/final/timing/regfile_paths.log; exit 1; }
	@grep -h '^register-file paths:' $(D0_DIR)/final/timing/regfile_paths.log | tee $(D0_DIR)/final/regfile_paths.txt

# global route of the routed C0 and D0 again with their wires cleared, for their congestion maps
d0-congestion: $(D0_FINAL).odb flow/congestion.tcl
	@mkdir -p $(D0_DIR)/congestion
	for revision in c0 d0; do \
	  if [ $$revision = c0 ]; then db=$(C0_DIR)/final; env="$(C0_CHECK_ENV)"; else db=$(D0_DIR)/final; env="$(D0_CHECK_ENV)"; fi; \
	  env $$env CONGESTION_DB=$$db CONGESTION_REPORT=$(D0_DIR)/congestion/$$revision.rpt $(LAYPNR) -no_init \
	    -no_splash -threads $(THREADS) -exit flow/congestion.tcl > $(D0_DIR)/congestion/$$revision.log 2>&1 \
	    || { tail -n 20 $(D0_DIR)/congestion/$$revision.log; exit 1; }; \
	  grep -h 'GRT-9011' $(D0_DIR)/congestion/$$revision.log | sed "s/^/$$revision: /" | grep . || exit 1; \
	done
