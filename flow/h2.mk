# Release 1.4: tsu_h2, the block with two hot tables a pipe, a new layout
# on the updated kit at 1.45 GHz in an outline of its own

TSU_H2_BUILD ?= build/tsu_h2
H2_TOP := tsu_h2
H2_SRC = $(TSU_H2_BUILD)/src
H2_PATCHES = $(sort $(wildcard h2/*.patch))

.PHONY: h2-sources h2-synth

# the metal change's sources with the derivative's patches on top
$(TSU_H2_BUILD)/sums/sources: $(MECO_SRC)/rtl/files.f flow-sums-always
	$(call content_sum,$(H2_PATCHES) $(TSU_MECO_BUILD)/sums/sources,patch -p1)

$(H2_SRC)/rtl/files.f: $(TSU_H2_BUILD)/sums/sources
	@rm -rf $(H2_SRC) && mkdir -p $(H2_SRC)
	@cp -r $(MECO_SRC)/rtl $(MECO_SRC)/tb $(MECO_SRC)/model $(MECO_SRC)/tests $(H2_SRC)/
	@for file in $(H2_PATCHES); do patch -s -p1 -d $(H2_SRC) < $$file || exit 1; done
	@sed -i 's@$(MECO_SRC)/@$(H2_SRC)/@' $(H2_SRC)/rtl/files.f $(H2_SRC)/tb/bench.f
	@echo "h2: $(words $(H2_PATCHES)) patches on the metal change's sources in $(H2_SRC)"

h2-sources: $(H2_SRC)/rtl/files.f

# $(call run_h2_stage,NAME,COMMAND) runs a stage of the derivative with its log
define run_h2_stage
	@mkdir -p $(TSU_H2_BUILD)/logs $(TSU_H2_BUILD)/reports
	@echo "h2: $(1)"
	@$(2) > $(TSU_H2_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TSU_H2_BUILD)/logs/$(1).log; exit 1; }
endef

# The derivative's synthesis and stages, which the sub-makes of checks that
# set TSU_BUILD to its folder leave to flow.mk, read no more of this file.
ifneq ($(TSU_BUILD),$(TSU_H2_BUILD))

# synthesis of the derivative's top on the updated kit, with the released
# constraints at 690 ps (tools/h2.mk)
H2_SOURCES = $(foreach source,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(H2_SRC)/rtl/files.f 2>/dev/null),\
	$(if $(wildcard $(source)),$(source),$(H2_SRC)/rtl/$(source)))

$(TSU_H2_BUILD)/sums/synth: $(H2_SRC)/rtl/files.f $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(H2_SRC)/rtl/files.f $(H2_SOURCES) $(TSU_FLOW_SDC) $(H2_SYNTH_SCRIPT) \
		tools/h2.mk $(KIT_FILES),$(H2_SYNTH_CMD))

$(TSU_H2_BUILD)/synth/$(H2_TOP).v: $(TSU_H2_BUILD)/sums/synth
	@mkdir -p $(@D)
	$(call run_h2_stage,synth,SYNTH_TOP=$(H2_TOP) SYNTH_FILE_LIST=$(H2_SRC)/rtl/files.f \
		SYNTH_SDC=$(TSU_FLOW_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
		SYNTH_REPORTS=$(TSU_H2_BUILD)/reports SYNTH_KIT=$(KIT_DIR) $(H2_SYNTH_CMD))

h2-synth: $(TSU_H2_BUILD)/synth/$(H2_TOP).v

H2_ENV = FLOW_DIR=flow FLOW_TOP=$(H2_TOP) FLOW_SDC=$(TSU_FLOW_SDC) FLOW_FUNC_SDC=$(TSU_FUNC_SDC) \
	FLOW_SHIFT_SDC=constraints/tsu_shift.sdc FLOW_REPORTS=$(TSU_H2_BUILD)/reports ECO_KIT=$(KIT_DIR)
H2_SCRIPTS = $(ECO_SCRIPTS) flow/h2/settings.tcl flow/h2/stages.tcl flow/grade/figures.tcl

# $(call h2_sum,INPUT FILES) sums a layout stage's inputs with the kit
define h2_sum
	$(call content_sum,$(1) $(H2_SCRIPTS) $(KIT_FILES),$(PNR) $(FLOW_KIT))
endef

# floorplan: the block's floorplan script with the derivative's settings
$(TSU_H2_BUILD)/sums/floorplan: $(TSU_H2_BUILD)/synth/$(H2_TOP).v flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/synth/$(H2_TOP).v $(TSU_FLOW_SDC) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/scan_swap.tcl)

$(TSU_H2_BUILD)/floorplan/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/floorplan
	@mkdir -p $(@D)
	$(call run_h2_stage,floorplan,$(H2_ENV) FLOW_LEVEL_SETTINGS=flow/h2/settings.tcl \
		FLOW_NETLIST=$(TSU_H2_BUILD)/synth/$(H2_TOP).v FLOW_OUT=$(basename $@) $(PNR) flow/floorplan.tcl)
	@grep '^floorplan:' $(TSU_H2_BUILD)/logs/floorplan.log

$(TSU_H2_BUILD)/sums/grid: $(TSU_H2_BUILD)/floorplan/$(H2_TOP).odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/floorplan/$(H2_TOP).odb flow/h2/pdn.tcl)

$(TSU_H2_BUILD)/grid/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/grid
	@mkdir -p $(@D)
	$(call run_h2_stage,grid,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/floorplan/$(H2_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/h2/pdn.tcl)

# spare clusters and the revision's tie pairs, fixed before placement
$(TSU_H2_BUILD)/sums/spares: $(TSU_H2_BUILD)/grid/$(H2_TOP).odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/grid/$(H2_TOP).odb flow/h2/spares.tcl flow/spares.tcl)

$(TSU_H2_BUILD)/spares/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/spares
	@mkdir -p $(@D)
	$(call run_h2_stage,spares,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/grid/$(H2_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/h2/spares.tcl)
	@grep '^spares:' $(TSU_H2_BUILD)/logs/spares.log | tail -n 1

# placement with the scan chains, and setup repair on the placed wires
$(TSU_H2_BUILD)/sums/place: $(TSU_H2_BUILD)/spares/$(H2_TOP).odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/spares/$(H2_TOP).odb $(TSU_FLOW_SDC) flow/scan_stitch.tcl flow/h2/place.tcl)

$(TSU_H2_BUILD)/place/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/place
	@mkdir -p $(@D)
	$(call run_h2_stage,place,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/spares/$(H2_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/h2/place.tcl)
	@grep '^place:' $(TSU_H2_BUILD)/logs/place.log

# clock trees, then repair at SS and FF
$(TSU_H2_BUILD)/sums/cts: $(TSU_H2_BUILD)/place/$(H2_TOP).odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/place/$(H2_TOP).odb $(TSU_FLOW_SDC) $(TSU_FUNC_SDC) flow/h2/cts.tcl)

$(TSU_H2_BUILD)/cts/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/cts
	@mkdir -p $(@D)
	$(call run_h2_stage,cts,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/place/$(H2_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/h2/cts.tcl)
	@grep '^cts:' $(TSU_H2_BUILD)/logs/cts.log

# global route, which stops on any overflow
$(TSU_H2_BUILD)/sums/global_route: $(TSU_H2_BUILD)/cts/$(H2_TOP).odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/cts/$(H2_TOP).odb $(TSU_FLOW_SDC) flow/h2/global_route.tcl)

$(TSU_H2_BUILD)/route/$(H2_TOP)_global.odb: $(TSU_H2_BUILD)/sums/global_route
	@mkdir -p $(@D)
	$(call run_h2_stage,global_route,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/cts/$(H2_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/h2/global_route.tcl)

# detailed route and hold repair on the extracted wires
$(TSU_H2_BUILD)/sums/route: $(TSU_H2_BUILD)/route/$(H2_TOP)_global.odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/route/$(H2_TOP)_global.odb $(TSU_FLOW_SDC) flow/h2/route.tcl)

$(TSU_H2_BUILD)/route/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/route
	$(call run_h2_stage,route,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/route/$(H2_TOP)_global \
		FLOW_OUT=$(basename $@) $(PNR) flow/h2/route.tcl)

# the last violations, repaired on the routed database
$(TSU_H2_BUILD)/sums/eco: $(TSU_H2_BUILD)/route/$(H2_TOP).odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/route/$(H2_TOP).odb $(TSU_FLOW_SDC) flow/h2/eco.tcl)

$(TSU_H2_BUILD)/eco/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/eco
	@mkdir -p $(@D) $(TSU_H2_BUILD)/steps
	$(call run_h2_stage,eco,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/route/$(H2_TOP) \
		FLOW_STEPS=$(TSU_H2_BUILD)/steps FLOW_OUT=$(basename $@) $(PNR) flow/h2/eco.tcl)
	@grep '^h2_eco' $(TSU_H2_BUILD)/logs/eco.log

# fill, then the final database, DEF and netlist
$(TSU_H2_BUILD)/sums/finish: $(TSU_H2_BUILD)/eco/$(H2_TOP).odb flow-sums-always
	$(call h2_sum,$(TSU_H2_BUILD)/eco/$(H2_TOP).odb flow/eco_finish.tcl)

$(TSU_H2_BUILD)/final/$(H2_TOP).odb: $(TSU_H2_BUILD)/sums/finish
	@mkdir -p $(@D)
	$(call run_h2_stage,finish,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/eco/$(H2_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/eco_finish.tcl)

$(TSU_H2_BUILD)/sums/gds: $(TSU_H2_BUILD)/final/$(H2_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_H2_BUILD)/final/$(H2_TOP).def flow/gds.py,$(GDS_ABSTRACTS) $(FLOW_KIT))

$(TSU_H2_BUILD)/final/$(H2_TOP).gds: $(TSU_H2_BUILD)/sums/gds
	$(call run_h2_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(TSU_H2_BUILD)/final/$(H2_TOP).def --gds $@ \
		--top $(H2_TOP) --abstract $(GDS_ABSTRACTS))

endif

.PHONY: h2-floorplan h2-place h2-cts h2-global-route h2-route h2-eco h2
h2-floorplan: $(TSU_H2_BUILD)/spares/$(H2_TOP).odb
h2-place: $(TSU_H2_BUILD)/place/$(H2_TOP).odb
h2-cts: $(TSU_H2_BUILD)/cts/$(H2_TOP).odb
h2-global-route: $(TSU_H2_BUILD)/route/$(H2_TOP)_global.odb
h2-route: $(TSU_H2_BUILD)/route/$(H2_TOP).odb
h2-eco: $(TSU_H2_BUILD)/eco/$(H2_TOP).odb
h2: $(TSU_H2_BUILD)/final/$(H2_TOP).odb $(TSU_H2_BUILD)/final/$(H2_TOP).gds

# the placed design held to the floorplan and scan targets, and a copy with
# one hot SRAM half missing, which the macro count must catch
.PHONY: h2-flow-check h2-flow-check-bad
H2_CHECK_ENV = FLOW_DIR=flow FLOW_LEVEL_SETTINGS=flow/h2/settings.tcl

h2-flow-check: $(TSU_H2_BUILD)/place/$(H2_TOP).odb
	$(call run_h2_stage,flow_check,$(H2_CHECK_ENV) CHECK_DEF=$(TSU_H2_BUILD)/place/$(H2_TOP).def \
		$(OPENROAD) -no_init -no_splash -exit flow/flow_check.tcl)
	@grep '^pass\|^FAIL\|^scan chain' $(TSU_H2_BUILD)/logs/flow_check.log
	@tail -n 1 $(TSU_H2_BUILD)/logs/flow_check.log

h2-flow-check-bad: $(TSU_H2_BUILD)/place/$(H2_TOP).odb
	@mkdir -p $(TSU_H2_BUILD)/logs
	@GOOD_DEF=$(TSU_H2_BUILD)/place/$(H2_TOP).def BAD_DEF=$(TSU_H2_BUILD)/place/flow_check_bad.def \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/flow_check_missing_macro.tcl \
		> $(TSU_H2_BUILD)/logs/flow_check_bad.log 2>&1
	@if $(H2_CHECK_ENV) CHECK_DEF=$(TSU_H2_BUILD)/place/flow_check_bad.def \
		$(OPENROAD) -no_init -no_splash -exit flow/flow_check.tcl >> $(TSU_H2_BUILD)/logs/flow_check_bad.log 2>&1; then \
		echo "flow check passed a design with a macro missing"; exit 1; fi
	@grep -q 'FAIL: macro count: 17 macros, 18 planned' $(TSU_H2_BUILD)/logs/flow_check_bad.log
	@grep '^FAIL\|^flow check' $(TSU_H2_BUILD)/logs/flow_check_bad.log
