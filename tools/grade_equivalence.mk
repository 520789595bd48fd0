# Equivalence of the 1.6 GHz grade's routed netlist with its own RTL (eqcheck)

.PHONY: grade-equivalence grade-equivalence-job

EQUIV_GRADE_DIR := build/equiv_grade

# The job runs in a make of its own, whose sources and synthesis hints are
# the grade's.
grade-equivalence: grade
	@$(MAKE) --no-print-directory grade-equivalence-job TSU_BUILD=$(TSU_1600_BUILD) \
		TSU_FILE_LIST=$(GRADE_SRC)/rtl/files.f EQUIV_DIR=$(EQUIV_GRADE_DIR)

grade-equivalence-job:
	$(call equiv_job,good,$(TSU_1600_BUILD)/final/$(TSU_TOP).v)
	$(call equiv_run,good,0)
