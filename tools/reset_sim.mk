# Four-state reset simulation of the RTL (poppy)

RESET_SIM_DIR := build/reset_sim
RESET_SIM_BENCH := tests/reset_x_tb.sv
RESET_SIM_TOP := reset_x_tb
RESET_SIM_MODELS := sim/fakeram_256x64.v sim/fakeram7_128x64.v
RESET_SIM = $(SIM) -f $(TSU_FILE_LIST) $(RESET_SIM_MODELS) $(RESET_SIM_BENCH) --top $(RESET_SIM_TOP) \
	--seed 1 --threads 4 --build-threads 4 --timescale 1ps/1ps

.PHONY: reset-sim reset-sim-bad

reset-sim:
	@mkdir -p $(RESET_SIM_DIR)
	@log=$(RESET_SIM_DIR)/reset_sim.log; \
	$(RESET_SIM) > $$log 2>&1; status=$$?; \
	grep -m 20 '^ERROR\|^FATAL' $$log; \
	grep '^reset_x:' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^reset_x: PASS' $$log; then \
		echo "reset-sim: FAIL, simulator exit $$status, log in $$log"; exit 1; fi

# With +skip_reset the bench must report unknown outputs.
reset-sim-bad:
	@mkdir -p $(RESET_SIM_DIR)
	@if $(RESET_SIM) +skip_reset > $(RESET_SIM_DIR)/reset_sim_bad.log 2>&1; then \
		echo "reset-sim-bad: a run without reset passed"; exit 1; fi
	@grep '^reset_x: FAIL.*reset skipped' $(RESET_SIM_DIR)/reset_sim_bad.log
