# Layout flow of the table sharing unit, from RTL to a placed database

TSU_TOP := tsu
TSU_BUILD ?= build/tsu
TSU_FILE_LIST ?= rtl/files.f
TSU_FLOW_SDC := constraints/tsu_flow.sdc
OPENROAD ?= openroad

# sources in the order of the file list, which may name them from the
# repository's root or from its own folder
TSU_SOURCES = $(foreach source,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(TSU_FILE_LIST) 2>/dev/null),\
	$(if $(wildcard $(source)),$(source),$(dir $(TSU_FILE_LIST))$(source)))

# The kit is taken as installed: its files count by name, not by content.
FLOW_KIT = $(FLOW_HOME)/platforms/asap7

# $(call content_sum,FILES,WORDS) writes the sum of the files and words into
# the target and touches it only when the sum changes, so that a stage, which
# depends on its sum, redoes on new content and never on dates alone.
define content_sum
	$(shell mkdir -p $(@D))$(file >$@.words,$(2))
	@{ sha256sum $(1) && cat $@.words; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,NAME,COMMAND) runs a stage with its log, and shows the
# log's end if it fails
define run_stage
	@mkdir -p $(TSU_BUILD)/logs $(TSU_BUILD)/reports
	@echo "flow: $(1)"
	@$(2) > $(TSU_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TSU_BUILD)/logs/$(1).log; exit 1; }
endef

FLOW_ENV = FLOW_DIR=flow FLOW_TOP=$(TSU_TOP) FLOW_SDC=$(TSU_FLOW_SDC) FLOW_REPORTS=$(TSU_BUILD)/reports

.PHONY: synth floorplan place flow-check flow-check-bad flow-picture flow-sums-always

# synthesis
SYNTH_INPUTS = $(TSU_FILE_LIST) $(TSU_SOURCES) $(TSU_FLOW_SDC) tools/synth.tcl tools/tools.mk

$(TSU_BUILD)/sums/synth: flow-sums-always
	$(call content_sum,$(SYNTH_INPUTS),$(SYNTH_CMD) $(FLOW_KIT))

$(TSU_BUILD)/synth/$(TSU_TOP).v: $(TSU_BUILD)/sums/synth
	@test -s $(TSU_FILE_LIST) || { echo "flow: no file list $(TSU_FILE_LIST)"; exit 1; }
	@mkdir -p $(@D)
	$(call run_stage,synth,SYNTH_TOP=$(TSU_TOP) SYNTH_FILE_LIST=$(TSU_FILE_LIST) SYNTH_SDC=$(TSU_FLOW_SDC) \
		SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(TSU_BUILD)/reports $(SYNTH_CMD))

synth: $(TSU_BUILD)/synth/$(TSU_TOP).v

# floorplan: die, macros, pins, taps and scan flops, then the power grid
FLOORPLAN_INPUTS = $(TSU_BUILD)/synth/$(TSU_TOP).v $(TSU_FLOW_SDC) flow/settings.tcl flow/floorplan.tcl \
	flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl

$(TSU_BUILD)/sums/floorplan: $(TSU_BUILD)/synth/$(TSU_TOP).v flow-sums-always
	$(call content_sum,$(FLOORPLAN_INPUTS),$(PNR) $(FLOW_KIT))

$(TSU_BUILD)/floorplan/$(TSU_TOP).odb: $(TSU_BUILD)/sums/floorplan
	@mkdir -p $(@D)
	$(call run_stage,floorplan,$(FLOW_ENV) FLOW_NETLIST=$(TSU_BUILD)/synth/$(TSU_TOP).v FLOW_OUT=$(basename $@) $(PNR) flow/floorplan.tcl)

$(TSU_BUILD)/sums/grid: $(TSU_BUILD)/floorplan/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_BUILD)/floorplan/$(TSU_TOP).odb flow/settings.tcl flow/pdn.tcl,$(PNR) $(FLOW_KIT))

$(TSU_BUILD)/grid/$(TSU_TOP).odb: $(TSU_BUILD)/sums/grid
	@mkdir -p $(@D)
	$(call run_stage,grid,$(FLOW_ENV) FLOW_IN=$(TSU_BUILD)/floorplan/$(TSU_TOP) FLOW_OUT=$(basename $@) $(PNR) flow/pdn.tcl)

floorplan: $(TSU_BUILD)/grid/$(TSU_TOP).odb

# placement with the scan chains
PLACE_INPUTS = $(TSU_BUILD)/grid/$(TSU_TOP).odb $(TSU_FLOW_SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl

$(TSU_BUILD)/sums/place: $(TSU_BUILD)/grid/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(PLACE_INPUTS),$(PNR) $(FLOW_KIT))

$(TSU_BUILD)/place/$(TSU_TOP).odb: $(TSU_BUILD)/sums/place
	@mkdir -p $(@D)
	$(call run_stage,place,$(FLOW_ENV) FLOW_IN=$(TSU_BUILD)/grid/$(TSU_TOP) FLOW_OUT=$(basename $@) $(PNR) flow/place.tcl)

place: $(TSU_BUILD)/place/$(TSU_TOP).odb

# the placed design held to the floorplan and scan targets
flow-check: $(TSU_BUILD)/place/$(TSU_TOP).odb
	$(call run_stage,flow_check,$(FLOW_ENV) CHECK_DEF=$(TSU_BUILD)/place/$(TSU_TOP).def \
		$(OPENROAD) -no_init -no_splash -exit flow/flow_check.tcl)
	@tail -n 1 $(TSU_BUILD)/logs/flow_check.log

# picture of the placed design
flow-picture: $(TSU_BUILD)/place/$(TSU_TOP).odb
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TSU_BUILD)/place/$(TSU_TOP).def \
		PICTURE_FILE=$(TSU_BUILD)/reports/place.png PICTURE_RESOLUTION=0.15 \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl)

# The flow check must fail on a spoiled copy of the placed design.
flow-check-bad: $(TSU_BUILD)/place/$(TSU_TOP).odb
	@mkdir -p $(TSU_BUILD)/logs
	@GOOD_DEF=$(TSU_BUILD)/place/$(TSU_TOP).def BAD_DEF=$(TSU_BUILD)/place/flow_check_bad.def \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/flow_check_bad.tcl > $(TSU_BUILD)/logs/flow_check_bad.log 2>&1
	@if $(FLOW_ENV) CHECK_DEF=$(TSU_BUILD)/place/flow_check_bad.def \
		$(OPENROAD) -no_init -no_splash -exit flow/flow_check.tcl >> $(TSU_BUILD)/logs/flow_check_bad.log 2>&1; then \
		echo "flow check passed a spoiled design"; exit 1; fi
	@grep -q 'FAIL: macro orientation' $(TSU_BUILD)/logs/flow_check_bad.log
	@grep -q 'FAIL: pin sides.*clk on north' $(TSU_BUILD)/logs/flow_check_bad.log
	@grep '^FAIL\|^flow check' $(TSU_BUILD)/logs/flow_check_bad.log
