# Equivalence of the release 1.1 ECO netlist (eqcheck): equal to the patched
# RTL, and different from the released RTL

.PHONY: eco2-equivalence eco2-equivalence-job

EQUIV_ECO2_DIR := build/equiv_eco2

# Each case runs in a make of its own, whose sources and synthesis hints
# are the RTL that it compares against.
eco2-equivalence: eco2
	@$(MAKE) --no-print-directory eco2-equivalence-job TSU_BUILD=$(TSU_ECO2_BUILD) \
		TSU_FILE_LIST=$(ECO2_SRC)/rtl/files.f EQUIV_DIR=$(EQUIV_ECO2_DIR) EQUIV_CASE=patched EQUIV_EXIT=0
	@$(MAKE) --no-print-directory eco2-equivalence-job EQUIV_DIR=$(EQUIV_ECO2_DIR) EQUIV_CASE=released EQUIV_EXIT=1
	@sed -n 's/.*\(Found difference.*\)/\1/p' $(EQUIV_ECO2_DIR)/released/eqcheck.out | head -n 3

eco2-equivalence-job:
	$(call equiv_job,$(EQUIV_CASE),build/tsu_eco2/final/$(TSU_TOP).v)
	$(call equiv_run,$(EQUIV_CASE),$(EQUIV_EXIT))
