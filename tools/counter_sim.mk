# Saturation of the 32-bit error counters on the RTL (poppy)
#
# The bench drives the design through its ports only, where the 32-bit
# counters would need about 480 million cycles to reach their top. This run
# wraps the bench in a top that deposits the counters a few counts below it.

COUNTER_SIM_DIR := build/counter_sim
COUNTER_SIM_START := FFFFFFF9
COUNTER_SIM = $(SIM) -f tb/bench.f --seed 1 --threads 4 --build-threads 4 +test=saturation \
	+counter_start=$(COUNTER_SIM_START)

.PHONY: counter-sim counter-sim-bad

counter-sim:
	@mkdir -p $(COUNTER_SIM_DIR)
	@log=$(COUNTER_SIM_DIR)/counter_sim.log; \
	$(COUNTER_SIM) tests/counter_saturation_tb.sv --top tsu_tb_counter_start > $$log 2>&1; status=$$?; \
	grep 'deposited\|BENCH' $$log; \
	if [ $$status -ne 0 ] || ! grep -q 'BENCH PASS' $$log; then \
		echo "counter-sim: FAIL, simulator exit $$status, log in $$log"; exit 1; fi

# Without the deposit the bench expects the start value and must fail.
counter-sim-bad:
	@mkdir -p $(COUNTER_SIM_DIR)
	@if $(COUNTER_SIM) --top tsu_tb > $(COUNTER_SIM_DIR)/counter_sim_bad.log 2>&1; then \
		echo "counter-sim-bad: a run without the deposit passed"; exit 1; fi
	@grep -m 1 'reads 0, expected 4294967289' $(COUNTER_SIM_DIR)/counter_sim_bad.log
	@grep 'BENCH FAIL' $(COUNTER_SIM_DIR)/counter_sim_bad.log
