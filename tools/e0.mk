# revision E0: synthesis of E0's patched RTL with B0's gate settings and E0's constraints, laid out in A0's slot
# in its own folder

E0_FLOW ?= $(E0_DIR)
E0_SYNTH = $(E0_DIR)/synth/$(DESIGN_TOP).v
E0_VARS = FLOW_BUILD=$(E0_FLOW) SYNTH_DIR=$(E0_DIR)/synth SYNTH_NETLIST=$(E0_SYNTH) \
  SYNTH_FILES="$(addprefix $(E0_DIR)/,$(shell sed -e 's/\#.*//' $(E0_DIR)/rtl/files.f 2>/dev/null))" \
  SYNTH_SDC=$(E0_DIR)/synthesis.sdc SYNTH_SETTINGS=tools/gating.tcl MACROS="$(E0_MACROS)" \
  FLOW_SETTINGS=flow/e0.tcl E0_PIN_SOURCE=$(E0_PIN_SOURCE)
E0_MAKE = $(MAKE) --no-print-directory $(E0_VARS)

$(E0_SYNTH): tools/gating.tcl
$(E0_FLOW)/floorplan/$(DESIGN_TOP).odb: flow/e0.tcl $(E0_PIN_SOURCE)

# the stages that read the constraints read E0's
$(foreach stage,floorplan place cts groute route eco,$(E0_FLOW)/$(stage)/$(DESIGN_TOP).odb) \
  $(E0_FLOW)/final/timing.txt: constraints/func_e0.sdc constraints/shift_e0.sdc

.PHONY: e0-synth e0-floorplan e0-place e0-cts e0-groute e0-route e0-final e0-equiv e0-latency e0-paths

e0-synth: $(E0_DIR)/.patched $(E0_DIR)/synthesis.sdc
	$(E0_MAKE) synth
	@grep -h 'SEQ-011' $(E0_DIR)/synth/synth.log

# A0's routed DEF gives every pin and is not rebuilt from here
e0-floorplan e0-place e0-cts e0-groute e0-route: e0-%: e0-synth
	@test -s $(E0_PIN_SOURCE) || { echo "e0: $(E0_PIN_SOURCE) is missing, build A0 first"; exit 1; }
	$(E0_MAKE) $*

e0-final: e0-synth
	@test -s $(E0_PIN_SOURCE) || { echo "e0: $(E0_PIN_SOURCE) is missing, build A0 first"; exit 1; }
	$(E0_MAKE) final

# the final netlist against E0's RTL, with the stages of E0's synthesis as hints
e0-equiv: e0-final
	$(E0_MAKE) equiv

# insertion delay of the gated core registers against the others, and each gate's reach, at SS and FF
e0-latency: e0-final
	@rm -f $(E0_FLOW)/final/latency.txt
	for corner in SS FF; do \
	  FLOW_BUILD=$(E0_FLOW) THREADS=4 $(E0_CHECK_ENV) LATENCY_CORNER=$$corner $(LAYPNR) -no_init -no_splash -threads 4 \
	    -exit flow/gated_latency.tcl > $(E0_FLOW)/final/latency_$$corner.log 2>&1 \
	    || { tail -n 5 $(E0_FLOW)/final/latency_$$corner.log; exit 1; }; \
	  sed -n "s|^latency: |$(E0_FLOW) |p" $(E0_FLOW)/final/latency_$$corner.log | tee -a $(E0_FLOW)/final/latency.txt; \
	done

# worst setup and hold through the register files at SS and FF
e0-paths: $(E0_FLOW)/final/$(DESIGN_TOP).odb flow/regfile_paths.tcl
	@mkdir -p $(E0_FLOW)/final/timing
	$(E0_CHECK_ENV) FLOW_BUILD=$(E0_FLOW) THREADS=4 $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/regfile_paths.tcl \
	  > $(E0_FLOW)/final/timing/regfile_paths.log 2>&1 || { tail -n 20 $(E0_FLOW)/final/timing/regfile_paths.log; exit 1; }
	@grep -h '^register-file paths:' $(E0_FLOW)/final/timing/regfile_paths.log | tee $(E0_FLOW)/final/regfile_paths.txt

# worst setup path of each structure in one stage, no rebuild of its database
STRUCTURE_STAGE ?= place
STRUCTURE_DIR = $(E0_FLOW)/$(STRUCTURE_STAGE)
STRUCTURE_RUN = $(E0_CHECK_ENV) FLOW_BUILD=$(E0_FLOW) $(LAYPNR) -no_init -no_splash -threads 4 -exit

.PHONY: e0-structure e0-structure-d0 e0-structure-bad

e0-structure:
	@test -s $(STRUCTURE_DIR)/$(DESIGN_TOP).odb || { echo "e0: no database in $(STRUCTURE_DIR)"; exit 1; }
	STRUCTURE_DB=$(STRUCTURE_DIR) $(STRUCTURE_RUN) flow/structure_paths.tcl > $(STRUCTURE_DIR)/structures.log 2>&1 \
	  || { tail -n 5 $(STRUCTURE_DIR)/structures.log; exit 1; }
	@grep -h '^structures:' $(STRUCTURE_DIR)/structures.log | sed 's/^structures: //' | tee $(STRUCTURE_DIR)/structures.txt

# D0's routed layout timed with E0's constraints, the starting point of E0's re-timing
E0_STRUCTURE_D0 = $(E0_FLOW)/d0_final
e0-structure-d0:
	@test -s $(D0_FINAL).odb || { echo "e0: no routed D0 in $(D0_DIR)/final"; exit 1; }
	@mkdir -p $(E0_STRUCTURE_D0)
	STRUCTURE_DB=$(D0_DIR)/final $(STRUCTURE_RUN) flow/structure_paths.tcl > $(E0_STRUCTURE_D0)/structures.log 2>&1 \
	  || { tail -n 5 $(E0_STRUCTURE_D0)/structures.log; exit 1; }
	@grep -h '^structures:' $(E0_STRUCTURE_D0)/structures.log | sed 's/^structures: //' | tee $(E0_STRUCTURE_D0)/structures.txt

# a lane pattern that names no register must stop the report
E0_STRUCTURE_BAD = $(E0_FLOW)/bad/structures
e0-structure-bad:
	@test -s $(STRUCTURE_DIR)/$(DESIGN_TOP).odb || { echo "e0: no database in $(STRUCTURE_DIR)"; exit 1; }
	@mkdir -p $(E0_STRUCTURE_BAD)
	sed -e 's/\*g_lane\*\.u_lane\.\*/*g_no_lane*.u_lane.*/' flow/structure_paths.tcl > $(E0_STRUCTURE_BAD)/structure_paths.tcl
	! cmp -s flow/structure_paths.tcl $(E0_STRUCTURE_BAD)/structure_paths.tcl
	! STRUCTURE_DB=$(STRUCTURE_DIR) $(STRUCTURE_RUN) $(E0_STRUCTURE_BAD)/structure_paths.tcl \
	  > $(E0_STRUCTURE_BAD)/structures.log 2>&1
	grep 'structures: lanes: nothing matches its -to list' $(E0_STRUCTURE_BAD)/structures.log
	@echo "the structure report stops on a group that matches nothing"
