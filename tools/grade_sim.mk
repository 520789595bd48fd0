# Release 1.2: wait states of the AHB register crossing on the grade's RTL,
# with clk at exactly 625 ps (poppy)

GRADE_SIM_DIR := build/grade_sim
GRADE_SIM_CHECKS := alone back_to_back first_after_hclk_reset phases responses
GRADE_SIM = $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/tie_cells.v -f $(GRADE_SRC)/rtl/files.f \
	grade/tests/ahb_wait_625_tb.sv --top ahb_wait_625_tb --seed 1 --threads 4 --build-threads 4 --timescale 1ps/1ps

.PHONY: grade-ahb-sim grade-ahb-sim-bad

grade-ahb-sim: grade-sources
	@mkdir -p $(GRADE_SIM_DIR)
	@log=$(GRADE_SIM_DIR)/ahb_wait.log; \
	$(GRADE_SIM) > $$log 2>&1; status=$$?; \
	grep '^PASS check\|^FAIL check\|^WAIT STATES' $$log; \
	for check in $(GRADE_SIM_CHECKS); do grep -q "^PASS check $$check:" $$log || status=1; done; \
	if [ $$status -ne 0 ] || ! grep -q '^WAIT STATES PASS' $$log; then \
		echo "grade-ahb-sim: FAIL, simulator exit $$status, log in $$log"; exit 1; fi

# Expecting one wait state fewer must fail the count of accesses alone, and
# with it the first access after an hclk reset, while the phase and response
# checks still pass. The back-to-back range of 4 to 6 is left open, because
# the run sees 6 there.
grade-ahb-sim-bad: grade-sources
	@mkdir -p $(GRADE_SIM_DIR)
	@if $(GRADE_SIM) +alone=4 +back_min=4 +back_max=6 > $(GRADE_SIM_DIR)/ahb_wait_bad.log 2>&1; then \
		echo "grade-ahb-sim-bad: a run expecting 4 wait states alone passed"; exit 1; fi
	@grep '^FAIL check alone: .* outside 4 wait states' $(GRADE_SIM_DIR)/ahb_wait_bad.log
	@grep '^FAIL check first_after_hclk_reset: .* outside 12 wait states' $(GRADE_SIM_DIR)/ahb_wait_bad.log
	@for check in phases responses; do \
		grep -q "^PASS check $$check:" $(GRADE_SIM_DIR)/ahb_wait_bad.log || \
			{ echo "grade-ahb-sim-bad: check $$check did not pass"; exit 1; }; done
	@grep '^WAIT STATES FAIL' $(GRADE_SIM_DIR)/ahb_wait_bad.log

# The sign-off's mutant draw on the grade leaves one survivor: the settle
# counter of the AHB slave cleared by every acknowledge, not only before it
# has settled. The locked bench checks wait states only near 690 ps, so at
# 625 ps nothing there sees the longer wait back to back. This run must
# fail on a copy of the grade's RTL with exactly that mutation.
GRADE_SIM_MUTANT_DIR := $(GRADE_SIM_DIR)/settle_mutant

.PHONY: grade-ahb-sim-mutant
grade-ahb-sim-mutant: grade-sources
	@rm -rf $(GRADE_SIM_MUTANT_DIR) && mkdir -p $(GRADE_SIM_MUTANT_DIR)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SIM_MUTANT_DIR)/
	@sed -i 's/else if (!settled \&\& acknowledge_sync)/else if (acknowledge_sync)/' $(GRADE_SIM_MUTANT_DIR)/rtl/tsu_ahb_slave.sv
	@test "$$(diff $(GRADE_SRC)/rtl/tsu_ahb_slave.sv $(GRADE_SIM_MUTANT_DIR)/rtl/tsu_ahb_slave.sv | grep -c '^>')" = 1 \
		|| { echo "grade-ahb-sim-mutant: the mutation did not change exactly one line"; exit 1; }
	@sed 's@$(GRADE_SRC)/rtl/@$(GRADE_SIM_MUTANT_DIR)/rtl/@' $(GRADE_SRC)/rtl/files.f > $(GRADE_SIM_MUTANT_DIR)/rtl/files.f
	@if $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/tie_cells.v -f $(GRADE_SIM_MUTANT_DIR)/rtl/files.f \
		grade/tests/ahb_wait_625_tb.sv --top ahb_wait_625_tb --seed 1 --threads 4 --build-threads 4 --timescale 1ps/1ps \
		> $(GRADE_SIM_MUTANT_DIR)/ahb_wait.log 2>&1; then \
		echo "grade-ahb-sim-mutant: the run passed on the mutated slave"; exit 1; fi
	@grep '^FAIL check back_to_back: ' $(GRADE_SIM_MUTANT_DIR)/ahb_wait.log
	@grep '^WAIT STATES FAIL' $(GRADE_SIM_MUTANT_DIR)/ahb_wait.log
