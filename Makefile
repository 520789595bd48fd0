# Table sharing unit: build, test and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

SIGNOFF_CONFIG := signoff/tsu.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
-include model/murphi/model.mk

.PHONY: test function early model-selftest vectors-check bench signoff

# what CI runs on every landing
test: model-selftest vectors-check checks-bad route-gate-bad function \
	flow-check flow-check-bad early finish route-gate equivalence reset-sim scan-sim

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

# constraints and taps on the placed design
early: $(TSU_BUILD)/place/$(TSU_TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(TSU_BUILD)/place/$(TSU_TOP).def --out $(SIGNOFF_OUT)/early

# the whole sign-off from a clean build, then the project's own checks,
# which run even when the command fails so that every figure is seen
signoff: finish
	-signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_OUT)/tsu; echo $$? > $(SIGNOFF_OUT)/tsu.status
	$(MAKE) checks scan-sim reset-sim
	@test "$$(cat $(SIGNOFF_OUT)/tsu.status)" = 0 || { echo "sign-off command failed"; exit 1; }
