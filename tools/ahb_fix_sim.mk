# Bench runs of the AHB slave's fix outside the sign-off (poppy): the runs
# hclk_reset_write and status_clear_read on a level's copy, and on the same
# copy with ahb_fix/rtl.patch taken out again, where they must fail

AHB_FIX_SIM_DIR := build/ahb_fix_sim
AHB_FIX_CHECKS := cut_first_data_cycle cut_queued_write bit1_clear_read bit2_clear_read

# five offsets of hresetn, each on STAGE_DATA0 and on CONTROL
AHB_FIX_FIRST_CYCLE_CUTS := 10

# $(call AHB_FIX_SIM,SOURCES,FILE LIST,CLK PERIOD) runs both tests with the bench of SOURCES
AHB_FIX_SIM = $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/tie_cells.v -f $(2) \
	$(1)/tb/tsu_tb_pkg.sv $(1)/tb/tsu_tb.sv --top tsu_tb --seed 1 --threads 4 --build-threads 4 \
	+period_ns=$(3) +test=hclk_reset_write,status_clear_read +seed=1

# $(call ahb_fix_bad,NAME,SOURCES,CLK PERIOD) copies the RTL of SOURCES to
# $(AHB_FIX_SIM_DIR)/NAME without the fix. The runs must pass every check on
# SOURCES. On the copy they must fail in those checks alone: every write cut in
# its first data cycle and some queued ones hold the data that the master drove
# in reset, and each STATUS read right behind a write of 1 to bit 1 or bit 2
# returns the bit still set.
define ahb_fix_bad
	@rm -rf $(AHB_FIX_SIM_DIR)/$(1) && mkdir -p $(AHB_FIX_SIM_DIR)/$(1)/rtl
	@cp $(2)/rtl/*.sv $(AHB_FIX_SIM_DIR)/$(1)/rtl/
	@patch -s -R -p1 --no-backup-if-mismatch -d $(AHB_FIX_SIM_DIR)/$(1) < ahb_fix/rtl.patch
	@if grep -q 'crossing_request\|status_read' $(AHB_FIX_SIM_DIR)/$(1)/rtl/*.sv; then \
		echo "$(1): the fix is still in $(AHB_FIX_SIM_DIR)/$(1)/rtl"; exit 1; fi
	@sed 's@^$(2)/rtl/@$(AHB_FIX_SIM_DIR)/$(1)/rtl/@' $(2)/rtl/files.f > $(AHB_FIX_SIM_DIR)/$(1)/rtl/files.f
	@if grep -q '$(2)' $(AHB_FIX_SIM_DIR)/$(1)/rtl/files.f; then \
		echo "$(1): the copied file list still names $(2)"; exit 1; fi
	@log=$(AHB_FIX_SIM_DIR)/$(1)/fixed.log; \
	if ! $(call AHB_FIX_SIM,$(2),$(2)/rtl/files.f,$(3)) > $$log 2>&1; then \
		echo "$(1): the runs failed with the fix, log in $$log"; exit 1; fi; \
	for check in $(AHB_FIX_CHECKS); do \
		grep -qx "PASS check $$check" $$log || { echo "$(1): check $$check did not pass with the fix"; exit 1; }; \
	done
	@log=$(AHB_FIX_SIM_DIR)/$(1)/unfixed.log; \
	if $(call AHB_FIX_SIM,$(2),$(AHB_FIX_SIM_DIR)/$(1)/rtl/files.f,$(3)) > $$log 2>&1; then \
		echo "$(1): the runs passed without the fix"; exit 1; fi; \
	cuts=$$(grep -c 'into its first data cycle left 0x[0-9a-f]*, the data driven in reset$$' $$log); \
	if [ "$$cuts" != $(AHB_FIX_FIRST_CYCLE_CUTS) ]; then \
		echo "$(1): $$cuts of $(AHB_FIX_FIRST_CYCLE_CUTS) writes cut in the first data cycle held the data driven in reset"; exit 1; fi; \
	grep -m 1 'to 0x024 cut .* into its first data cycle left' $$log || exit 1; \
	grep -m 1 'to 0x010 cut .* into its first data cycle left' $$log || exit 1; \
	grep -m 1 'queued write .*, the data driven in reset$$' $$log \
		|| { echo "$(1): no queued write held the data driven in reset"; exit 1; }; \
	grep -m 1 'STATUS read right behind a write of 0x00000002 reads 0x00000002, expected 0x00000000' $$log \
		|| { echo "$(1): no STATUS read kept bit 1"; exit 1; }; \
	grep -m 1 'STATUS read right behind a write of 0x00000004 reads 0x00000006, expected 0x00000002' $$log \
		|| { echo "$(1): no STATUS read kept bit 2"; exit 1; }; \
	others=$$(grep '^ERROR at' $$log | grep -v -e ', the data driven in reset$$' \
		-e 'write of 0x00000002 reads 0x00000002, expected 0x00000000$$' \
		-e 'write of 0x00000004 reads 0x00000006, expected 0x00000002$$' | wc -l); \
	if [ "$$others" != 0 ]; then echo "$(1): $$others errors of another kind in $$log"; exit 1; fi; \
	failed=0; \
	for check in $(AHB_FIX_CHECKS); do \
		errors=$$(sed -n "s/^FAIL check $$check: \([0-9]*\) errors$$/\1/p" $$log); \
		if [ -z "$$errors" ]; then echo "$(1): check $$check did not fail without the fix"; exit 1; fi; \
		echo "FAIL check $$check: $$errors errors"; \
		failed=$$((failed + errors)); \
	done; \
	total=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $$log); \
	if [ "$$total" != "$$failed" ]; then \
		echo "$(1): $$log ends with '$$(grep '^BENCH' $$log)', and $$failed errors lie in the checks"; exit 1; fi
endef

.PHONY: ahb-fix-bench-bad meco-ahb-fix-bench-bad h2-ahb-fix-bench-bad

ahb-fix-bench-bad: eco2-sources
	$(call ahb_fix_bad,tsu_eco2,$(ECO2_SRC),0.690)

meco-ahb-fix-bench-bad: meco-sources
	$(call ahb_fix_bad,tsu_1600_meco,$(MECO_SRC),0.625)

# The derivative's bench reads the SEC-DED vectors that its model makes.
h2-ahb-fix-bench-bad: h2-sources h2-vectors
	$(call ahb_fix_bad,tsu_h2,$(H2_SRC),0.690)
