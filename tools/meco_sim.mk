# Release 1.3 bench runs outside the sign-off (poppy): the patched bench on
# the grade's base RTL, and on a copy of the change whose error registers
# ignore the reset

MECO_SIM_DIR := build/meco_bench
MECO_SIM = $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/tie_cells.v -f $(1) \
	$(MECO_SRC)/tb/tsu_tb_pkg.sv $(MECO_SRC)/tb/tsu_tb.sv --top tsu_tb --seed 1 --threads 4 --build-threads 4 \
	+period_ns=0.625

# $(call meco_expect,LOG,FAILING CHECKS,PASSING CHECKS) holds a failed run to
# exactly those checks failing and passing, with no error outside the failing ones
define meco_expect
	@failed=0; \
	for check in $(2); do \
		errors=$$(sed -n "s/^FAIL check $$check: \([0-9]*\) errors$$/\1/p" $(1)); \
		if [ -z "$$errors" ]; then echo "meco: check $$check did not fail on its own in $(1)"; exit 1; fi; \
		echo "FAIL check $$check: $$errors errors"; \
		failed=$$((failed + errors)); \
	done; \
	for check in $(3); do \
		grep -qx "PASS check $$check" $(1) || { echo "meco: check $$check did not pass in $(1)"; exit 1; }; \
	done; \
	total=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $(1)); \
	if [ "$$total" != "$$failed" ]; then \
		echo "meco: $(1) ends with '$$(grep '^BENCH' $(1))', and $$failed errors lie in the checks $(2)"; exit 1; fi
endef

.PHONY: meco-bench-base meco-bench-bad

# The grade's base revision must fail the change's three checks, and only
# those. +base_revision lets the rest of each run expect the base's error bit
# and CONFIG, so that the runs reach the checks.
MECO_BASE_PASSING := set w1c set_only_by_uncorrectable counter_write traffic hclk_reset clk_reset \
	set_in_counter_write set_with_clear

meco-bench-base: meco-sources
	@mkdir -p $(MECO_SIM_DIR)
	@if $(call MECO_SIM,$(GRADE_SRC)/rtl/files.f) +test=model_cases,uncorrectable_tables +base_revision \
		> $(MECO_SIM_DIR)/base_model_cases.log 2>&1; then \
		echo "meco-bench-base: the model_cases run passed on the base RTL"; exit 1; fi
	@grep -m 1 'register 0x004 CONFIG reads 0x00000004, expected 0x00000014' $(MECO_SIM_DIR)/base_model_cases.log
	@grep -m 1 'p1 cold: 4 results while the table was not live, 4 of them with error low' $(MECO_SIM_DIR)/base_model_cases.log
	$(call meco_expect,$(MECO_SIM_DIR)/base_model_cases.log,metal_revision not_live,$(MECO_BASE_PASSING))
	@if $(call MECO_SIM,$(GRADE_SRC)/rtl/files.f) +test=clk_reset +seed=5 +base_revision \
		> $(MECO_SIM_DIR)/base_clk_reset.log 2>&1; then \
		echo "meco-bench-base: the clk_reset run passed on the base RTL"; exit 1; fi
	@grep -m 1 'p0 hot 0: a result from a table that is not live kept by a reset had error low' \
		$(MECO_SIM_DIR)/base_clk_reset.log
	$(call meco_expect,$(MECO_SIM_DIR)/base_clk_reset.log,not_live_reset_in_s6,)

# A copy of the change in which a reset loads the S7 error registers with
# valid AND NOT live, as the draft's gate-level change did, must fail the
# reset check with error high and valid low. The same run passes on the change.
MECO_DRAFT := $(MECO_SIM_DIR)/draft

meco-bench-bad: meco-sources
	@rm -rf $(MECO_DRAFT) && mkdir -p $(MECO_DRAFT)
	@cp $(MECO_SRC)/rtl/*.sv $(MECO_DRAFT)/
	@sed 's@^$(MECO_SRC)/rtl/@$(MECO_DRAFT)/@' $(MECO_SRC)/rtl/files.f > $(MECO_DRAFT)/files.f
	@if grep -q '$(MECO_SRC)' $(MECO_DRAFT)/files.f; then \
		echo "meco-bench-bad: the copied file list still names $(MECO_SRC)"; exit 1; fi
	@sed "s/^      s7_error         <= '0;$$/      s7_error         <= s6_valid \& ~live;/" \
		$(MECO_SRC)/rtl/tsu_result_stage.sv > $(MECO_DRAFT)/tsu_result_stage.sv
	@test "$$(diff $(MECO_SRC)/rtl/tsu_result_stage.sv $(MECO_DRAFT)/tsu_result_stage.sv | grep -c '^>')" = 1 \
		|| { echo "meco-bench-bad: the reset value of s7_error was not changed in exactly one line"; exit 1; }
	@if ! $(call MECO_SIM,$(MECO_SRC)/rtl/files.f) +test=not_live_reset > $(MECO_SIM_DIR)/not_live_reset.log 2>&1 \
		|| ! grep -qx 'PASS check not_live_reset_in_s6' $(MECO_SIM_DIR)/not_live_reset.log; then \
		echo "meco-bench-bad: the reset check failed on the change, log in $(MECO_SIM_DIR)/not_live_reset.log"; exit 1; fi
	@if $(call MECO_SIM,$(MECO_DRAFT)/files.f) +test=not_live_reset > $(MECO_DRAFT)/not_live_reset.log 2>&1; then \
		echo "meco-bench-bad: the reset check passed with the reset ignored"; exit 1; fi
	@grep -m 1 'p1 cold: error or data high with valid low around a reset' $(MECO_DRAFT)/not_live_reset.log
	$(call meco_expect,$(MECO_DRAFT)/not_live_reset.log,not_live_reset_in_s6,)
