# revision C1: synthesis of C1's patched RTL (the reference of equivalence and sign-off), in its own folder

C1_VARS = FLOW_BUILD=$(C1_DIR) SYNTH_DIR=$(C1_DIR)/synth SYNTH_NETLIST=$(C1_DIR)/synth/$(DESIGN_TOP).v \
  SYNTH_FILES="$(addprefix $(C1_DIR)/,$(shell sed -e 's/\#.*//' $(C1_DIR)/rtl/files.f 2>/dev/null))" \
  SYNTH_SDC=$(B0_DIR)/synthesis.sdc SYNTH_SETTINGS=tools/c1_gating.tcl
C1_MAKE = $(MAKE) --no-print-directory $(C1_VARS)

$(C1_DIR)/synth/$(DESIGN_TOP).v: tools/c1_gating.tcl

.PHONY: c1-synth

c1-synth: $(C1_DIR)/.patched $(B0_DIR)/synthesis.sdc
	$(C1_MAKE) synth
	@grep -h 'SEQ-011' $(C1_DIR)/synth/synth.log

# the metal change on C0's routed database, with C0's settings
C1_BASE = $(C0_DIR)/final
C1_ECO_SCRIPTS = flow/eco_c1.tcl flow/eco_lib.tcl flow/eco_reach.tcl $(FLOW_SCRIPTS)

.PHONY: c1-layout c1-timing c1-paths c1-equiv

c1-layout: $(C1_FINAL).odb

$(C1_FINAL).odb: $(C1_BASE)/$(DESIGN_TOP).odb $(C1_ECO_SCRIPTS)
	@mkdir -p $(dir $@)
	$(C0_CHECK_ENV) ECO_BASE=$(C1_BASE) ECO_OUT=$(dir $@) $(LAYPNR) -no_init -no_splash -threads $(THREADS) \
	  -exit flow/eco_c1.tcl > $(dir $@)eco.log 2>&1 || { tail -n 30 $(dir $@)eco.log; exit 1; }
	@grep -h '^eco:' $(dir $@)eco.log | tail -n 3

$(C1_FINAL).def $(C1_FINAL).v $(C1_FINAL).spef: $(C1_FINAL).odb
	@test -s $@

# both modes at every corner, as for C0
c1-timing: $(C1_FINAL).odb $(C1_FINAL).spef flow/timing.tcl $(FLOW_SDC)
	@mkdir -p $(C1_DIR)/final/timing
	$(C0_CHECK_ENV) FLOW_BUILD=$(C1_DIR) TIMING_STAGE=final TIMING_MODE=func $(LAYPNR) -no_init -no_splash \
	  -threads 4 -exit flow/timing.tcl > $(C1_DIR)/final/timing/func.log 2>&1 & func=$$!; \
	$(C0_CHECK_ENV) FLOW_BUILD=$(C1_DIR) TIMING_STAGE=final TIMING_MODE=shift $(LAYPNR) -no_init -no_splash \
	  -threads 4 -exit flow/timing.tcl > $(C1_DIR)/final/timing/shift.log 2>&1; shift=$$?; \
	wait $$func; func=$$?; \
	grep -h '^timing:' $(C1_DIR)/final/timing/func.log $(C1_DIR)/final/timing/shift.log \
	  | tee $(C1_DIR)/final/timing.txt; \
	test $$func = 0 -a $$shift = 0

# worst setup and hold into every register that the new nets reach, at SS and FF
c1-paths: $(C1_FINAL).odb $(C1_FINAL).spef flow/eco_paths.tcl flow/gnss_gate_paths.tcl
	@mkdir -p $(C1_DIR)/final/timing
	$(C0_CHECK_ENV) FLOW_BUILD=$(C1_DIR) TIMING_STAGE=final $(LAYPNR) -no_init -no_splash -threads 4 \
	  -exit flow/eco_paths.tcl > $(C1_DIR)/final/timing/eco_paths.log 2>&1 \
	  || { tail -n 20 $(C1_DIR)/final/timing/eco_paths.log; exit 1; }
	@grep -h '^eco paths:' $(C1_DIR)/final/timing/eco_paths.log
	$(C0_CHECK_ENV) FLOW_BUILD=$(C1_DIR) TIMING_STAGE=final $(LAYPNR) -no_init -no_splash -threads 4 \
	  -exit flow/gnss_gate_paths.tcl > $(C1_DIR)/final/timing/gnss_gate.log 2>&1 \
	  || { tail -n 20 $(C1_DIR)/final/timing/gnss_gate.log; exit 1; }
	@grep -h '^gnss gate:' $(C1_DIR)/final/timing/gnss_gate.log

# the layout against C1's patched RTL; a spare flop that took a register's job goes by that register's name in
# the proof's copy of the netlist, as the change's record maps it
c1-equiv: $(C1_FINAL).v $(C1_DIR)/synth/$(DESIGN_TOP).v
	@mkdir -p $(C1_DIR)/named
	awk '$$1 == "register" { printf "s/ %s (/ \\\\%s  (/\n", $$2, $$3 }' $(C1_DIR)/final/eco_record.txt \
	  > $(C1_DIR)/named/names.sed
	@test $$(wc -l < $(C1_DIR)/named/names.sed) = 9 || { echo "c1: 9 registers expected in the change's record"; exit 1; }
	sed -f $(C1_DIR)/named/names.sed $(C1_FINAL).v > $(C1_DIR)/named/$(DESIGN_TOP).v
	$(call equiv_run,$(C1_DIR)/named/$(DESIGN_TOP).v,$(addprefix $(C1_DIR)/,$(shell sed -e 's/\#.*//' \
	  $(C1_DIR)/rtl/files.f 2>/dev/null)),$(C1_DIR)/synth/stages,$(C1_DIR)/equiv)

# C1's RTL with the tail field never written nonzero against B0's RTL, and so C0's function. The proof
# gnss_tail_held shows that the field and the count then stay 0 after the reset; this copy holds both at 0, is
# synthesized, and its netlist is proved equal both to the held copy and to B0's RTL.
C1_HELD_DIR = $(C1_DIR)/held
C1_HELD_FILES = $(addprefix $(C1_HELD_DIR)/,$(shell sed -e 's/\#.*//' $(C1_DIR)/rtl/files.f 2>/dev/null))
B0_RTL_FILES = $(addprefix $(B0_DIR)/,$(shell sed -e 's/\#.*//' $(B0_DIR)/rtl/files.f 2>/dev/null))

# one proof of the held netlist: $(1) RTL files, $(2) folder
define c1_held_proof
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(2)/in/reference.v $(1) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
	sed -e 's/^\(.*scan_in\), scan_out);$$/\1);/' -e 's/^\( *\)output \(\[18:0\] scan_out;\)$$/\1wire \2/' \
	  $(C1_HELD_DIR)/synth/$(DESIGN_TOP).v > $(2)/in/netlist.v
	grep -q '^ *wire \[18:0\] scan_out;$$' $(2)/in/netlist.v
	! grep -q 'scan_out);$$' $(2)/in/netlist.v
	cp -r $(C1_HELD_DIR)/synth/stages $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'connectivity_clk', 'ring_clk']" \
	  "control_rule: off" \
	  "reset: {core_reset_n: 0, connectivity_reset_n: 0, ring_reset_n: 0}" \
	  "reset_cycles: 6" \
	  "constants: {scan_enable: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "threads: $(THREADS)" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 12 run.log; echo "c1: the held netlist is not proved equal to $(2)'s RTL"; exit 1; }
	@grep -i 'verdict' $(2)/run.log | tail -n 1
endef

.PHONY: c1-equiv-held

c1-equiv-held: $(C1_DIR)/.patched $(B0_DIR)/.patched $(B0_DIR)/synthesis.sdc
	rm -rf $(C1_HELD_DIR)
	mkdir -p $(C1_HELD_DIR)
	cp -r $(C1_DIR)/rtl $(C1_HELD_DIR)/
	sed -i -e "s/^\( *assign tail_from = \)gnss_next_q ? gnss_tail : tail_count;$$/\14'd0;/" \
	  -e "s/^\( *gate_read_data <= {16'd0, \)(register_address\[3:2\] == 2'd3) ? gnss_tail : 4'd0,$$/\14'd0,/" \
	  $(C1_HELD_DIR)/rtl/window_predictor.sv
	@test $$(grep -c "assign tail_from = 4'd0;\|gate_read_data <= {16'd0, 4'd0,$$" \
	  $(C1_HELD_DIR)/rtl/window_predictor.sv) = 2 || { echo "c1: the tail's count or read-back was not found"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(C1_HELD_DIR)/synth SYNTH_NETLIST=$(C1_HELD_DIR)/synth/$(DESIGN_TOP).v \
	  SYNTH_FILES="$(C1_HELD_FILES)" SYNTH_SDC=$(B0_DIR)/synthesis.sdc SYNTH_SETTINGS=tools/c1_gating.tcl
	$(call c1_held_proof,$(C1_HELD_FILES),$(C1_HELD_DIR)/equiv_held)
	$(call c1_held_proof,$(B0_RTL_FILES),$(C1_HELD_DIR)/equiv_b0)

# global-route congestion of C0's and C1's routed databases, each routed globally again
.PHONY: c1-congestion
c1-congestion: $(C1_FINAL).odb $(C1_BASE)/$(DESIGN_TOP).odb flow/congestion.tcl
	@mkdir -p $(C1_DIR)/congestion
	for revision in c0 c1; do \
	  db=$$([ $$revision = c0 ] && echo $(C1_BASE) || echo $(C1_DIR)/final); \
	  $(C0_CHECK_ENV) CONGESTION_DB=$$db CONGESTION_REPORT=$(C1_DIR)/congestion/$$revision.rpt $(LAYPNR) -no_init \
	    -no_splash -threads $(THREADS) -exit flow/congestion.tcl > $(C1_DIR)/congestion/$$revision.log 2>&1 \
	    || { tail -n 20 $(C1_DIR)/congestion/$$revision.log; exit 1; }; \
	  grep -h 'GRT-9011' $(C1_DIR)/congestion/$$revision.log | sed "s/^/$$revision: /" | grep . || exit 1; \
	done
