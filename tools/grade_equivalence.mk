# Equivalence of the 1.6 GHz grade's routed netlist with its own RTL (eqcheck)

.PHONY: grade-equivalence grade-equivalence-job

EQUIV_GRADE_DIR := build/equiv_grade

# The reference reads the metal revision's tie cells from the kit's Liberty,
# ahead of the macros.
GRADE_EQUIV_REF_LIBS = $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(EQUIV_MACRO_LIBS)

# The job runs in a make of its own, whose sources and synthesis hints are
# the grade's.
grade-equivalence: grade
	@$(MAKE) --no-print-directory grade-equivalence-job TSU_BUILD=$(TSU_1600_BUILD) \
		TSU_FILE_LIST=$(GRADE_SRC)/rtl/files.f EQUIV_DIR=$(EQUIV_GRADE_DIR) EQUIV_MACRO_LIBS='$(GRADE_EQUIV_REF_LIBS)'

grade-equivalence-job:
	$(call equiv_job,good,$(TSU_1600_BUILD)/final/$(TSU_TOP).v)
	$(call equiv_run,good,0)
