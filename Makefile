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
include tools/grade.mk
include tools/grade_sim.mk
include tools/commit_sim.mk
include tools/grade_equivalence.mk
DRC_COUNT_LEVELS := tsu tsu_eco tsu_eco2
include flow/drc.mk
include flow/pictures.mk
include checks/checks.mk
include checks/eco_checks.mk
include checks/grade_checks.mk
include flow/views.mk
-include model/murphi/model.mk

.PHONY: test function early model-selftest vectors-check bench signoff

# What CI runs on every landing, in two branches side by side: the checks
# on the RTL, and the layout of all three levels with the checks that read
# it. Each branch runs its steps one after the other.
.PHONY: test-function test-layout
test:
	$(MAKE) -j2 test-function test-layout

test-function:
	$(MAKE) -j1 model-selftest vectors-check function reset-sim counter-sim counter-sim-bad \
		eco2-model-selftest eco2-function eco2-bench-base eco2-bench-bad eco2-counter-sim eco2-counter-sim-bad \
		eco2-flags-sim eco2-flags-sim-bad

test-layout:
	$(MAKE) -j1 checks-bad route-gate-bad flow-check flow-check-bad early finish route-gate equivalence scan-sim \
		kit kit-check kit-check-bad eco eco-gate eco-early eco-equivalence eco-checks eco-checks-bad \
		eco2 eco2-gate eco2-early eco2-equivalence eco2-frozen-check eco2-frozen-check-bad eco2-checks \
		eco2-scan-sim register-proof register-proof-bad drc-count drc-count-bad pictures-bad views views-check-bad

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

# constraints and taps on the placed design
early: $(TSU_BUILD)/place/$(TSU_TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(TSU_BUILD)/place/$(TSU_TOP).def --out $(SIGNOFF_OUT)/early

# The whole sign-off of all three levels from a clean build, the frozen
# design, the kit-update ECO and release 1.1, then the project's own checks
# on each. Everything runs even after a failure, so that every figure is
# seen. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: finish eco eco2
	@mkdir -p $(SIGNOFF_OUT)
	-signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsu; echo $$? > $(SIGNOFF_OUT)/tsu.status
	-signoff run signoff/tsu_eco.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsu_eco; echo $$? > $(SIGNOFF_OUT)/tsu_eco.status
	-signoff run signoff/tsu_eco2.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsu_eco2; echo $$? > $(SIGNOFF_OUT)/tsu_eco2.status
	-$(MAKE) checks scan-sim reset-sim; echo $$? > $(SIGNOFF_OUT)/checks.status
	-$(MAKE) eco-signoff-checks eco-scan-sim eco-equivalence; echo $$? > $(SIGNOFF_OUT)/eco_checks.status
	-$(MAKE) eco2-signoff-checks eco2-scan-sim eco2-equivalence eco2-frozen-check drc-count; echo $$? > $(SIGNOFF_OUT)/eco2_checks.status
	@status=0; for part in tsu tsu_eco tsu_eco2 checks eco_checks eco2_checks; do \
		echo "signoff: $$part exit $$(cat $(SIGNOFF_OUT)/$$part.status)"; \
		test "$$(cat $(SIGNOFF_OUT)/$$part.status)" = 0 || status=1; \
	done; exit $$status
