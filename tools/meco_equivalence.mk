# Equivalence of the metal change's netlist (eqcheck): equal to the patched
# RTL, and different from the grade's RTL

.PHONY: meco-equivalence meco-equivalence-job

EQUIV_MECO_DIR := build/equiv_meco

# Each case runs in a make of its own, whose sources and synthesis hints
# are the RTL that it compares against. The reference reads the revision's
# tie cells from the kit's Liberty, as the grade's does.
meco-equivalence: meco
	@$(MAKE) --no-print-directory meco-equivalence-job TSU_BUILD=$(TSU_MECO_BUILD) \
		TSU_FILE_LIST=$(MECO_SRC)/rtl/files.f EQUIV_DIR=$(EQUIV_MECO_DIR) EQUIV_CASE=patched EQUIV_EXIT=0 \
		EQUIV_MACRO_LIBS='$(GRADE_EQUIV_REF_LIBS)'
	@$(MAKE) --no-print-directory meco-equivalence-job TSU_BUILD=$(TSU_1600_BUILD) \
		TSU_FILE_LIST=$(GRADE_SRC)/rtl/files.f EQUIV_DIR=$(EQUIV_MECO_DIR) EQUIV_CASE=base EQUIV_EXIT=1 \
		EQUIV_MACRO_LIBS='$(GRADE_EQUIV_REF_LIBS)'
	@sed -n 's/.*\(Found difference.*\)/\1/p' $(EQUIV_MECO_DIR)/base/eqcheck.out | head -n 3

meco-equivalence-job:
	$(call equiv_job,$(EQUIV_CASE),$(TSU_MECO_BUILD)/final/$(TSU_TOP).v)
	$(call equiv_run,$(EQUIV_CASE),$(EQUIV_EXIT))
