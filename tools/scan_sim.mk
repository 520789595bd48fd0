# Scan shift through every chain of the routed netlist (poppy, four-state)

SCAN_SIM_DIR := build/scan_sim
SCAN_SIM_THREADS := 4
SCAN_SIM_NETLIST = $(TSU_BUILD)/final/$(TSU_TOP).v
SCAN_SIM_REPORT = $(TSU_BUILD)/reports/scan_chains.txt
SCAN_SIM_MACROS := sim/fakeram_256x64.v sim/fakeram7_128x64.v
SCAN_SIM_BENCH := tests/scan_shift_tb.sv

# The bench instantiates tsu. A level with a top of its own names a wrapper
# of that top here.
SCAN_SIM_WRAPPER :=

# typical Liberty of every flavour, which read_liberty turns into cell models
SCAN_SIM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SIM_LIBS = $(foreach vt,LVT RVT SLVT,$(SCAN_SIM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(SCAN_SIM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(SCAN_SIM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_SIM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_SIM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# the bad case swaps the scan inputs of these two chains, of equal length
SCAN_SIM_BAD_CHAINS := 3 4

.PHONY: scan-sim scan-sim-bad

# The netlist and the stitching report are copied as a pair, and only when
# either has changed, so that the models and the chain table are remade for
# a new layout only.
$(SCAN_SIM_DIR)/tsu.v: finish
	@mkdir -p $(@D)
	@if ! cmp -s $(SCAN_SIM_NETLIST) $@ || ! cmp -s $(SCAN_SIM_REPORT) $(SCAN_SIM_DIR)/scan_chains.txt; then \
		cp $(SCAN_SIM_REPORT) $(SCAN_SIM_DIR)/scan_chains.txt && cp $(SCAN_SIM_NETLIST) $@; fi

$(SCAN_SIM_DIR)/cells.v: $(SCAN_SIM_DIR)/tsu.v tests/cell_models.py tests/scan_chains.py
	python3 tests/cell_models.py --netlist $< $(addprefix --lib ,$(SCAN_SIM_LIBS)) \
		--macro fakeram_256x64 --macro fakeram7_128x64 --out $@

$(SCAN_SIM_DIR)/chains.txt: $(SCAN_SIM_DIR)/tsu.v tests/scan_chains.py
	python3 tests/scan_chains.py --netlist $< --report $(SCAN_SIM_DIR)/scan_chains.txt \
		$(addprefix --lib ,$(SCAN_SIM_LIBS)) --sync-first-stage '*first_stage*' --out $@

# $(call scan_shift,NETLIST,LOG) runs the bench on a netlist; the exit
# status of the simulator lands in LOG.status
define scan_shift
	@start=$$(date +%s); \
	$(SIM) $(SCAN_SIM_DIR)/cells.v $(SCAN_SIM_MACROS) $(1) $(SCAN_SIM_WRAPPER) $(SCAN_SIM_BENCH) --top scan_shift_tb \
		--seed 1 --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) --timescale 1ps/1ps \
		+chains=$(SCAN_SIM_DIR)/chains.txt > $(2) 2>&1; \
	echo $$? > $(2).status; \
	echo "scan_shift: simulator exit $$(cat $(2).status) after $$(( $$(date +%s) - start )) s, log in $(2)"
endef

scan-sim: $(SCAN_SIM_DIR)/cells.v $(SCAN_SIM_DIR)/chains.txt
	$(call scan_shift,$(SCAN_SIM_DIR)/tsu.v,$(SCAN_SIM_DIR)/scan_sim.log)
	@grep -m 20 '^ERROR\|^FATAL\|error:' $(SCAN_SIM_DIR)/scan_sim.log; \
	grep '^scan_shift:' $(SCAN_SIM_DIR)/scan_sim.log; \
	if [ "$$(cat $(SCAN_SIM_DIR)/scan_sim.log.status)" -ne 0 ] || ! grep -q '^scan_shift: PASS' $(SCAN_SIM_DIR)/scan_sim.log; then \
		echo "scan-sim: FAIL"; exit 1; fi

# With two chains' inputs swapped, exactly those two chains must fail.
scan-sim-bad: $(SCAN_SIM_DIR)/cells.v $(SCAN_SIM_DIR)/chains.txt
	python3 tests/cases/cross_chains.py $(SCAN_SIM_DIR)/tsu.v $(SCAN_SIM_DIR)/crossed.v \
		--report $(SCAN_SIM_DIR)/scan_chains.txt --chains $(SCAN_SIM_BAD_CHAINS)
	$(call scan_shift,$(SCAN_SIM_DIR)/crossed.v,$(SCAN_SIM_DIR)/scan_sim_bad.log)
	@grep '^scan_shift: chain .* FAIL\|^scan_shift: FAIL' $(SCAN_SIM_DIR)/scan_sim_bad.log; \
	if [ "$$(cat $(SCAN_SIM_DIR)/scan_sim_bad.log.status)" -eq 0 ]; then \
		echo "scan-sim-bad: the crossed chains passed"; exit 1; fi; \
	if ! grep -qx 'scan_shift: FAIL, chains $(SCAN_SIM_BAD_CHAINS)' $(SCAN_SIM_DIR)/scan_sim_bad.log; then \
		echo "scan-sim-bad: the failing chains are not $(SCAN_SIM_BAD_CHAINS)"; exit 1; fi
