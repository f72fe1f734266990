# Mudanjiang-IDC: RTL to GDS, bench and sign-off
# build/ may be a link to a cache folder; every result here is rebuilt from the committed files

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := mudanjiang_idc
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_DIR := build/signoff
SIGNOFF_CORES ?= 8

include tools/flow.mk
include flow/flow.mk
include flow/xor.mk
include flow/views.mk
include tools/views.mk
include tb/bench.mk
include eco/eco.mk
include flow/a0.mk
include tools/eco.mk
include flow/a1.mk
include flow/b0.mk
include tools/b0.mk
include flow/c0.mk
include tools/c0.mk
include flow/c1.mk
include tools/c1.mk
include flow/d0.mk
include flow/d0_checks.mk
include tools/d0.mk
include flow/e0.mk
include flow/e0_bench.mk
include flow/e0_checks.mk
include flow/e0_repairs.mk
include flow/mend.mk
include flow/review.mk
include tools/e0.mk
include flow/release.mk
include flow/power.mk
include flow/power_beats.mk
include tools/power_beats.mk
include flow/hold.mk
include tools/checks.mk
include tests/formal/formal.mk

.PHONY: help ci signoff signoff-function signoff-whole formal-ci a0-ci a1-ci b0-ci c0-ci c1-ci d0-ci handoff \
  d0-sources-ci d0-layout-ci b0-c0-ci b0-c0-row c1-d0-ci after-a0-ci a0-rest-ci e0-ci e0-sources-ci e0-layout-ci

help:
	@echo "make ci          the checks of every landing: model, bench, coverage, mutants, flow to the routed"
	@echo "                 layout, equivalence, own checks and early sign-off"
	@echo "make bench       every bench run in the open simulator"
	@echo "make synth | floorplan | pdn | place | cts | groute | route | eco | final"
	@echo "make signoff     rebuild A0, A1, B0, C0, C1, D0 and E0 to GDS with their sign-offs, the project's own checks,"
	@echo "                 the XORs, the check of A0 to D0 against their releases and the hand-off views; revisions"
	@echo "                 that do not depend on each other run side by side (SIGNOFF_JOBS_A and the like set the jobs)"
	@echo "make a1          revision A1: both metal-only changes on the routed A0, their timing and proofs"
	@echo "make b0-final    revision B0 to GDS in build/b0; b0-equiv, b0-own-checks, signoff-b0 and b0-power after it"
	@echo "make c0-final    revision C0 to GDS in build/c0; c0-equiv, c0-own-checks, signoff-c0 and c0-power after it"
	@echo "make c1-layout   revision C1: the metal-only change on the routed C0 in build/c1; c1-equiv, c1-xor,"
	@echo "                 c1-own-checks, signoff-c1 and c1-power after it"
	@echo "make d0-final    revision D0 to GDS in build/d0; d0-equiv, d0-own-checks, signoff-d0 and d0-power after it"
	@echo "make views       hand-off views of one routed database (VIEWS_REV=a1 VIEWS_DB=build/a1/change_2/final)"
	@echo "make e0-repairs-test  the repair bench on E0's sources: readys at a reset's assertion, windows behind"
	@echo "                 dropped entries, marks after a catch-up (e0-repairs-bad: the same fail without e0/repair.patch);"
	@echo "                 e0-grid-catchup checks the catch-up rule under random beats"

# lock, design, bench, coverage and mutants in the sign-off command
signoff-function: $(A0_DIR)/.patched
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/function

ci: model-test cases-check formal-ci signoff-function a0-ci bad-checks reset-x reset-x-bad scan-shift scan-shift-bad \
  after-a0-ci release-check release-check-bad-d0

# The proofs, and each revision's checks once its layout is built, run side by side: each writes its own folder.
# CI's time on a machine of its own is most of all the early sign-offs and equivalence runs. The repair and
# catch-up benches on A0's sources, and their failures on A0's sources as released, run beside the proofs.
formal-ci:
	$(MAKE) -j 8 -O formal formal-bad mend-test mend-bad mend-bench-bad mend-cosim mend-cosim-bad mend-chain mend-chain-bad

# A0 in CI: the flow to the routed layout, then its own checks, equivalence and early sign-off
a0-ci: synth route eco final
	$(MAKE) -j 3 -O own-checks equiv early

# revision A1 in CI: both steps' sources, bench and function checks, the metal changes on the routed A0, their
# proofs, timing and the base-layer XOR
a1-ci: a1-test mend-a1 a1-layout a1-timing a1-equiv a1-gds a1-xor xor-bad

# revision B0 in CI: its bench, its flow to the routed and checked layout, its equivalence and early sign-off
b0-ci: b0-test b0-final
	$(MAKE) -j 5 -O b0-equiv b0-early b0-own-checks b0-latency mend-b0

# revision C0 in CI: B0's netlist through its own layout to the routed and checked database, equivalence and
# early sign-off
c0-ci: c0-final
	$(MAKE) -j 6 -O c0-equiv c0-early c0-own-checks c0-pin-check-bad c0-latency c0-hold-causes-bad

# revision C1 in CI: its bench, its synthesis, the metal change on the routed C0, then side by side its proofs,
# timing, the base-layer XOR against C0, its own checks and early sign-off
c1-ci: c1-test c1-synth c1-layout
	$(MAKE) -j 8 -O c1-equiv c1-equiv-held c1-timing c1-paths c1-xor c1-own-checks c1-early mend-c1

# revision D0 in CI: its bench, the register-file model's bad inputs and its synthesis, which need no layout;
# then its flow from C0's pins to the routed and checked layout and, side by side, its proof, early sign-off,
# own checks and their bad inputs
d0-ci: d0-sources-ci d0-layout-ci

d0-sources-ci: d0-test regfile-model-bad regfile-sim-bad d0-synth mend-d0

# the early sign-off reads the placed layout while the later stages run
d0-layout-ci: d0-place
	$(MAKE) -j 2 -O d0-final d0-early
	$(MAKE) -j 4 -O d0-equiv d0-own-checks d0-pin-check-bad d0-hold-causes-bad

# E0 takes its pins from A0's routed DEF, so its chain runs beside all that follows A0
after-a0-ci:
	$(MAKE) -j 2 -O a0-rest-ci e0-ci

a0-rest-ci:
	$(MAKE) a1-ci
	$(MAKE) b0-c0-ci
	$(MAKE) c1-d0-ci

# revision E0 in CI: its bench at both tick lengths and its synthesis, then its flow to the routed and checked
# layout with four threads, and side by side its proof, early sign-off, own checks and their bad inputs
e0-ci:
	$(MAKE) e0-sources-ci
	$(MAKE) e0-layout-ci

e0-sources-ci: e0-test e0-tick12-test e0-tick12-bad e0-repairs

e0-layout-ci:
	$(MAKE) e0-place THREADS=4
	$(MAKE) -j 2 -O e0-final e0-early THREADS=4
	$(MAKE) -j 4 -O e0-equiv e0-own-checks e0-pin-check-bad e0-structure-bad THREADS=4

# B0 and C0 in a row, with D0's bench and synthesis beside them; B0's copy of the constraints, which both
# synthesis runs read, is written first
b0-c0-ci: $(B0_DIR)/synthesis.sdc
	$(MAKE) -j 2 -O b0-c0-row d0-sources-ci

b0-c0-row: b0-ci release-check-bad c0-ci

# C1 and D0 both start from C0's routed layout, and run side by side
c1-d0-ci: c0-final
	$(MAKE) -j 2 -O c1-ci d0-layout-ci

signoff-whole: final $(A0_DIR)/.patched
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN)

# Each revision's targets in the order of a run on its own. The chains run their layout steps with four threads,
# which give the same netlists and DEFs as eight: D0's flow and C1's change, rebuilt with four, equal release
# 1.4 byte for byte.
SIGNOFF_A0 := own-checks reset-x scan-shift signoff-whole
SIGNOFF_A1 := a1 a1-gds a1-own-checks a1-xor signoff-a1
SIGNOFF_B0 := b0-final b0-equiv b0-own-checks b0-latency signoff-b0
SIGNOFF_C0 := c0-final c0-equiv c0-own-checks c0-latency signoff-c0 c0-power c0-hold-causes
SIGNOFF_C1 := c1-synth c1-layout c1-equiv c1-equiv-held c1-timing c1-paths c1-gds c1-xor c1-own-checks signoff-c1 \
  c1-power
SIGNOFF_D0 := d0-final d0-equiv d0-own-checks d0-latency d0-paths d0-hold-causes signoff-d0
SIGNOFF_E0 := e0-final e0-equiv e0-own-checks e0-latency e0-paths e0-hold-causes signoff-e0

# b0-power, d0-power and e0-power compare two sign-offs of different chains, so they wait for all of them
SIGNOFF_LAST := b0-power d0-power release-check e0-power handoff

# sign-off jobs of each chain: A, B and E side by side, then A beside C1 and D0 once B and E have ended
SIGNOFF_JOBS_A ?= 5
SIGNOFF_JOBS_B ?= 6
SIGNOFF_JOBS_E ?= 4
SIGNOFF_JOBS_C1 ?= 5
SIGNOFF_JOBS_D0 ?= 5
SIGNOFF_THREADS ?= 4
signoff_chain = $(MAKE) -S -j 1 $(1) THREADS=$(SIGNOFF_THREADS) SIGNOFF_CORES=$(2)

# A0's layout comes first and alone, because B0, C0 and E0 take their pins from its routed DEF, and then B0's,
# from which E0's frozen check starts. Three chains follow side by side: A0's checks and sign-off, then A1; B0,
# then C0; E0. C1 and D0, which both start from C0's routed layout, run side by side after B and E. A failed
# target ends its own chain, and the others run on.
.PHONY: signoff-chains signoff-chain-a signoff-chain-b signoff-chain-e signoff-chain-c1-d0 signoff-chain-c1 \
  signoff-chain-d0

SIGNOFF_E0_FAILED = $(SIGNOFF_DIR)/e0_chain.failed

signoff:
	$(MAKE) -S -j 1 final $(B0_DIR)/synthesis.sdc b0-final THREADS=8
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_E0_FAILED)
	$(MAKE) -k -j 3 -O signoff-chains
	$(MAKE) -j 1 $(SIGNOFF_LAST)
	@test ! -e $(SIGNOFF_E0_FAILED) || { echo "signoff: E0's chain failed"; exit 1; }

signoff-chains: signoff-chain-a signoff-chain-c1-d0

signoff-chain-a:
	+$(call signoff_chain,$(SIGNOFF_A0) $(SIGNOFF_A1),$(SIGNOFF_JOBS_A))

signoff-chain-b:
	+$(call signoff_chain,$(SIGNOFF_B0) $(SIGNOFF_C0),$(SIGNOFF_JOBS_B))

# C1 and D0 wait for E0's cores, not for its success: a failure is noted and fails the sign-off at its end
signoff-chain-e:
	+$(call signoff_chain,$(SIGNOFF_E0),$(SIGNOFF_JOBS_E)) || touch $(SIGNOFF_E0_FAILED)

signoff-chain-c1-d0: signoff-chain-b signoff-chain-e
	$(MAKE) -k -j 2 -O signoff-chain-c1 signoff-chain-d0

signoff-chain-c1:
	+$(call signoff_chain,$(SIGNOFF_C1),$(SIGNOFF_JOBS_C1))

signoff-chain-d0:
	+$(call signoff_chain,$(SIGNOFF_D0),$(SIGNOFF_JOBS_D0))

# The hand-off views of the seven revisions, three at a time with four threads each, then B0's abstract against
# A0's, D0's against C0's and E0's against B0's. E0's layout settings must be known, or its views would be
# written with A0's.
HANDOFF_REVISIONS := a0 a1 b0 c0 c1 d0 e0
HANDOFF_DB_a0 = $(FLOW_BUILD)/final
HANDOFF_DB_a1 = $(A1_DIR)/change_2/final
HANDOFF_DB_b0 = $(B0_DIR)/final
HANDOFF_DB_c0 = $(C0_DIR)/final
HANDOFF_DB_c1 = $(C1_DIR)/final
HANDOFF_DB_d0 = $(D0_DIR)/final
HANDOFF_DB_e0 = $(E0_DIR)/final
HANDOFF_ENV_d0 = $(D0_CHECK_ENV)
HANDOFF_ENV_e0 = $(E0_CHECK_ENV)
HANDOFF_MACROS_d0 = MACROS="$(D0_MACROS)"
HANDOFF_MACROS_e0 = MACROS="$(E0_MACROS)" VIEWS_FUNC_SDC=constraints/func_e0.sdc

.PHONY: $(addprefix handoff-views-,$(HANDOFF_REVISIONS))

handoff: final a1-layout b0-final c0-final c1-layout d0-final e0-final
	@test -n '$(E0_CHECK_ENV)' || { echo "handoff: E0's layout settings (E0_CHECK_ENV) are not defined"; exit 1; }
	$(MAKE) -j 3 -O $(addprefix handoff-views-,$(HANDOFF_REVISIONS))
	$(MAKE) views-slot
	$(MAKE) views-slot-d0
	$(MAKE) views-slot-e0

$(addprefix handoff-views-,$(HANDOFF_REVISIONS)): handoff-views-%:
	$(HANDOFF_ENV_$*) $(MAKE) views VIEWS_REV=$* VIEWS_DB=$(HANDOFF_DB_$*) $(HANDOFF_MACROS_$*)
