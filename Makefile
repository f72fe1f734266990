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
include flow/release.mk
include flow/power.mk
include flow/power_beats.mk
include tools/power_beats.mk
include flow/hold.mk
include tools/checks.mk
include tests/formal/formal.mk

.PHONY: help ci signoff signoff-function signoff-whole formal-ci a0-ci a1-ci b0-ci c0-ci c1-ci d0-ci handoff \
  d0-sources-ci d0-layout-ci b0-c0-ci b0-c0-row c1-d0-ci

help:
	@echo "make ci          the checks of every landing: model, bench, coverage, mutants, flow to the routed"
	@echo "                 layout, equivalence, own checks and early sign-off"
	@echo "make bench       every bench run in the open simulator"
	@echo "make synth | floorplan | pdn | place | cts | groute | route | eco | final"
	@echo "make signoff     rebuild A0, A1, B0, C0, C1 and D0 to GDS, then their sign-offs, the project's own checks, the"
	@echo "                 XORs and the check of A0, A1, B0, C0 and C1 against their releases"
	@echo "make a1          revision A1: both metal-only changes on the routed A0, their timing and proofs"
	@echo "make b0-final    revision B0 to GDS in build/b0; b0-equiv, b0-own-checks, signoff-b0 and b0-power after it"
	@echo "make c0-final    revision C0 to GDS in build/c0; c0-equiv, c0-own-checks, signoff-c0 and c0-power after it"
	@echo "make c1-layout   revision C1: the metal-only change on the routed C0 in build/c1; c1-equiv, c1-xor,"
	@echo "                 c1-own-checks, signoff-c1 and c1-power after it"
	@echo "make d0-final    revision D0 to GDS in build/d0; d0-equiv, d0-own-checks, signoff-d0 and d0-power after it"
	@echo "make views       hand-off views of one routed database (VIEWS_REV=a1 VIEWS_DB=build/a1/change_2/final)"

# lock, design, bench, coverage and mutants in the sign-off command
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/function

ci: model-test cases-check formal-ci signoff-function a0-ci bad-checks reset-x reset-x-bad scan-shift scan-shift-bad \
  a1-ci b0-c0-ci c1-d0-ci release-check

# The proofs, and each revision's checks once its layout is built, run side by side: each writes its own folder.
# CI's time on a machine of its own is most of all the early sign-offs and equivalence runs.
formal-ci:
	$(MAKE) -j 8 -O formal formal-bad

# A0 in CI: the flow to the routed layout, then its own checks, equivalence and early sign-off
a0-ci: synth route eco final
	$(MAKE) -j 3 -O own-checks equiv early

# revision A1 in CI: both steps' sources, bench and function checks, the metal changes on the routed A0, their
# proofs, timing and the base-layer XOR
a1-ci: a1-test a1-layout a1-timing a1-equiv a1-gds a1-xor xor-bad

# revision B0 in CI: its bench, its flow to the routed and checked layout, its equivalence and early sign-off
b0-ci: b0-test b0-final
	$(MAKE) -j 4 -O b0-equiv b0-early b0-own-checks b0-latency

# revision C0 in CI: B0's netlist through its own layout to the routed and checked database, equivalence and
# early sign-off
c0-ci: c0-final
	$(MAKE) -j 6 -O c0-equiv c0-early c0-own-checks c0-pin-check-bad c0-latency c0-hold-causes-bad

# revision C1 in CI: its bench, its synthesis, the metal change on the routed C0, then side by side its proofs,
# timing, the base-layer XOR against C0, its own checks and early sign-off
c1-ci: c1-test c1-synth c1-layout
	$(MAKE) -j 7 -O c1-equiv c1-equiv-held c1-timing c1-paths c1-xor c1-own-checks c1-early

# revision D0 in CI: its bench, the register-file model's bad inputs and its synthesis, which need no layout;
# then its flow from C0's pins to the routed and checked layout and, side by side, its proof, early sign-off,
# own checks and their bad inputs
d0-ci: d0-sources-ci d0-layout-ci

d0-sources-ci: d0-test regfile-model-bad d0-synth

# the early sign-off reads the placed layout while the later stages run
d0-layout-ci: d0-place
	$(MAKE) -j 2 -O d0-final d0-early
	$(MAKE) -j 4 -O d0-equiv d0-own-checks d0-pin-check-bad d0-hold-causes-bad

# B0 and C0 in a row, with D0's bench and synthesis beside them; B0's copy of the constraints, which both
# synthesis runs read, is written first
b0-c0-ci: $(B0_DIR)/synthesis.sdc
	$(MAKE) -j 2 -O b0-c0-row d0-sources-ci

b0-c0-row: b0-ci release-check-bad c0-ci

# C1 and D0 both start from C0's routed layout, and run side by side
c1-d0-ci: c0-final
	$(MAKE) -j 2 -O c1-ci d0-layout-ci

signoff-whole: final
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN)

# A0 to GDS with its checks and sign-off, then A1 on it: both changes, proofs, checks, XOR and sign-off; then
# B0 to GDS with its proof, checks, sign-off and power breakdown; then C0 to GDS with its proof, checks,
# sign-off, power against B0's and hold buffers by cause; then C1 on C0: its synthesis, metal change, proofs,
# timing, checks, XOR, sign-off and power against C0's; A0, A1, B0, C0 and C1 against their releases; then D0 to
# GDS with its proof, checks, latency report, hold buffers by cause, sign-off and power against C1's
signoff: final own-checks reset-x scan-shift signoff-whole a1 a1-gds a1-own-checks a1-xor signoff-a1 \
  b0-final b0-equiv b0-own-checks b0-latency signoff-b0 b0-power \
  c0-final c0-equiv c0-own-checks c0-latency signoff-c0 c0-power c0-hold-causes \
  c1-synth c1-layout c1-equiv c1-equiv-held c1-timing c1-paths c1-gds c1-xor c1-own-checks signoff-c1 c1-power \
  release-check d0-final d0-equiv d0-own-checks d0-latency d0-paths d0-hold-causes signoff-d0 d0-power handoff

# the hand-off views of the five revisions, and B0's abstract against A0's
handoff: final a1-layout b0-final c0-final c1-layout d0-final
	$(MAKE) views VIEWS_REV=a0 VIEWS_DB=$(FLOW_BUILD)/final
	$(MAKE) views VIEWS_REV=a1 VIEWS_DB=$(A1_DIR)/change_2/final
	$(MAKE) views VIEWS_REV=b0 VIEWS_DB=$(B0_DIR)/final
	$(MAKE) views VIEWS_REV=c0 VIEWS_DB=$(C0_DIR)/final
	$(MAKE) views VIEWS_REV=c1 VIEWS_DB=$(C1_DIR)/final
	$(D0_CHECK_ENV) $(MAKE) views VIEWS_REV=d0 VIEWS_DB=$(D0_DIR)/final MACROS="$(D0_MACROS)"
	$(MAKE) views-slot
	$(MAKE) views-slot-d0
