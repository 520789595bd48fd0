# Layout flow of the table sharing unit, from RTL to GDS

TSU_TOP := tsu
TSU_BUILD ?= build/tsu
TSU_FILE_LIST ?= rtl/files.f
TSU_FLOW_SDC := constraints/tsu_flow.sdc
TSU_FUNC_SDC := constraints/tsu_func.sdc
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
# The words and the new sum are written under names of this make's own, so
# that branches which run side by side and sum the same stage do not take
# each other's files.
CONTENT_SUM_ID := $(shell echo $$PPID)
define content_sum
	$(shell mkdir -p $(@D))$(file >$@.words.$(CONTENT_SUM_ID),$(2))
	@{ sha256sum $(1) && cat $@.words.$(CONTENT_SUM_ID); } | sha256sum > $@.new.$(CONTENT_SUM_ID)
	@rm -f $@.words.$(CONTENT_SUM_ID)
	@if cmp -s $@.new.$(CONTENT_SUM_ID) $@; then rm $@.new.$(CONTENT_SUM_ID); else mv $@.new.$(CONTENT_SUM_ID) $@; fi
endef

# $(call run_stage,NAME,COMMAND) runs a stage with its log, and shows the
# log's end if it fails
define run_stage
	@mkdir -p $(TSU_BUILD)/logs $(TSU_BUILD)/reports
	@echo "flow: $(1)"
	@$(2) > $(TSU_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TSU_BUILD)/logs/$(1).log; exit 1; }
endef

FLOW_ENV = FLOW_DIR=flow FLOW_TOP=$(TSU_TOP) FLOW_SDC=$(TSU_FLOW_SDC) FLOW_FUNC_SDC=$(TSU_FUNC_SDC) \
	FLOW_REPORTS=$(TSU_BUILD)/reports

.PHONY: synth floorplan place cts global-route route finish route-report flow-check flow-check-bad flow-picture flow-sums-always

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

# clock trees, then setup and hold repair at SS and FF
CTS_INPUTS = $(TSU_BUILD)/place/$(TSU_TOP).odb $(TSU_FLOW_SDC) $(TSU_FUNC_SDC) flow/settings.tcl flow/figures.tcl flow/cts.tcl

$(TSU_BUILD)/sums/cts: $(TSU_BUILD)/place/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(CTS_INPUTS),$(PNR) $(FLOW_KIT))

$(TSU_BUILD)/cts/$(TSU_TOP).odb: $(TSU_BUILD)/sums/cts
	@mkdir -p $(@D)
	$(call run_stage,cts,$(FLOW_ENV) FLOW_IN=$(TSU_BUILD)/place/$(TSU_TOP) FLOW_OUT=$(basename $@) $(PNR) flow/cts.tcl)

cts: $(TSU_BUILD)/cts/$(TSU_TOP).odb

# Global route comes first and stops on any overflow, so that its figures
# can be judged before the detailed route starts.
GLOBAL_ROUTE_INPUTS = $(TSU_BUILD)/cts/$(TSU_TOP).odb $(TSU_FLOW_SDC) flow/settings.tcl flow/figures.tcl \
	flow/global_route.tcl

$(TSU_BUILD)/sums/global_route: $(TSU_BUILD)/cts/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(GLOBAL_ROUTE_INPUTS),$(PNR) $(FLOW_KIT))

$(TSU_BUILD)/route/$(TSU_TOP)_global.odb: $(TSU_BUILD)/sums/global_route
	@mkdir -p $(@D)
	$(call run_stage,global_route,$(FLOW_ENV) FLOW_IN=$(TSU_BUILD)/cts/$(TSU_TOP) FLOW_OUT=$(basename $@) \
		$(PNR) flow/global_route.tcl)

global-route: $(TSU_BUILD)/route/$(TSU_TOP)_global.odb

# detailed route
ROUTE_INPUTS = $(TSU_BUILD)/route/$(TSU_TOP)_global.odb $(TSU_FLOW_SDC) flow/settings.tcl flow/route.tcl

$(TSU_BUILD)/sums/route: $(TSU_BUILD)/route/$(TSU_TOP)_global.odb flow-sums-always
	$(call content_sum,$(ROUTE_INPUTS),$(PNR) $(FLOW_KIT))

$(TSU_BUILD)/route/$(TSU_TOP).odb: $(TSU_BUILD)/sums/route
	$(call run_stage,route,$(FLOW_ENV) FLOW_IN=$(TSU_BUILD)/route/$(TSU_TOP)_global FLOW_OUT=$(basename $@) \
		$(PNR) flow/route.tcl)

route: $(TSU_BUILD)/route/$(TSU_TOP).odb

# fill, then the final database, DEF and netlist
FINISH_INPUTS = $(TSU_BUILD)/route/$(TSU_TOP).odb flow/settings.tcl flow/finish.tcl

$(TSU_BUILD)/sums/finish: $(TSU_BUILD)/route/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(FINISH_INPUTS),$(PNR) $(FLOW_KIT))

$(TSU_BUILD)/final/$(TSU_TOP).odb: $(TSU_BUILD)/sums/finish
	@mkdir -p $(@D)
	$(call run_stage,finish,$(FLOW_ENV) FLOW_IN=$(TSU_BUILD)/route/$(TSU_TOP) FLOW_OUT=$(basename $@) $(PNR) flow/finish.tcl)

# GDS merged by KLayout, with the SRAMs as empty cells
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_ABSTRACTS := fakeram_256x64 fakeram7_128x64

$(TSU_BUILD)/sums/gds: $(TSU_BUILD)/final/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_BUILD)/final/$(TSU_TOP).def flow/gds.py,$(GDS_ABSTRACTS) $(FLOW_KIT))

$(TSU_BUILD)/final/$(TSU_TOP).gds: $(TSU_BUILD)/sums/gds
	$(call run_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(TSU_BUILD)/final/$(TSU_TOP).def --gds $@ \
		--top $(TSU_TOP) --abstract $(GDS_ABSTRACTS))

# picture of the routed layout, small enough to keep with the documents
$(TSU_BUILD)/sums/final_picture: $(TSU_BUILD)/final/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_BUILD)/final/$(TSU_TOP).def flow/picture.tcl,$(OPENROAD))

$(TSU_BUILD)/reports/final.png: $(TSU_BUILD)/sums/final_picture
	$(call run_stage,final_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TSU_BUILD)/final/$(TSU_TOP).def \
		PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5 $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl)
	@test $$(stat -c %s $@) -lt 300000 || { echo "flow: $@ is 300 kB or more"; exit 1; }

finish: $(TSU_BUILD)/final/$(TSU_TOP).odb $(TSU_BUILD)/final/$(TSU_TOP).gds $(TSU_BUILD)/reports/final.png

# Figures of the finished layout on extracted parasitics, which route-gate
# judges.
route-report: $(TSU_BUILD)/final/$(TSU_TOP).odb
	$(call run_stage,route_report,$(FLOW_ENV) FLOW_IN=$(TSU_BUILD)/final/$(TSU_TOP) \
		FLOW_SPEF=$(TSU_BUILD)/final/$(TSU_TOP).spef FLOW_GLOBAL_ROUTE_LOG=$(TSU_BUILD)/logs/global_route.log \
		$(PNR) flow/route_report.tcl)
	@cat $(TSU_BUILD)/reports/route_report.txt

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
