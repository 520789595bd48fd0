# Release 1.1 bench runs outside the sign-off (poppy): the flag run on the
# released RTL, the flags beside a saturated counter on the patched RTL, and
# the patched result stage's flags on their own

ECO2_SIM_DIR := build/eco2_sim
ECO2_SIM_OPTIONS := --seed 1 --threads 4 --build-threads 4

# the patched bench over the released RTL, which must answer both flag registers with ERROR
ECO2_BASE_SIM = $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v -f rtl/files.f \
	$(ECO2_SRC)/tb/tsu_tb_pkg.sv $(ECO2_SRC)/tb/tsu_tb.sv --top tsu_tb $(ECO2_SIM_OPTIONS) +test=uncorrectable_tables

.PHONY: eco2-bench-base eco2-bench-bad eco2-counter-sim eco2-counter-sim-bad

eco2-bench-base: eco2-sources
	@mkdir -p $(ECO2_SIM_DIR)
	@log=$(ECO2_SIM_DIR)/bench_base.log; \
	$(ECO2_BASE_SIM) +base_design > $$log 2>&1; status=$$?; \
	grep '^PASS check\|^FAIL check\|BENCH' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS check base_error' $$log || ! grep -q '^BENCH PASS' $$log; then \
		echo "eco2-bench-base: FAIL, simulator exit $$status, log in $$log"; exit 1; fi

# Without +base_design the run expects the flags, so it must fail on the released RTL.
eco2-bench-bad: eco2-sources
	@mkdir -p $(ECO2_SIM_DIR)
	@if $(ECO2_BASE_SIM) > $(ECO2_SIM_DIR)/bench_bad.log 2>&1; then \
		echo "eco2-bench-bad: the flag run passed on the released RTL"; exit 1; fi
	@grep -m 1 'read of 0x070 ended ERROR, expected OKAY' $(ECO2_SIM_DIR)/bench_bad.log
	@grep '^FAIL check set' $(ECO2_SIM_DIR)/bench_bad.log
	@grep '^BENCH FAIL' $(ECO2_SIM_DIR)/bench_bad.log

# A 32-bit counter can't be taken to its top through the ports in a short run,
# so a wrapper deposits both UNCORRECTABLE counters one count below it.
ECO2_COUNTER_START := FFFFFFFE
ECO2_COUNTER_SIM = $(SIM) -f $(ECO2_SRC)/tb/bench.f $(ECO2_SIM_OPTIONS) +test=uncorrectable_tables \
	+counter_start=$(ECO2_COUNTER_START)

eco2-counter-sim: eco2-sources
	@mkdir -p $(ECO2_SIM_DIR)
	@log=$(ECO2_SIM_DIR)/counter_sim.log; \
	$(ECO2_COUNTER_SIM) $(ECO2_SRC)/tests/uncorrectable_saturation_tb.sv --top tsu_tb_uncorrectable_start > $$log 2>&1; \
	status=$$?; \
	grep 'deposited\|^PASS check\|^FAIL check\|BENCH' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS check set_saturated' $$log || ! grep -q '^BENCH PASS' $$log; then \
		echo "eco2-counter-sim: FAIL, simulator exit $$status, log in $$log"; exit 1; fi

# Without the deposit the run expects the start value and must fail.
eco2-counter-sim-bad: eco2-sources
	@mkdir -p $(ECO2_SIM_DIR)
	@if $(ECO2_COUNTER_SIM) --top tsu_tb > $(ECO2_SIM_DIR)/counter_sim_bad.log 2>&1; then \
		echo "eco2-counter-sim-bad: a run without the deposit passed"; exit 1; fi
	@grep -m 1 'counter 0x064 reads 0, expected 4294967294' $(ECO2_SIM_DIR)/counter_sim_bad.log
	@grep '^FAIL check set_saturated' $(ECO2_SIM_DIR)/counter_sim_bad.log
	@grep '^BENCH FAIL' $(ECO2_SIM_DIR)/counter_sim_bad.log

# The result stage alone, for the flag rules that the bench can't time to one
# cycle of the flag register: tests/uncorrectable_flags_tb.sv, added by the patch.
ECO2_FLAGS_CHECKS := set set_wins clear hold reset count
ECO2_FLAGS_SIM = $(SIM) $(ECO2_SRC)/tb/tsu_tb_pkg.sv $(ECO2_SRC)/rtl/tsu_secded_decoder.sv $(1) \
	$(ECO2_SRC)/tests/uncorrectable_flags_tb.sv --top tsu_uncorrectable_flags_tb $(ECO2_SIM_OPTIONS)

.PHONY: eco2-flags-sim eco2-flags-sim-bad

eco2-flags-sim: eco2-sources
	@mkdir -p $(ECO2_SIM_DIR)
	@log=$(ECO2_SIM_DIR)/flags_sim.log; \
	$(call ECO2_FLAGS_SIM,$(ECO2_SRC)/rtl/tsu_result_stage.sv) > $$log 2>&1; status=$$?; \
	grep '^PASS check\|^FAIL check\|^FLAGS' $$log; \
	for check in $(ECO2_FLAGS_CHECKS); do grep -q "^PASS check $$check " $$log || status=1; done; \
	if [ $$status -ne 0 ] || ! grep -q '^FLAGS PASS' $$log; then \
		echo "eco2-flags-sim: FAIL, log in $$log"; exit 1; fi

# A copy of the result stage in which a clear wins over a set in the same
# cycle must fail the precedence check, and only that check.
ECO2_FLAGS_BAD := $(ECO2_SIM_DIR)/clear_wins/tsu_result_stage.sv

eco2-flags-sim-bad: eco2-sources
	@mkdir -p $(dir $(ECO2_FLAGS_BAD))
	@sed 's/table_uncorrectable | (uncorrectable_tables & ~uncorrectable_clear)/(table_uncorrectable | uncorrectable_tables) \& ~uncorrectable_clear/' \
		$(ECO2_SRC)/rtl/tsu_result_stage.sv > $(ECO2_FLAGS_BAD)
	@grep -q '(table_uncorrectable | uncorrectable_tables) & ~uncorrectable_clear;' $(ECO2_FLAGS_BAD) || \
		{ echo "eco2-flags-sim-bad: the flag update of the result stage was not found"; exit 1; }
	@if $(call ECO2_FLAGS_SIM,$(ECO2_FLAGS_BAD)) > $(ECO2_SIM_DIR)/flags_sim_bad.log 2>&1; then \
		echo "eco2-flags-sim-bad: the run passed with a clear that wins"; exit 1; fi
	@grep '^FAIL check set_wins' $(ECO2_SIM_DIR)/flags_sim_bad.log
	@for check in $(filter-out set_wins,$(ECO2_FLAGS_CHECKS)); do \
		grep -q "^PASS check $$check " $(ECO2_SIM_DIR)/flags_sim_bad.log || \
			{ echo "eco2-flags-sim-bad: check $$check did not pass"; exit 1; }; done
	@grep '^FLAGS FAIL' $(ECO2_SIM_DIR)/flags_sim_bad.log
