# Window-drop counters to their top through the ports (poppy), on release
# 1.1's patched RTL and on the routed netlist of tsu_eco2, which is proved
# equal to it

DROP_SIM_DIR := build/drop_sim
DROP_SIM_NETLIST_DIR := build/drop_sim_netlist
DROP_SIM_MACROS := sim/fakeram_256x64.v sim/fakeram7_128x64.v
DROP_SIM_CHECKS := start climb top second_top past_top clear error_counters windows results
DROP_SIM = timeout 900 $(SIM) $(DROP_SIM_MACROS) $(1) tests/window_drop_tb.sv --top window_drop_tb \
	--seed 1 --threads 4 --build-threads 4 --timescale 1ps/1ps

# TSU_ECO2_BUILD is set by flow/eco2.mk, which is read after this file, so
# these names are only used inside recipes.
DROP_SIM_NETLIST = $(TSU_ECO2_BUILD)/final/$(TSU_TOP).v
DROP_SIM_RTL = -f $(ECO2_SRC)/rtl/files.f

# $(call drop_sim_pass,LOG,TARGET) requires every named check to pass
define drop_sim_pass
	@status=$$(cat $(1).status 2>/dev/null || echo 1); \
	grep '^ERROR\|^PASS check\|^FAIL check\|^window_drops:\|^WINDOW_DROPS' $(1); \
	for check in $(DROP_SIM_CHECKS); do grep -q "^PASS check $$check " $(1) || status=1; done; \
	if [ $$status -ne 0 ] || ! grep -q '^WINDOW_DROPS PASS' $(1); then \
		echo "$(2): FAIL, log in $(1)"; exit 1; fi
endef

# $(call drop_sim_run,SOURCES,LOG) leaves the simulator's exit status in LOG.status
define drop_sim_run
	@start=$$(date +%s); \
	$(call DROP_SIM,$(1)) > $(2) 2>&1; \
	echo $$? > $(2).status; \
	echo "drop_sim: simulator exit $$(cat $(2).status) after $$(( $$(date +%s) - start )) s, log in $(2)"
endef

.PHONY: drop-sim drop-sim-netlist drop-sim-bad drop-sim-always

drop-sim: eco2-sources
	@mkdir -p $(DROP_SIM_DIR)
	$(call drop_sim_run,$(DROP_SIM_RTL),$(DROP_SIM_DIR)/rtl.log)
	$(call drop_sim_pass,$(DROP_SIM_DIR)/rtl.log,drop-sim)

# The netlist is taken as built and never rebuilt from here. It is copied
# only when it has changed, so that the cell models are remade for a new
# layout alone. The cells are those of the scan simulation.
$(DROP_SIM_NETLIST_DIR)/tsu.v: drop-sim-always
	@test -s $(DROP_SIM_NETLIST) || { echo "drop-sim-netlist: no netlist $(DROP_SIM_NETLIST), make eco2 first"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(DROP_SIM_NETLIST) $@ || cp $(DROP_SIM_NETLIST) $@

$(DROP_SIM_NETLIST_DIR)/cells.v: $(DROP_SIM_NETLIST_DIR)/tsu.v tests/cell_models.py
	@echo "drop_sim: cell models of the netlist's cells"
	@python3 tests/cell_models.py --netlist $< $(addprefix --lib ,$(SCAN_SIM_LIBS)) \
		--macro fakeram_256x64 --macro fakeram7_128x64 --out $@ > $(@D)/cell_models.log 2>&1 || \
		{ cat $(@D)/cell_models.log; exit 1; }

drop-sim-netlist: $(DROP_SIM_NETLIST_DIR)/cells.v
	$(call drop_sim_run,$(DROP_SIM_NETLIST_DIR)/cells.v $(DROP_SIM_NETLIST_DIR)/tsu.v,$(DROP_SIM_NETLIST_DIR)/netlist.log)
	$(call drop_sim_pass,$(DROP_SIM_NETLIST_DIR)/netlist.log,drop-sim-netlist)

# A copy of the RTL whose counters wrap instead of saturating. Pipe 0 must
# read 0x0001 where it should read 0xFFFF, which fails every check from top
# on that reads a counter past the top, while the climb and the checks of
# windows and results still pass.
DROP_SIM_BAD := $(DROP_SIM_DIR)/wrapping
DROP_SIM_BAD_FAILING := top second_top past_top clear

drop-sim-bad: eco2-sources
	@rm -rf $(DROP_SIM_BAD) && mkdir -p $(DROP_SIM_BAD)
	@cp $(ECO2_SRC)/rtl/*.sv $(DROP_SIM_BAD)/
	@sed 's@^$(ECO2_SRC)/rtl/@$(DROP_SIM_BAD)/@' $(ECO2_SRC)/rtl/files.f > $(DROP_SIM_BAD)/files.f
	@if grep -q '$(ECO2_SRC)' $(DROP_SIM_BAD)/files.f; then \
		echo "drop-sim-bad: the copied file list still names $(ECO2_SRC)"; exit 1; fi
	@sed "s/count <= sum\[WIDTH\] ? '1 : sum\[WIDTH-1:0\];/count <= sum[WIDTH-1:0];/" \
		$(ECO2_SRC)/rtl/tsu_regs_counter.sv > $(DROP_SIM_BAD)/tsu_regs_counter.sv
	@changed=$$(diff $(ECO2_SRC)/rtl/tsu_regs_counter.sv $(DROP_SIM_BAD)/tsu_regs_counter.sv | grep '^[<>]'); \
	if [ "$$(echo "$$changed" | wc -l)" != 2 ] || ! echo "$$changed" | grep -qx '>  *count <= sum\[WIDTH-1:0\];'; then \
		echo "drop-sim-bad: the saturation of tsu_regs_counter was not taken out in exactly one line"; \
		echo "$$changed"; exit 1; fi
	$(call drop_sim_run,-f $(DROP_SIM_BAD)/files.f,$(DROP_SIM_DIR)/bad.log)
	@if [ "$$(cat $(DROP_SIM_DIR)/bad.log.status)" -eq 0 ]; then \
		echo "drop-sim-bad: the run passed with wrapping counters"; exit 1; fi
	@grep -m 1 'P0_WINDOW_DROPS reads 0x00000001, expected 0x0000ffff' $(DROP_SIM_DIR)/bad.log
	@for check in $(DROP_SIM_BAD_FAILING); do \
		grep "^FAIL check $$check:" $(DROP_SIM_DIR)/bad.log || \
			{ echo "drop-sim-bad: check $$check did not fail"; exit 1; }; done
	@for check in $(filter-out $(DROP_SIM_BAD_FAILING),$(DROP_SIM_CHECKS)); do \
		grep -q "^PASS check $$check " $(DROP_SIM_DIR)/bad.log || \
			{ echo "drop-sim-bad: check $$check did not pass"; exit 1; }; done
	@grep '^WINDOW_DROPS FAIL' $(DROP_SIM_DIR)/bad.log

# The same run on the two-table derivative's RTL, top tsu_h2, whose lookups
# to tables that are not live answer with error high
.PHONY: h2-drop-sim h2-drop-sim-mutant
H2_DROP_SIM_RTL = -f $(H2_SRC)/rtl/files.f sim/tie_cells.v +define+WINDOW_DROP_H2

h2-drop-sim: h2-sources
	@mkdir -p $(DROP_SIM_DIR)
	$(call drop_sim_run,$(H2_DROP_SIM_RTL),$(DROP_SIM_DIR)/h2.log)
	$(call drop_sim_pass,$(DROP_SIM_DIR)/h2.log,h2-drop-sim)

# The sign-off's surviving mutant of tsu_h2, bit 11 of pipe 0's window-drop
# adder stuck at 0, forced by the bench: pipe 0's counter must read wrong
# once it passes 2,047, while pipe 1's stays right.
h2-drop-sim-mutant: h2-sources
	@mkdir -p $(DROP_SIM_DIR)
	$(call drop_sim_run,$(H2_DROP_SIM_RTL) +define+WINDOW_DROP_SUM11_STUCK,$(DROP_SIM_DIR)/h2_mutant.log)
	@if [ "$$(cat $(DROP_SIM_DIR)/h2_mutant.log.status)" -eq 0 ]; then \
		echo "h2-drop-sim-mutant: the run passed with bit 11 of the adder stuck at 0"; exit 1; fi
	@grep -m 3 '^ERROR.*P0_WINDOW_DROPS reads' $(DROP_SIM_DIR)/h2_mutant.log \
		|| { echo "h2-drop-sim-mutant: no wrong read of P0_WINDOW_DROPS"; exit 1; }
	@if grep -q '^ERROR.*P1_WINDOW_DROPS reads' $(DROP_SIM_DIR)/h2_mutant.log; then \
		echo "h2-drop-sim-mutant: pipe 1's counter read wrong too"; exit 1; fi
	@grep '^WINDOW_DROPS FAIL' $(DROP_SIM_DIR)/h2_mutant.log
