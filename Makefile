# Table sharing unit: build, test and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

SIGNOFF_CONFIG := signoff/tsu.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include flow/kit.mk
include flow/eco.mk
include flow/eco2.mk
include flow/grade.mk
include flow/meco.mk
include flow/h2.mk
include checks/h2_function.mk
include tools/grade.mk
include tools/grade_sim.mk
include tools/commit_sim.mk
include tools/drop_sim.mk
include tools/meco_sim.mk
include tools/grade_equivalence.mk
include tools/meco_equivalence.mk
include tools/h2.mk
include tools/h2_sim.mk
include tools/h2_equivalence.mk
include tools/ahb_fix_sim.mk
DRC_COUNT_LEVELS := tsu tsu_eco tsu_eco2 tsu_1600 tsu_1600_meco tsu_h2
include flow/drc.mk
include flow/pictures.mk
include checks/checks.mk
include checks/eco_checks.mk
include checks/grade_checks.mk
include checks/h2_checks.mk
include flow/views.mk
-include model/murphi/model.mk

.PHONY: test function early model-selftest vectors-check bench signoff

# What CI runs on every landing: the kit and the patched sources first, then
# seven branches side by side, and last the checks that read every level.
# The RTL checks are split four ways, one for each set of sources, since the
# sign-off command's function checks of tsu, tsu_eco2 and tsu_h2 take about
# as long as a layout. The other three branches are the layout of the three
# released levels, the 1.6 GHz grade with its metal change, and the two-table
# derivative, each with the checks that read it. Each branch runs its steps
# one after the other.
TEST_BRANCHES := test-function test-function-eco2 test-function-grade test-function-h2 \
	test-layout test-grade test-h2
.PHONY: $(TEST_BRANCHES) test-levels
test:
	$(MAKE) -j1 kit eco2-sources grade-sources grade-constraints meco-sources h2-sources
	$(MAKE) -j$(words $(TEST_BRANCHES)) $(TEST_BRANCHES)
	$(MAKE) -j1 test-levels

test-function:
	$(MAKE) -j1 model-selftest vectors-check function reset-sim reset-sim-bad counter-sim counter-sim-bad \
		drop-sim drop-sim-bad

test-function-eco2:
	$(MAKE) -j1 eco2-model-selftest eco2-function eco2-bench-base eco2-bench-bad eco2-counter-sim \
		eco2-counter-sim-bad eco2-flags-sim eco2-flags-sim-bad ahb-fix-bench-bad

test-function-grade:
	$(MAKE) -j1 grade-function grade-ahb-sim grade-ahb-sim-bad grade-ahb-sim-mutant commit-answer-sim \
		commit-answer-sim-bad meco-model-selftest meco-function meco-bench-base meco-bench-bad meco-ahb-fix-bench-bad

test-function-h2:
	$(MAKE) -j1 h2-model-selftest h2-model-selftest-bad h2-function h2-bench-bad h2-bench-target-bad h2-reset-sim \
		h2-reset-sim-bad h2-drop-sim h2-drop-sim-mutant h2-ahb-fix-bench-bad

test-layout:
	$(MAKE) -j1 checks-bad route-gate-bad flow-check flow-check-bad early finish route-gate equivalence equivalence-bad scan-sim scan-sim-bad \
		kit-check kit-check-bad eco eco-gate eco-early eco-equivalence eco-checks eco-checks-bad \
		eco2 eco2-gate eco2-early eco2-equivalence eco2-frozen-check eco2-frozen-check-bad eco2-checks \
		eco2-scan-sim register-proof-bad

test-grade:
	$(MAKE) -j1 grade-early grade grade-gate grade-equivalence grade-scan-sim grade-spare-check grade-spare-check-bad \
		meco meco-equivalence meco-scan-sim meco-spare-check meco-figures

test-h2:
	$(MAKE) -j1 h2-flow-check h2-flow-check-bad h2-early h2 h2-gate h2-equivalence h2-equivalence-bad h2-scan-sim \
		h2-scan-sim-bad h2-spare-check h2-spare-check-bad h2-fill-check h2-layout-checks

test-levels:
	$(MAKE) -j1 grade-layout-checks grade-footprint-bad h2-checks-bad h2-fill-check-bad drop-sim-netlist \
		register-proof drc-count drc-count-bad pictures-bad views views-check-bad

# reference model and the vectors it generates
model-selftest:
	python3 model/tsu_model.py --selftest

vectors-check:
	@mkdir -p build/vectors
	python3 model/gen_vectors.py --out build/vectors
	@for file in secded_vectors.hex load_entries.hex lookup_expect.hex; do \
		cmp -s tests/cases/$$file build/vectors/$$file || { echo "tests/cases/$$file differs from its generator"; exit 1; }; \
	done

# lock, design description, every bench run on the RTL, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

# the same on release 1.1's patched model, RTL and bench
.PHONY: eco2-model-selftest eco2-function
eco2-model-selftest: eco2-sources
	python3 $(ECO2_SRC)/model/tsu_model.py --selftest

eco2-function: eco2-sources
	signoff run signoff/tsu_eco2.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/eco2_function

# the grade's design description and the bench with clk at 625 ps
.PHONY: grade-function
grade-function: grade-sources grade-constraints
	signoff run signoff/tsu_1600.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/grade_function

# the metal change's patched model, and the lock, design description and
# bench runs of its patched RTL
.PHONY: meco-model-selftest meco-function
meco-model-selftest: meco-sources
	python3 $(MECO_SRC)/model/tsu_model.py --selftest

meco-function: meco-sources grade-constraints
	signoff run signoff/tsu_1600_meco.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/meco_function

# constraints and taps on the placed design
early: $(TSU_BUILD)/place/$(TSU_TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(TSU_BUILD)/place/$(TSU_TOP).def --out $(SIGNOFF_OUT)/early

# The whole sign-off of all six levels from a clean build: the frozen
# design, the kit-update ECO, release 1.1, the 1.6 GHz grade and its metal
# change, and the two-table derivative, three sign-off runs at a time on
# four threads each, then the project's own checks on each level and those
# that read every level.
# Everything runs even after a failure, so that every figure is seen.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := tsu tsu_eco tsu_eco2 tsu_1600 tsu_1600_meco tsu_h2
SIGNOFF_SIDE_BY_SIDE := 3
SIGNOFF_PARTS := $(SIGNOFF_LEVELS) checks eco_checks eco2_checks grade_checks meco_checks h2_checks levels_checks

.PHONY: $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	-signoff run $(if $(filter tsu,$*),$(SIGNOFF_CONFIG),signoff/$*.toml) -j 4 $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; echo $$? > $(SIGNOFF_OUT)/$*.status
	@tail -n 3 $(SIGNOFF_OUT)/$*.log

# The derivative's bench reads vectors that its model makes at two tables,
# outside the copied sources (checks/h2_function.mk).
signoff-level-tsu_h2: h2-vectors

signoff: finish eco eco2 grade meco h2 h2-vectors
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -j $(SIGNOFF_SIDE_BY_SIDE) --no-print-directory $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	-$(MAKE) checks scan-sim reset-sim; echo $$? > $(SIGNOFF_OUT)/checks.status
	-$(MAKE) eco-signoff-checks eco-scan-sim eco-equivalence; echo $$? > $(SIGNOFF_OUT)/eco_checks.status
	-$(MAKE) eco2-signoff-checks eco2-scan-sim eco2-equivalence eco2-frozen-check ahb-fix-bench-bad; \
		echo $$? > $(SIGNOFF_OUT)/eco2_checks.status
	-$(MAKE) grade-signoff-checks grade-scan-sim grade-equivalence grade-ahb-sim grade-ahb-sim-bad grade-ahb-sim-mutant \
		commit-answer-sim commit-answer-sim-bad grade-spare-check grade-spare-check-bad grade-error-slack grade-error-slack-bad; \
		echo $$? > $(SIGNOFF_OUT)/grade_checks.status
	-$(MAKE) meco-signoff-checks meco-scan-sim meco-equivalence meco-spare-check meco-figures meco-bench-base \
		meco-bench-bad meco-model-selftest meco-error-slack meco-ahb-fix-bench-bad; \
		echo $$? > $(SIGNOFF_OUT)/meco_checks.status
	-$(MAKE) h2-signoff-checks h2-scan-sim h2-equivalence h2-reset-sim h2-spare-check h2-spare-check-bad \
		h2-fill-check h2-model-selftest h2-drop-sim h2-drop-sim-mutant h2-ahb-fix-bench-bad; \
		echo $$? > $(SIGNOFF_OUT)/h2_checks.status
	-$(MAKE) register-proof drc-count drop-sim drop-sim-netlist; echo $$? > $(SIGNOFF_OUT)/levels_checks.status
	@status=0; for part in $(SIGNOFF_PARTS); do \
		echo "signoff: $$part exit $$(cat $(SIGNOFF_OUT)/$$part.status)"; \
		test "$$(cat $(SIGNOFF_OUT)/$$part.status)" = 0 || status=1; \
	done; exit $$status
