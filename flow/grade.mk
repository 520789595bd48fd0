# Release 1.2: the 1.6 GHz speed grade tsu_1600, a new layout of release
# 1.1's RTL on the updated kit, in the footprint of the 1.45 GHz block

TSU_1600_BUILD ?= build/tsu_1600
GRADE_SRC = $(TSU_1600_BUILD)/src
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_CONSTRAINTS = $(TSU_1600_BUILD)/constraints
GRADE_FLOW_SDC = $(GRADE_CONSTRAINTS)/tsu_flow.sdc
GRADE_FUNC_SDC = $(GRADE_CONSTRAINTS)/tsu_func.sdc
GRADE_SHIFT_SDC = $(GRADE_CONSTRAINTS)/tsu_shift.sdc
GRADE_PERIOD := 625

.PHONY: grade-sources grade-constraints grade-synth grade-floorplan grade-place grade-cts grade-global-route \
	grade-route grade-eco grade grade-spares

# Release 1.1's patched copy, with the grade's own patches on top. The
# grade's base layers predate the AHB slave's fix, so the copy takes that fix
# out again, and the metal change puts it back.
$(TSU_1600_BUILD)/sums/sources: $(ECO2_SRC)/rtl/files.f flow-sums-always
	$(call content_sum,$(GRADE_PATCHES) $(TSU_ECO2_BUILD)/sums/sources,patch -p1 -R)

$(GRADE_SRC)/rtl/files.f: $(TSU_1600_BUILD)/sums/sources
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(GRADE_SRC)/
	@for file in $(AHB_FIX_PATCHES); do patch -s -R -p1 -d $(GRADE_SRC) < $$file || exit 1; done
	@for file in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$file || exit 1; done
	@sed -i 's@$(ECO2_SRC)/@$(GRADE_SRC)/@' $(GRADE_SRC)/rtl/files.f $(GRADE_SRC)/tb/bench.f
	@echo "grade: $(words $(GRADE_PATCHES)) patches on release 1.1's sources in $(GRADE_SRC)"

grade-sources: $(GRADE_SRC)/rtl/files.f

# The grade's constraints are the released ones with the clk period, and the
# crossings bounded by it, at 625 ps. Each file must change in exactly the
# lines counted here, so that a new use of the period is not missed.
$(GRADE_CONSTRAINTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@sed -e 's/^create_clock -name clk -period 690 /create_clock -name clk -period $(GRADE_PERIOD) /' \
		-e 's/^set_max_delay 690 /set_max_delay $(GRADE_PERIOD) /' $< > $@.new
	@expected=$$(case $* in tsu_flow) echo 4;; tsu_shift) echo 3;; *) echo 0;; esac); \
	changed=$$(diff $< $@.new | grep -c '^>' || true); \
	left=$$(grep -c '690' $@.new || true); \
	if [ "$$changed" != "$$expected" ] || [ "$$left" != 0 ]; then \
		echo "grade: $@ changed $$changed lines, expected $$expected, and $$left lines still name 690"; \
		rm -f $@.new; exit 1; fi
	@mv $@.new $@

grade-constraints: $(GRADE_FLOW_SDC) $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)

# The grade's stages, which the sub-makes of checks that set TSU_BUILD to
# the grade's folder leave to flow.mk, read no more of this file.
ifneq ($(TSU_BUILD),$(TSU_1600_BUILD))

# synthesis of the grade's RTL on the updated kit (tools/grade.mk)
GRADE_SOURCES = $(foreach source,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(GRADE_SRC)/rtl/files.f 2>/dev/null),\
	$(if $(wildcard $(source)),$(source),$(GRADE_SRC)/rtl/$(source)))

$(TSU_1600_BUILD)/sums/synth: $(GRADE_SRC)/rtl/files.f $(GRADE_FLOW_SDC) $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(GRADE_SRC)/rtl/files.f $(GRADE_SOURCES) $(GRADE_FLOW_SDC) $(GRADE_SYNTH_SCRIPT) \
		tools/grade.mk $(KIT_FILES),$(GRADE_SYNTH_CMD))

$(TSU_1600_BUILD)/synth/$(TSU_TOP).v: $(TSU_1600_BUILD)/sums/synth
	@mkdir -p $(@D)
	$(call run_grade_stage,synth,SYNTH_TOP=$(TSU_TOP) SYNTH_FILE_LIST=$(GRADE_SRC)/rtl/files.f \
		SYNTH_SDC=$(GRADE_FLOW_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
		SYNTH_REPORTS=$(TSU_1600_BUILD)/reports SYNTH_KIT=$(KIT_DIR) $(GRADE_SYNTH_CMD))
	@grep -h '^Number of cells\|cells' $(TSU_1600_BUILD)/reports/synth_cells.txt | head -n 3

grade-synth: $(TSU_1600_BUILD)/synth/$(TSU_TOP).v

# $(call run_grade_stage,NAME,COMMAND) runs a stage of the grade with its log
define run_grade_stage
	@mkdir -p $(TSU_1600_BUILD)/logs $(TSU_1600_BUILD)/reports
	@echo "grade: $(1)"
	@$(2) > $(TSU_1600_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TSU_1600_BUILD)/logs/$(1).log; exit 1; }
endef

GRADE_ENV = FLOW_DIR=flow FLOW_TOP=$(TSU_TOP) FLOW_SDC=$(GRADE_FLOW_SDC) FLOW_FUNC_SDC=$(GRADE_FUNC_SDC) \
	FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_REPORTS=$(TSU_1600_BUILD)/reports ECO_KIT=$(KIT_DIR)
GRADE_SCRIPTS = $(ECO_SCRIPTS) flow/grade/settings.tcl flow/grade/figures.tcl flow/grade/error_room.tcl

# $(call grade_sum,INPUT FILES) sums a layout stage's inputs with the kit
define grade_sum
	$(call content_sum,$(1) $(GRADE_SCRIPTS) $(KIT_FILES),$(PNR) $(FLOW_KIT))
endef

# floorplan: the released floorplan script, whose die, macros and pins
# depend on nothing but the settings and the ports
$(TSU_1600_BUILD)/sums/floorplan: $(TSU_1600_BUILD)/synth/$(TSU_TOP).v flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/synth/$(TSU_TOP).v $(GRADE_FLOW_SDC) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/scan_swap.tcl)

$(TSU_1600_BUILD)/floorplan/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/floorplan
	@mkdir -p $(@D)
	$(call run_grade_stage,floorplan,$(GRADE_ENV) FLOW_NETLIST=$(TSU_1600_BUILD)/synth/$(TSU_TOP).v \
		FLOW_OUT=$(basename $@) $(PNR) flow/floorplan.tcl)

$(TSU_1600_BUILD)/sums/grid: $(TSU_1600_BUILD)/floorplan/$(TSU_TOP).odb flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/floorplan/$(TSU_TOP).odb flow/grade/pdn.tcl)

$(TSU_1600_BUILD)/grid/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/grid
	@mkdir -p $(@D)
	$(call run_grade_stage,grid,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/floorplan/$(TSU_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/grade/pdn.tcl)

# spare clusters and the revision's tie pairs, fixed before placement
$(TSU_1600_BUILD)/sums/spares: $(TSU_1600_BUILD)/grid/$(TSU_TOP).odb flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/grid/$(TSU_TOP).odb flow/grade/spares.tcl flow/spares.tcl)

$(TSU_1600_BUILD)/spares/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/spares
	@mkdir -p $(@D)
	$(call run_grade_stage,spares,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/grid/$(TSU_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/grade/spares.tcl)
	@grep '^spares:' $(TSU_1600_BUILD)/logs/spares.log

grade-floorplan: $(TSU_1600_BUILD)/spares/$(TSU_TOP).odb

# placement with the scan chains, and setup repair on the placed wires
$(TSU_1600_BUILD)/sums/place: $(TSU_1600_BUILD)/spares/$(TSU_TOP).odb flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/spares/$(TSU_TOP).odb $(GRADE_FLOW_SDC) flow/scan_stitch.tcl flow/grade/place.tcl)

$(TSU_1600_BUILD)/place/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/place
	@mkdir -p $(@D)
	$(call run_grade_stage,place,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/spares/$(TSU_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/grade/place.tcl)
	@grep '^place:' $(TSU_1600_BUILD)/logs/place.log

grade-place: $(TSU_1600_BUILD)/place/$(TSU_TOP).odb

# clock trees, then repair at SS and FF
$(TSU_1600_BUILD)/sums/cts: $(TSU_1600_BUILD)/place/$(TSU_TOP).odb $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/place/$(TSU_TOP).odb $(GRADE_FLOW_SDC) $(GRADE_FUNC_SDC) flow/grade/cts.tcl)

$(TSU_1600_BUILD)/cts/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/cts
	@mkdir -p $(@D)
	$(call run_grade_stage,cts,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/place/$(TSU_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/grade/cts.tcl)
	@grep '^cts:' $(TSU_1600_BUILD)/logs/cts.log

grade-cts: $(TSU_1600_BUILD)/cts/$(TSU_TOP).odb

# global route, which stops on any overflow
$(TSU_1600_BUILD)/sums/global_route: $(TSU_1600_BUILD)/cts/$(TSU_TOP).odb flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/cts/$(TSU_TOP).odb $(GRADE_FLOW_SDC) flow/grade/global_route.tcl)

$(TSU_1600_BUILD)/route/$(TSU_TOP)_global.odb: $(TSU_1600_BUILD)/sums/global_route
	@mkdir -p $(@D)
	$(call run_grade_stage,global_route,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/cts/$(TSU_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/grade/global_route.tcl)
	@grep '^global_route:' $(TSU_1600_BUILD)/logs/global_route.log

grade-global-route: $(TSU_1600_BUILD)/route/$(TSU_TOP)_global.odb

# detailed route and hold repair on the extracted wires
$(TSU_1600_BUILD)/sums/route: $(TSU_1600_BUILD)/route/$(TSU_TOP)_global.odb flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/route/$(TSU_TOP)_global.odb $(GRADE_FLOW_SDC) flow/grade/route.tcl)

$(TSU_1600_BUILD)/route/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/route
	$(call run_grade_stage,route,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/route/$(TSU_TOP)_global \
		FLOW_OUT=$(basename $@) $(PNR) flow/grade/route.tcl)
	@grep '^route:' $(TSU_1600_BUILD)/logs/route.log

grade-route: $(TSU_1600_BUILD)/route/$(TSU_TOP).odb

# the last violations, repaired on the routed database
$(TSU_1600_BUILD)/sums/eco: $(TSU_1600_BUILD)/route/$(TSU_TOP).odb flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/route/$(TSU_TOP).odb $(GRADE_FLOW_SDC) flow/grade/eco.tcl)

$(TSU_1600_BUILD)/eco/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/eco
	@mkdir -p $(@D) $(TSU_1600_BUILD)/steps
	$(call run_grade_stage,eco,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/route/$(TSU_TOP) \
		FLOW_STEPS=$(TSU_1600_BUILD)/steps FLOW_OUT=$(basename $@) $(PNR) flow/grade/eco.tcl)
	@grep '^grade_eco' $(TSU_1600_BUILD)/logs/eco.log

grade-eco: $(TSU_1600_BUILD)/eco/$(TSU_TOP).odb

# fill, then the final database, DEF and netlist
$(TSU_1600_BUILD)/sums/finish: $(TSU_1600_BUILD)/eco/$(TSU_TOP).odb flow-sums-always
	$(call grade_sum,$(TSU_1600_BUILD)/eco/$(TSU_TOP).odb flow/eco_finish.tcl)

$(TSU_1600_BUILD)/final/$(TSU_TOP).odb: $(TSU_1600_BUILD)/sums/finish
	@mkdir -p $(@D)
	$(call run_grade_stage,finish,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/eco/$(TSU_TOP) \
		FLOW_OUT=$(basename $@) $(PNR) flow/eco_finish.tcl)

$(TSU_1600_BUILD)/sums/gds: $(TSU_1600_BUILD)/final/$(TSU_TOP).odb flow-sums-always
	$(call content_sum,$(TSU_1600_BUILD)/final/$(TSU_TOP).def flow/gds.py,$(GDS_ABSTRACTS) $(FLOW_KIT))

$(TSU_1600_BUILD)/final/$(TSU_TOP).gds: $(TSU_1600_BUILD)/sums/gds
	$(call run_grade_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(TSU_1600_BUILD)/final/$(TSU_TOP).def --gds $@ \
		--top $(TSU_TOP) --abstract $(GDS_ABSTRACTS))

grade: $(TSU_1600_BUILD)/final/$(TSU_TOP).odb $(TSU_1600_BUILD)/final/$(TSU_TOP).gds

endif

.PHONY: grade-early grade-scan-sim grade-report grade-gate

# constraints and taps on the placed design
grade-early: $(TSU_1600_BUILD)/place/$(TSU_TOP).odb
	signoff run signoff/tsu_1600.toml --early $(TSU_1600_BUILD)/place/$(TSU_TOP).def --out $(SIGNOFF_OUT)/grade_early

# scan shift through every chain, against the chains stitched in this layout
grade-scan-sim: grade
	$(MAKE) scan-sim SCAN_SIM_DIR=build/scan_sim_grade SCAN_SIM_NETLIST=$(TSU_1600_BUILD)/final/$(TSU_TOP).v \
		SCAN_SIM_REPORT=$(TSU_1600_BUILD)/reports/scan_chains.txt

# figures of the finished layout on the updated extraction rules, from the
# ECOs' report scripts, and the gate that CI holds them to
grade-report: grade
	$(call run_grade_stage,grade_congestion,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/final/$(TSU_TOP) \
		$(PNR) flow/eco_congestion.tcl)
	$(call run_grade_stage,grade_report,$(GRADE_ENV) FLOW_IN=$(TSU_1600_BUILD)/final/$(TSU_TOP) \
		FLOW_SPEF=$(TSU_1600_BUILD)/final/$(TSU_TOP).spef \
		FLOW_GLOBAL_ROUTE_LOG=$(TSU_1600_BUILD)/logs/grade_congestion.log $(PNR) flow/eco_report.tcl)
	@cat $(TSU_1600_BUILD)/reports/eco_report.txt
	@cat $(TSU_1600_BUILD)/reports/eco_report_groups.txt

grade-gate: grade-report
	python3 checks/route_gate.py $(TSU_1600_BUILD)/reports/eco_report.txt signoff/pending
