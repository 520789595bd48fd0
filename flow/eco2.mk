# Release 1.1: the uncorrectable-table flags, taken as a functional ECO on
# the kit-update layout

TSU_ECO2_BUILD ?= build/tsu_eco2
ECO2_SRC = $(TSU_ECO2_BUILD)/src
AHB_FIX_PATCHES = $(sort $(wildcard ahb_fix/*.patch))
ECO2_PATCHES = $(sort $(wildcard eco/*.patch)) $(AHB_FIX_PATCHES)
ECO2_ORIGINALS = $(shell find rtl tb model tests -type f -not -name '*.pyc' | sort)

.PHONY: eco2-sources eco2-synth

# The patched copy: RTL, bench, model and tests with eco/*.patch and the AHB
# slave's fix in ahb_fix/ applied, and file lists that name the copy.
$(TSU_ECO2_BUILD)/sums/sources: flow-sums-always
	$(call content_sum,$(ECO2_PATCHES) $(ECO2_ORIGINALS),patch -p1)

$(ECO2_SRC)/rtl/files.f: $(TSU_ECO2_BUILD)/sums/sources
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model tests $(ECO2_SRC)/
	@for file in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$file || exit 1; done
	@sed -i 's@^rtl/@$(ECO2_SRC)/rtl/@' $(ECO2_SRC)/rtl/files.f
	@sed -i -e 's@ rtl/@ $(ECO2_SRC)/rtl/@' -e 's@^tb/@$(ECO2_SRC)/tb/@' $(ECO2_SRC)/tb/bench.f
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

eco2-sources: $(ECO2_SRC)/rtl/files.f

# The patched RTL goes through the frozen design's own synthesis, in a make
# of its own, which holds the rule for the netlist. That make reads no more
# of this file.
ifneq ($(TSU_BUILD),$(TSU_ECO2_BUILD))
$(TSU_ECO2_BUILD)/synth/$(TSU_TOP).v: $(ECO2_SRC)/rtl/files.f flow-sums-always
	@$(MAKE) --no-print-directory TSU_BUILD=$(TSU_ECO2_BUILD) TSU_FILE_LIST=$(ECO2_SRC)/rtl/files.f synth

eco2-synth: $(TSU_ECO2_BUILD)/synth/$(TSU_TOP).v

.PHONY: eco2-patch eco2

# The changed registers and their new cones, found by simulating both
# synthesis netlists from the same random register and port values.
ECO2_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO2_LIBS = $(foreach vt,LVT RVT SLVT,$(ECO2_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ECO2_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ECO2_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO2_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO2_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(ECO2_LIB_DIR)/fakeram_256x64.lib $(ECO2_LIB_DIR)/fakeram7_128x64.lib

$(TSU_ECO2_BUILD)/sums/patch: $(TSU_ECO2_BUILD)/synth/$(TSU_TOP).v flow-sums-always
	$(call content_sum,$(TSU_BUILD)/synth/$(TSU_TOP).v $(TSU_ECO2_BUILD)/synth/$(TSU_TOP).v flow/eco2_patch.py,$(ECO2_LIBS) $(ECO2_NAMED_REGISTERS))

# The AHB slave's fix changes the read data of STATUS bits 1 and 2 only
# when a STATUS read follows a STATUS write, which random rounds miss.
ECO2_NAMED_REGISTERS := u_control.u_ahb_slave.ahb_hrdata[1]$$_DFF_P_ u_control.u_ahb_slave.ahb_hrdata[2]$$_DFF_P_

$(TSU_ECO2_BUILD)/patch/patch.tcl: $(TSU_ECO2_BUILD)/sums/patch
	@mkdir -p $(@D)
	python3 flow/eco2_patch.py --before $(TSU_BUILD)/synth/$(TSU_TOP).v --after $(TSU_ECO2_BUILD)/synth/$(TSU_TOP).v \
		$(addprefix --lib ,$(ECO2_LIBS)) $(foreach name,$(ECO2_NAMED_REGISTERS),--register '$(name)') \
		--tcl $@ --report $(@D)/patch_report.txt

eco2-patch: $(TSU_ECO2_BUILD)/patch/patch.tcl

# $(call run_eco2_stage,NAME,COMMAND) runs a stage of this ECO with its log
define run_eco2_stage
	@mkdir -p $(TSU_ECO2_BUILD)/logs $(TSU_ECO2_BUILD)/reports
	@echo "eco2: $(1)"
	@$(2) > $(TSU_ECO2_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TSU_ECO2_BUILD)/logs/$(1).log; exit 1; }
endef

ECO2_ENV = FLOW_DIR=flow FLOW_TOP=$(TSU_TOP) FLOW_SDC=$(TSU_FLOW_SDC) FLOW_FUNC_SDC=$(TSU_FUNC_SDC) \
	FLOW_SHIFT_SDC=$(TSU_SHIFT_SDC) FLOW_REPORTS=$(TSU_ECO2_BUILD)/reports ECO_KIT=$(KIT_DIR)

# the patch, placement, stitching, repair and new wires, from the kit-update
# ECO's final database
ECO2_INPUTS = $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb $(TSU_ECO2_BUILD)/patch/patch.tcl $(TSU_FLOW_SDC) \
	$(ECO_SCRIPTS) flow/eco2.tcl

$(TSU_ECO2_BUILD)/sums/eco: $(TSU_ECO_BUILD)/final/$(TSU_TOP).odb $(TSU_ECO2_BUILD)/patch/patch.tcl \
		$(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(ECO2_INPUTS) $(KIT_FILES),$(PNR))

$(TSU_ECO2_BUILD)/route/$(TSU_TOP).odb: $(TSU_ECO2_BUILD)/sums/eco
	@mkdir -p $(@D) $(TSU_ECO2_BUILD)/steps
	$(call run_eco2_stage,eco,$(ECO2_ENV) FLOW_IN=$(TSU_ECO_BUILD)/final/$(TSU_TOP) \
		ECO2_PATCH=$(TSU_ECO2_BUILD)/patch/patch.tcl FLOW_STEPS=$(TSU_ECO2_BUILD)/steps \
		FLOW_OUT=$(basename $@) $(PNR) flow/eco2.tcl)
	@grep '^eco' $(TSU_ECO2_BUILD)/logs/eco.log

$(TSU_ECO2_BUILD)/sums/finish: $(TSU_ECO2_BUILD)/route/$(TSU_TOP).odb $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(TSU_ECO2_BUILD)/route/$(TSU_TOP).odb $(ECO_SCRIPTS) flow/eco_finish.tcl $(KIT_FILES),$(PNR))

$(TSU_ECO2_BUILD)/final/$(TSU_TOP).odb: $(TSU_ECO2_BUILD)/sums/finish
	@mkdir -p $(@D)
	$(call run_eco2_stage,finish,$(ECO2_ENV) FLOW_IN=$(TSU_ECO2_BUILD)/route/$(TSU_TOP) FLOW_OUT=$(basename $@) \
		$(PNR) flow/eco_finish.tcl)

$(TSU_ECO2_BUILD)/sums/gds: $(TSU_ECO2_BUILD)/final/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_ECO2_BUILD)/final/$(TSU_TOP).def flow/gds.py,$(GDS_ABSTRACTS) $(FLOW_KIT))

$(TSU_ECO2_BUILD)/final/$(TSU_TOP).gds: $(TSU_ECO2_BUILD)/sums/gds
	$(call run_eco2_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(TSU_ECO2_BUILD)/final/$(TSU_TOP).def --gds $@ \
		--top $(TSU_TOP) --abstract $(GDS_ABSTRACTS))

eco2: $(TSU_ECO2_BUILD)/final/$(TSU_TOP).odb $(TSU_ECO2_BUILD)/final/$(TSU_TOP).gds

.PHONY: eco2-report eco2-gate eco2-early eco2-scan-sim eco2-signoff-checks eco2-checks

# figures of the finished layout on the updated extraction rules, and the
# gate that CI holds them to
eco2-report: $(TSU_ECO2_BUILD)/final/$(TSU_TOP).odb
	$(call run_eco2_stage,eco_congestion,$(ECO2_ENV) FLOW_IN=$(TSU_ECO2_BUILD)/final/$(TSU_TOP) \
		$(PNR) flow/eco_congestion.tcl)
	$(call run_eco2_stage,eco_report,$(ECO2_ENV) FLOW_IN=$(TSU_ECO2_BUILD)/final/$(TSU_TOP) \
		FLOW_SPEF=$(TSU_ECO2_BUILD)/final/$(TSU_TOP).spef \
		FLOW_GLOBAL_ROUTE_LOG=$(TSU_ECO2_BUILD)/logs/eco_congestion.log $(PNR) flow/eco_report.tcl)
	@cat $(TSU_ECO2_BUILD)/reports/eco_report.txt
	@cat $(TSU_ECO2_BUILD)/reports/eco_report_groups.txt

eco2-gate: eco2-report
	python3 checks/route_gate.py $(TSU_ECO2_BUILD)/reports/eco_report.txt signoff/pending

# constraints and taps on the placed and repaired database, before its new wires
eco2-early: $(TSU_ECO2_BUILD)/route/$(TSU_TOP).odb
	signoff run signoff/tsu_eco2.toml --early $(TSU_ECO2_BUILD)/steps/repair.def --out $(SIGNOFF_OUT)/eco2_early

# scan shift through every chain, against the chain table that the ECO traced
eco2-scan-sim: $(TSU_ECO2_BUILD)/final/$(TSU_TOP).odb
	$(MAKE) scan-sim SCAN_SIM_DIR=build/scan_sim_eco2 SCAN_SIM_NETLIST=$(TSU_ECO2_BUILD)/final/$(TSU_TOP).v \
		SCAN_SIM_REPORT=$(TSU_ECO2_BUILD)/reports/scan_chains.txt

# the checks of targets that sign-off does not measure, against the
# kit-update layout as the start
ECO2_CHECKS_OUT := build/checks_eco2
eco2-signoff-checks: $(TSU_ECO2_BUILD)/final/$(TSU_TOP).odb
	@mkdir -p $(ECO2_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/slvt_share.py $(TSU_ECO2_BUILD)/final/$(TSU_TOP).def || status=1; \
		python3 checks/instance_count.py $(TSU_ECO2_BUILD)/final/$(TSU_TOP).def rtl/tsu.sv || status=1; \
		python3 checks/ir_drop.py $(SIGNOFF_OUT)/tsu_eco2/report.json || status=1; \
		python3 checks/latency.py $(SIGNOFF_OUT)/tsu_eco2/bench || status=1; \
		exit $$status; \
	} 2>&1 | tee $(ECO2_CHECKS_OUT)/checks.txt
	$(MAKE) eco2-checks

eco2-checks: $(TSU_ECO2_BUILD)/final/$(TSU_TOP).odb
	$(MAKE) eco-checks CHECKS_OUT=$(ECO2_CHECKS_OUT) ECO_FROZEN_DEF=$(TSU_ECO_BUILD)/final/$(TSU_TOP).def \
		ECO_DEF=$(TSU_ECO2_BUILD)/final/$(TSU_TOP).def

.PHONY: eco2-frozen-check eco2-frozen-check-bad

# The sign-off's frozen exceptions must name exactly the flops that the ECO
# added and the cells that it removed. signoff/tsu_eco2_frozen.toml is written
# from the log by the same script with --write.
eco2-frozen-check: $(TSU_ECO2_BUILD)/route/$(TSU_TOP).odb
	python3 flow/eco2_frozen.py $(TSU_ECO2_BUILD)/reports/eco2_cells.txt signoff/tsu_eco2_frozen.toml

# a log with one removed cell more must fail
eco2-frozen-check-bad: $(TSU_ECO2_BUILD)/route/$(TSU_TOP).odb
	@mkdir -p $(ECO2_CHECKS_OUT)
	@{ cat $(TSU_ECO2_BUILD)/reports/eco2_cells.txt; echo "removed _no_such_cell_ INVx1_ASAP7_75t_R"; } \
		> $(ECO2_CHECKS_OUT)/eco2_cells_bad.txt
	@if python3 flow/eco2_frozen.py $(ECO2_CHECKS_OUT)/eco2_cells_bad.txt signoff/tsu_eco2_frozen.toml \
		> $(ECO2_CHECKS_OUT)/frozen_bad.txt; then cat $(ECO2_CHECKS_OUT)/frozen_bad.txt; \
		echo "eco2-frozen-check-bad: a log with an extra cell passed"; exit 1; fi
	@grep -x 'eco2_frozen: _no_such_cell_ is in the ECO log but not excepted' $(ECO2_CHECKS_OUT)/frozen_bad.txt

.PHONY: eco2-picture

# the layout with its added, removed and resized cells marked, against the
# kit-update layout
eco2-picture: eco2-checks
	$(MAKE) eco-picture PICTURE_BUILD=build/pictures/eco2 ECO_PICTURE_DEF=$(TSU_ECO2_BUILD)/final/$(TSU_TOP).def \
		ECO_PICTURE_LIST=$(ECO2_CHECKS_OUT)/eco_changed.txt ECO_PICTURE=$(TSU_ECO2_BUILD)/reports/eco2.png

endif
