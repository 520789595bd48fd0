# STATUS bit 3 around commits and resets on the grade's RTL (poppy)

COMMIT_SIM_DIR := build/commit_sim
COMMIT_SIM_PERIODS := 625 690
COMMIT_SIM_CHECKS := clk_reset_cut clk_reset_in_crossing first_access_after_clk_reset hclk_reset \
	short_commit long_commit
COMMIT_SIM = $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/tie_cells.v -f $(1) grade/tests/commit_answer_tb.sv \
	--top commit_answer_tb --seed 1 --threads 4 --build-threads 4 --timescale 1ps/1ps

.PHONY: commit-answer-sim commit-answer-sim-bad

# 625 ps is the grade's clk, with half periods of 312 and 313 ps in turn
commit-answer-sim: grade-sources
	@mkdir -p $(COMMIT_SIM_DIR)
	@for period in $(COMMIT_SIM_PERIODS); do \
		log=$(COMMIT_SIM_DIR)/commit_answer_$$period.log; \
		$(call COMMIT_SIM,$(GRADE_SRC)/rtl/files.f) +clk_ps=$$period > $$log 2>&1; status=$$?; \
		grep '^commit_answer:\|^PASS check\|^FAIL check\|^COMMIT_ANSWER' $$log; \
		for check in $(COMMIT_SIM_CHECKS); do grep -q "^PASS check $$check " $$log || status=1; done; \
		if [ $$status -ne 0 ] || grep -q '^FAIL check' $$log || ! grep -q '^COMMIT_ANSWER PASS' $$log; then \
			echo "commit-answer-sim: FAIL at $$period ps, log in $$log"; exit 1; fi; \
	done

# A copy of the RTL in which the reset condition of commit_answer is
# inverted, so that the answer is cleared in every cycle outside reset. The
# commit report then falls when the commit ends, and a commit that ends before
# its COMMIT write's crossing is released must fail short_commit alone.
COMMIT_SIM_BAD := $(COMMIT_SIM_DIR)/answer_cleared

commit-answer-sim-bad: grade-sources
	@rm -rf $(COMMIT_SIM_BAD) && mkdir -p $(COMMIT_SIM_BAD)
	@cp $(GRADE_SRC)/rtl/*.sv $(COMMIT_SIM_BAD)/
	@sed 's@^$(GRADE_SRC)/rtl/@$(COMMIT_SIM_BAD)/@' $(GRADE_SRC)/rtl/files.f > $(COMMIT_SIM_BAD)/files.f
	@if grep -q '$(GRADE_SRC)' $(COMMIT_SIM_BAD)/files.f; then \
		echo "commit-answer-sim-bad: the copied file list still names $(GRADE_SRC)"; exit 1; fi
	@sed '/^ *if (clk_reset)$$/{N;s/if (clk_reset)\(\n *commit_answer <= 1.b0;\)/if (!clk_reset)\1/}' \
		$(GRADE_SRC)/rtl/tsu_regs.sv > $(COMMIT_SIM_BAD)/tsu_regs.sv
	@changed=$$(diff $(GRADE_SRC)/rtl/tsu_regs.sv $(COMMIT_SIM_BAD)/tsu_regs.sv | grep '^[<>]'); \
	if [ "$$(echo "$$changed" | wc -l)" != 2 ] || ! echo "$$changed" | grep -qx '>  *if (!clk_reset)' || \
		! grep -A1 'if (!clk_reset)$$' $(COMMIT_SIM_BAD)/tsu_regs.sv | grep -q 'commit_answer <= 1.b0;'; then \
		echo "commit-answer-sim-bad: the reset condition of commit_answer was not changed in exactly one line"; \
		echo "$$changed"; exit 1; fi
	@if $(call COMMIT_SIM,$(COMMIT_SIM_BAD)/files.f) +clk_ps=625 > $(COMMIT_SIM_DIR)/commit_answer_bad.log 2>&1; then \
		echo "commit-answer-sim-bad: the run passed with the answer cleared outside reset"; exit 1; fi
	@grep -m 1 'gives 0x00000000, expected 0x00000008' $(COMMIT_SIM_DIR)/commit_answer_bad.log
	@grep '^FAIL check short_commit' $(COMMIT_SIM_DIR)/commit_answer_bad.log
	@for check in $(filter-out short_commit,$(COMMIT_SIM_CHECKS)); do \
		grep -q "^PASS check $$check " $(COMMIT_SIM_DIR)/commit_answer_bad.log || \
			{ echo "commit-answer-sim-bad: check $$check did not pass"; exit 1; }; done
	@grep '^COMMIT_ANSWER FAIL' $(COMMIT_SIM_DIR)/commit_answer_bad.log
