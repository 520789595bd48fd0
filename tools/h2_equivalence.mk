# Equivalence of the two-table derivative's routed netlist with its own RTL
# (eqcheck), top tsu_h2

.PHONY: h2-equivalence h2-equivalence-bad h2-equivalence-job

EQUIV_H2_DIR := build/equiv_h2

# The job runs in a make of its own, whose top, sources and synthesis hints
# are the derivative's. The reference reads the revision's tie cells from
# the kit's Liberty, as the grade's does.
H2_EQUIV_MAKE = $(MAKE) --no-print-directory h2-equivalence-job TSU_BUILD=$(TSU_H2_BUILD) \
	TSU_FILE_LIST=$(H2_SRC)/rtl/files.f EQUIV_TOP=$(H2_TOP) EQUIV_DIR=$(EQUIV_H2_DIR) \
	EQUIV_MACRO_LIBS='$(GRADE_EQUIV_REF_LIBS)'

h2-equivalence: h2
	@$(H2_EQUIV_MAKE) EQUIV_CASE=good EQUIV_NETLIST=$(TSU_H2_BUILD)/final/$(H2_TOP).v EQUIV_EXIT=0

# A copy with one gate changed in the cone of p0_rsp_hot_valid[0] must differ.
h2-equivalence-bad: h2
	@mkdir -p $(EQUIV_H2_DIR)
	@python3 tests/cases/flip_gate.py $(TSU_H2_BUILD)/final/$(H2_TOP).v $(EQUIV_H2_DIR)/flipped.v \
		--start '$(EQUIV_BAD_START)' $(addprefix --lib ,$(EQUIV_LIBS))
	@$(H2_EQUIV_MAKE) EQUIV_CASE=bad EQUIV_NETLIST=$(EQUIV_H2_DIR)/flipped.v EQUIV_EXIT=1
	@sed -n 's/.*\(Found difference.*\)/\1/p' $(EQUIV_H2_DIR)/bad/eqcheck.out | head -n 3

h2-equivalence-job:
	$(call equiv_job,$(EQUIV_CASE),$(EQUIV_NETLIST))
	$(call equiv_run,$(EQUIV_CASE),$(EQUIV_EXIT))
