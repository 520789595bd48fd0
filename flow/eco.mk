# Kit-update ECO of the table sharing unit, on the frozen routed database

TSU_ECO_BUILD ?= build/tsu_eco
TSU_SHIFT_SDC := constraints/tsu_shift.sdc
KIT_DIR = $(KIT_BUILD)

ECO_ENV = FLOW_DIR=flow FLOW_TOP=$(TSU_TOP) FLOW_SDC=$(TSU_FLOW_SDC) FLOW_FUNC_SDC=$(TSU_FUNC_SDC) \
	FLOW_SHIFT_SDC=$(TSU_SHIFT_SDC) FLOW_REPORTS=$(TSU_ECO_BUILD)/reports ECO_KIT=$(KIT_DIR)

# $(call run_eco_stage,NAME,COMMAND) runs an ECO stage with its log
define run_eco_stage
	@mkdir -p $(TSU_ECO_BUILD)/logs $(TSU_ECO_BUILD)/reports
	@echo "eco: $(1)"
	@$(2) > $(TSU_ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TSU_ECO_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: eco eco-baseline eco-report eco-gate eco-early eco-equivalence eco-scan-sim eco-signoff-checks

KIT_FILES = $(sort $(wildcard $(KIT_DIR)/lib/*)) $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
	$(KIT_DIR)/dont_use.tcl
ECO_SCRIPTS = flow/settings.tcl flow/figures.tcl flow/eco_settings.tcl flow/eco_procs.tcl

# swaps, repair and the new wires, from the frozen routed database
ECO_INPUTS = $(TSU_BUILD)/final/$(TSU_TOP).odb $(TSU_FLOW_SDC) $(ECO_SCRIPTS) flow/eco.tcl

$(TSU_ECO_BUILD)/sums/eco: $(TSU_BUILD)/final/$(TSU_TOP).odb $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(ECO_INPUTS) $(KIT_FILES),$(PNR))

$(TSU_ECO_BUILD)/route/$(TSU_TOP).odb: $(TSU_ECO_BUILD)/sums/eco
	@mkdir -p $(@D) $(TSU_ECO_BUILD)/steps
	$(call run_eco_stage,eco,$(ECO_ENV) FLOW_IN=$(TSU_BUILD)/final/$(TSU_TOP) FLOW_STEPS=$(TSU_ECO_BUILD)/steps \
		FLOW_OUT=$(basename $@) $(PNR) flow/eco.tcl)
	@grep '^eco' $(TSU_ECO_BUILD)/logs/eco.log

# fill, then the final database, DEF and netlist
$(TSU_ECO_BUILD)/sums/finish: $(TSU_ECO_BUILD)/route/$(TSU_TOP).odb $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(TSU_ECO_BUILD)/route/$(TSU_TOP).odb $(ECO_SCRIPTS) flow/eco_finish.tcl $(KIT_FILES),$(PNR))

$(TSU_ECO_BUILD)/final/$(TSU_TOP).odb: $(TSU_ECO_BUILD)/sums/finish
	@mkdir -p $(@D)
	$(call run_eco_stage,finish,$(ECO_ENV) FLOW_IN=$(TSU_ECO_BUILD)/route/$(TSU_TOP) FLOW_OUT=$(basename $@) \
		$(PNR) flow/eco_finish.tcl)

$(TSU_ECO_BUILD)/sums/gds: $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_ECO_BUILD)/final/$(TSU_TOP).def flow/gds.py,$(GDS_ABSTRACTS) $(FLOW_KIT))

$(TSU_ECO_BUILD)/final/$(TSU_TOP).gds: $(TSU_ECO_BUILD)/sums/gds
	$(call run_eco_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(TSU_ECO_BUILD)/final/$(TSU_TOP).def --gds $@ \
		--top $(TSU_TOP) --abstract $(GDS_ABSTRACTS))

eco: $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb $(TSU_ECO_BUILD)/final/$(TSU_TOP).gds

# figures of the ECO's layout on the updated extraction rules, and the gate
# that CI holds them to
eco-report: $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb
	$(call run_eco_stage,eco_congestion,$(ECO_ENV) FLOW_IN=$(TSU_ECO_BUILD)/final/$(TSU_TOP) \
		$(PNR) flow/eco_congestion.tcl)
	$(call run_eco_stage,eco_report,$(ECO_ENV) FLOW_IN=$(TSU_ECO_BUILD)/final/$(TSU_TOP) \
		FLOW_SPEF=$(TSU_ECO_BUILD)/final/$(TSU_TOP).spef \
		FLOW_GLOBAL_ROUTE_LOG=$(TSU_ECO_BUILD)/logs/eco_congestion.log $(PNR) flow/eco_report.tcl)
	@cat $(TSU_ECO_BUILD)/reports/eco_report.txt
	@cat $(TSU_ECO_BUILD)/reports/eco_report_groups.txt

eco-gate: eco-report
	python3 checks/route_gate.py $(TSU_ECO_BUILD)/reports/eco_report.txt signoff/pending

# constraints and taps on the ECO's placed database, before its new wires
eco-early: $(TSU_ECO_BUILD)/route/$(TSU_TOP).odb
	signoff run signoff/tsu_eco.toml --early $(TSU_ECO_BUILD)/steps/repair.def --out $(SIGNOFF_OUT)/eco_early

# the routed ECO netlist against the RTL
eco-equivalence: $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb
	$(MAKE) equivalence EQUIV_DIR=build/equiv_eco EQUIV_STAGES=$(TSU_ECO_BUILD)/final/$(TSU_TOP).v

# scan shift through every chain of the ECO netlist, whose chains are the
# frozen design's
eco-scan-sim: $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb
	$(MAKE) scan-sim SCAN_SIM_DIR=build/scan_sim_eco SCAN_SIM_NETLIST=$(TSU_ECO_BUILD)/final/$(TSU_TOP).v

# The project's checks of targets that the sign-off command does not
# measure, on the ECO. The outline is the frozen design's, which sign-off's
# frozen check holds.
ECO_CHECKS_OUT := build/checks_eco
eco-signoff-checks: $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb
	@mkdir -p $(ECO_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/slvt_share.py $(TSU_ECO_BUILD)/final/$(TSU_TOP).def || status=1; \
		python3 checks/instance_count.py $(TSU_ECO_BUILD)/final/$(TSU_TOP).def rtl/tsu.sv || status=1; \
		python3 checks/ir_drop.py $(SIGNOFF_OUT)/tsu_eco/report.json || status=1; \
		python3 checks/latency.py $(SIGNOFF_OUT)/tsu_eco/bench || status=1; \
		exit $$status; \
	} 2>&1 | tee $(ECO_CHECKS_OUT)/checks.txt
	$(MAKE) eco-checks CHECKS_OUT=$(ECO_CHECKS_OUT)

# the path groups of the frozen layout on the installed kit, for the ECO's
# before and after table
eco-baseline: $(TSU_BUILD)/final/$(TSU_TOP).odb $(KIT_BUILD)/kit_update.txt
	$(call run_eco_stage,eco_baseline,$(ECO_ENV) FLOW_IN=$(TSU_BUILD)/final/$(TSU_TOP) \
		FLOW_SPEF=$(TSU_ECO_BUILD)/reports/baseline.spef $(PNR) flow/eco_baseline.tcl)
	@cat $(TSU_ECO_BUILD)/reports/eco_baseline_groups.txt
