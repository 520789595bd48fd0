# Release 1.3: tsu_1600_meco, a metal-only change on the grade's second
# revision, made with its spare cells alone

TSU_MECO_BUILD ?= build/tsu_1600_meco
MECO_SRC = $(TSU_MECO_BUILD)/src
MECO_PATCHES = $(sort $(wildcard meco/*.patch)) $(AHB_FIX_PATCHES)

.PHONY: meco-sources

# the grade's sources with the change's patches and the AHB slave's fix on top
$(TSU_MECO_BUILD)/sums/sources: $(GRADE_SRC)/rtl/files.f flow-sums-always
	$(call content_sum,$(MECO_PATCHES) $(TSU_1600_BUILD)/sums/sources,patch -p1)

$(MECO_SRC)/rtl/files.f: $(TSU_MECO_BUILD)/sums/sources
	@rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests $(MECO_SRC)/
	@for file in $(MECO_PATCHES); do patch -s -p1 -d $(MECO_SRC) < $$file || exit 1; done
	@sed -i 's@$(GRADE_SRC)/@$(MECO_SRC)/@' $(MECO_SRC)/rtl/files.f $(MECO_SRC)/tb/bench.f
	@echo "meco: $(words $(MECO_PATCHES)) patches on the grade's sources in $(MECO_SRC)"

meco-sources: $(MECO_SRC)/rtl/files.f

# The patched RTL through the grade's synthesis. The netlist is the
# sign-off's reference for the changed layout, and is not laid out.
MECO_SOURCES = $(foreach source,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(MECO_SRC)/rtl/files.f 2>/dev/null),\
	$(if $(wildcard $(source)),$(source),$(MECO_SRC)/rtl/$(source)))

$(TSU_MECO_BUILD)/sums/synth: $(MECO_SRC)/rtl/files.f $(GRADE_FLOW_SDC) $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(MECO_SRC)/rtl/files.f $(MECO_SOURCES) $(GRADE_FLOW_SDC) $(GRADE_SYNTH_SCRIPT) \
		tools/grade.mk $(KIT_FILES),$(GRADE_SYNTH_CMD))

$(TSU_MECO_BUILD)/synth/$(TSU_TOP).v: $(TSU_MECO_BUILD)/sums/synth
	@mkdir -p $(@D)
	$(call run_meco_stage,synth,SYNTH_TOP=$(TSU_TOP) SYNTH_FILE_LIST=$(MECO_SRC)/rtl/files.f \
		SYNTH_SDC=$(GRADE_FLOW_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
		SYNTH_REPORTS=$(TSU_MECO_BUILD)/reports SYNTH_KIT=$(KIT_DIR) $(GRADE_SYNTH_CMD))

# $(call run_meco_stage,NAME,COMMAND) runs a stage of the change with its log
define run_meco_stage
	@mkdir -p $(TSU_MECO_BUILD)/logs $(TSU_MECO_BUILD)/reports
	@echo "meco: $(1)"
	@$(2) > $(TSU_MECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TSU_MECO_BUILD)/logs/$(1).log; exit 1; }
endef

MECO_ENV = FLOW_DIR=flow FLOW_TOP=$(TSU_TOP) FLOW_SDC=$(GRADE_FLOW_SDC) FLOW_REPORTS=$(TSU_MECO_BUILD)/reports \
	ECO_KIT=$(KIT_DIR)

# spare cells rewired and the changed nets routed again on the grade's
# final database, which keeps its cells, fill and clock tree
$(TSU_MECO_BUILD)/sums/eco: $(TSU_1600_BUILD)/final/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_1600_BUILD)/final/$(TSU_TOP).odb $(GRADE_FLOW_SDC) $(GRADE_SCRIPTS) flow/meco.tcl \
		$(KIT_FILES),$(PNR) $(FLOW_KIT))

$(TSU_MECO_BUILD)/final/$(TSU_TOP).odb: $(TSU_MECO_BUILD)/sums/eco
	@mkdir -p $(@D) $(TSU_MECO_BUILD)/steps
	$(call run_meco_stage,eco,$(MECO_ENV) FLOW_IN=$(TSU_1600_BUILD)/final/$(TSU_TOP) \
		FLOW_STEPS=$(TSU_MECO_BUILD)/steps FLOW_OUT=$(basename $@) $(PNR) flow/meco.tcl)
	@grep '^meco' $(TSU_MECO_BUILD)/logs/eco.log
	@cat $(TSU_MECO_BUILD)/reports/meco_changes.txt

$(TSU_MECO_BUILD)/sums/gds: $(TSU_MECO_BUILD)/final/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_MECO_BUILD)/final/$(TSU_TOP).def flow/gds.py,$(GDS_ABSTRACTS) $(FLOW_KIT))

$(TSU_MECO_BUILD)/final/$(TSU_TOP).gds: $(TSU_MECO_BUILD)/sums/gds
	$(call run_meco_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(TSU_MECO_BUILD)/final/$(TSU_TOP).def --gds $@ \
		--top $(TSU_TOP) --abstract $(GDS_ABSTRACTS))

.PHONY: meco-synth meco
meco-synth: $(TSU_MECO_BUILD)/synth/$(TSU_TOP).v
meco: $(TSU_MECO_BUILD)/final/$(TSU_TOP).odb $(TSU_MECO_BUILD)/final/$(TSU_TOP).gds $(TSU_MECO_BUILD)/synth/$(TSU_TOP).v

.PHONY: meco-scan-sim meco-early

# scan shift through every chain of the changed netlist, against the chains
# that the grade's layout stitched and the change left alone
meco-scan-sim: meco
	$(MAKE) scan-sim SCAN_SIM_DIR=build/scan_sim_meco SCAN_SIM_NETLIST=$(TSU_MECO_BUILD)/final/$(TSU_TOP).v \
		SCAN_SIM_REPORT=$(TSU_1600_BUILD)/reports/scan_chains.txt

# Setup slack of the ten S7 error D pins at SS on each level's sign-off
# parasitics, which the sign-off's own report does not list. The base must
# keep 50 ps on each for one spare gate, and the change must not go below 0.
# The bad case asks the base for 250 ps, which no pin has.
.PHONY: grade-error-slack grade-error-slack-bad meco-error-slack
ERROR_SLACK_GRADE = $(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/final/$(TSU_TOP) \
	ERROR_SPEF_DIR=$(SIGNOFF_OUT)/tsu_1600/parasitics ERROR_SLACK_NAME=signoff

grade-error-slack:
	$(call run_grade_stage,error_slack,$(ERROR_SLACK_GRADE) ERROR_SLACK_MIN=50 $(PNR) flow/grade/error_slack.tcl)
	@cat $(TSU_1600_BUILD)/reports/signoff_error_slack.txt
	@grep '^error slack:' $(TSU_1600_BUILD)/logs/error_slack.log

grade-error-slack-bad:
	@mkdir -p $(TSU_1600_BUILD)/logs
	@if $(ERROR_SLACK_GRADE)_bad ERROR_SLACK_MIN=250 $(PNR) flow/grade/error_slack.tcl \
		> $(TSU_1600_BUILD)/logs/error_slack_bad.log 2>&1; then \
		echo "grade-error-slack-bad: a 250 ps floor passed"; exit 1; fi
	@grep 'of the ten D pins below 250 ps' $(TSU_1600_BUILD)/logs/error_slack_bad.log

meco-error-slack:
	$(call run_meco_stage,error_slack,$(MECO_ENV) FLOW_FUNC_SDC=$(GRADE_FUNC_SDC) FLOW_IN=$(TSU_MECO_BUILD)/final/$(TSU_TOP) \
		ERROR_SPEF_DIR=$(SIGNOFF_OUT)/tsu_1600_meco/parasitics ERROR_SLACK_NAME=signoff ERROR_SLACK_MIN=0 \
		$(PNR) flow/grade/error_slack.tcl)
	@cat $(TSU_MECO_BUILD)/reports/signoff_error_slack.txt
	@grep '^error slack:' $(TSU_MECO_BUILD)/logs/error_slack.log
