# Release 1.2: wait states of the AHB register crossing on the grade's RTL,
# with clk at exactly 625 ps (poppy)

GRADE_SIM_DIR := build/grade_sim
GRADE_SIM_CHECKS := alone back_to_back first_after_hclk_reset phases responses
GRADE_SIM = $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v -f $(GRADE_SRC)/rtl/files.f \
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
