# Hand-off views of the routed block for chip integration, and their checks
#
# make views builds and checks the views of all six designs, the ECOs',
# the 1.6 GHz grade's, its metal change's and the two-table derivative's on
# the updated kit. design-views and design-views-check serve one design,
# named by the VIEWS_* variables.

VIEWS_DESIGN ?= tsu
VIEWS_FINAL ?= build/$(VIEWS_DESIGN)/final

# the cell that the views name, and where the block's instances sit under it
VIEWS_TOP ?= $(TSU_TOP)
VIEWS_INSTANCE_PREFIX ?=
VIEWS_LIB_DIR ?= $(FLOW_KIT)/lib/NLDM
VIEWS_RCX ?= $(FLOW_KIT)/rcx_patterns.rules
VIEWS_SETRC ?= $(FLOW_KIT)/setRC.tcl
VIEWS_OUT ?= build/views/$(VIEWS_DESIGN)
VIEWS_CHECK_OUT ?= build/views_check/$(VIEWS_DESIGN)
VIEWS_FLOW_SDC ?= $(TSU_FLOW_SDC)
VIEWS_FUNC_SDC ?= $(TSU_FUNC_SDC)
VIEWS_SHIFT_SDC ?= constraints/tsu_shift.sdc
VIEWS_CORNERS := SS TT FF

# the target that builds the final folder; the ECO names its own
VIEWS_BUILD ?= finish

# every layout session of the views on 4 threads
VIEWS_THREADS := 4
VIEWS_PNR = $(let TOOL_THREADS,$(VIEWS_THREADS),$(PNR))

VIEWS_SOURCE = $(VIEWS_FINAL)/$(VIEWS_TOP)
VIEWS_STEM = $(VIEWS_OUT)/$(VIEWS_DESIGN)
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CHECK_STEM = $(VIEWS_CHECK_OUT)/$(VIEWS_DESIGN)
VIEWS_MODEL_SDC = $(VIEWS_WORK)/$(notdir $(VIEWS_FUNC_SDC))

VIEWS_FILES = $(addprefix $(VIEWS_STEM),.gds .lef .v _pg.v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

VIEWS_ENV = FLOW_DIR=flow VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_LIB_DIR=$(VIEWS_LIB_DIR) VIEWS_RCX=$(VIEWS_RCX) \
	VIEWS_SETRC=$(VIEWS_SETRC) VIEWS_TOP=$(VIEWS_TOP) VIEWS_STEM=$(VIEWS_STEM) VIEWS_CHECK_STEM=$(VIEWS_CHECK_STEM) \
	VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) VIEWS_INSTANCE_PREFIX=$(VIEWS_INSTANCE_PREFIX)

# $(call views_run,LOG,COMMAND) runs one session with its log, and shows
# the log's end if it fails
define views_run
	@mkdir -p $(dir $(1))
	@echo "views: $(notdir $(1))"
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
endef

.PHONY: views design-views design-views-check views-check-bad views-sums-always

VIEWS_ECO = VIEWS_DESIGN=tsu_eco VIEWS_BUILD=eco VIEWS_LIB_DIR=$(KIT_BUILD)/lib \
	VIEWS_RCX=$(KIT_BUILD)/rcx_patterns.rules VIEWS_SETRC=$(KIT_BUILD)/setRC.tcl

VIEWS_ECO2 = VIEWS_DESIGN=tsu_eco2 VIEWS_BUILD=eco2 VIEWS_LIB_DIR=$(KIT_BUILD)/lib \
	VIEWS_RCX=$(KIT_BUILD)/rcx_patterns.rules VIEWS_SETRC=$(KIT_BUILD)/setRC.tcl

# The grade's constraints are the copies at 625 ps that flow/grade.mk makes,
# and every mode's view and check reads those.
VIEWS_GRADE = VIEWS_DESIGN=tsu_1600 VIEWS_BUILD=grade VIEWS_LIB_DIR=$(KIT_BUILD)/lib \
	VIEWS_RCX=$(KIT_BUILD)/rcx_patterns.rules VIEWS_SETRC=$(KIT_BUILD)/setRC.tcl \
	VIEWS_FLOW_SDC=$(GRADE_FLOW_SDC) VIEWS_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC)

# The metal change keeps the grade's constraints.
VIEWS_MECO = VIEWS_DESIGN=tsu_1600_meco VIEWS_BUILD=meco VIEWS_LIB_DIR=$(KIT_BUILD)/lib \
	VIEWS_RCX=$(KIT_BUILD)/rcx_patterns.rules VIEWS_SETRC=$(KIT_BUILD)/setRC.tcl \
	VIEWS_FLOW_SDC=$(GRADE_FLOW_SDC) VIEWS_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC)

# The derivative's top tsu_h2 holds the block as u_tsu and is signed off
# with the released constraints at 690 ps, so the views name the cell tsu_h2.
VIEWS_H2 = VIEWS_DESIGN=tsu_h2 VIEWS_TOP=$(H2_TOP) VIEWS_INSTANCE_PREFIX=u_tsu. VIEWS_BUILD=h2 \
	VIEWS_LIB_DIR=$(KIT_BUILD)/lib VIEWS_RCX=$(KIT_BUILD)/rcx_patterns.rules VIEWS_SETRC=$(KIT_BUILD)/setRC.tcl

views:
	$(MAKE) design-views design-views-check
	$(MAKE) design-views design-views-check $(VIEWS_ECO)
	$(MAKE) design-views design-views-check $(VIEWS_ECO2)
	$(MAKE) design-views design-views-check $(VIEWS_GRADE)
	$(MAKE) design-views design-views-check $(VIEWS_MECO)
	$(MAKE) design-views design-views-check $(VIEWS_H2)

design-views: $(VIEWS_FILES)

# The final folder is read by content, as the flow reads its stages, after
# VIEWS_BUILD has brought it up to date. The Liberty folder counts by its
# listing of names, sizes and dates.
$(VIEWS_WORK)/sum: views-sums-always | $(VIEWS_BUILD)
	@for file in $(VIEWS_SOURCE).odb $(VIEWS_SOURCE).def $(VIEWS_SOURCE).gds; do \
		test -s $$file || { echo "views: no $$file, so the design is not built"; exit 1; }; done
	$(call content_sum,$(VIEWS_SOURCE).odb $(VIEWS_SOURCE).gds $(VIEWS_RCX) $(VIEWS_SETRC) $(VIEWS_FLOW_SDC) \
		$(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) flow/settings.tcl flow/views_libraries.tcl flow/views_block.tcl \
		flow/views_model.tcl,$(VIEWS_PNR) $(VIEWS_LIB_DIR) $(shell ls -l --time-style=+%s $(VIEWS_LIB_DIR) 2>&1 | sha256sum))

# GDS of the flow, as built
$(VIEWS_STEM).gds: $(VIEWS_WORK)/sum
	cp $(VIEWS_SOURCE).gds $@

# abstract and netlists
$(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM)_pg.v &: $(VIEWS_WORK)/sum
	$(call views_run,$(VIEWS_WORK)/block.log,$(VIEWS_ENV) $(VIEWS_PNR) flow/views_block.tcl)

# The model is written from the functional constraints less their driving
# cells, which would count the port driver's delay into every arc.
$(VIEWS_MODEL_SDC): $(VIEWS_WORK)/sum
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(VIEWS_FLOW_SDC) > $(@D)/$(notdir $(VIEWS_FLOW_SDC))
	@test "$$(grep -c '^set_driving_cell' $(VIEWS_FLOW_SDC))" -gt 0 && ! grep -q 'set_driving_cell' $(@D)/$(notdir $(VIEWS_FLOW_SDC)) \
		|| { echo "views: driving cells not taken out of $(VIEWS_FLOW_SDC)"; exit 1; }
	cp $(VIEWS_FUNC_SDC) $@

# one session a corner: the corner's parasitics, extracted there, and its model
$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.spef: $(VIEWS_WORK)/sum $(VIEWS_MODEL_SDC)
	$(call views_run,$(VIEWS_WORK)/model_$*.log,$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_PNR) flow/views_model.tcl)
	@grep '^views:' $(VIEWS_WORK)/model_$*.log

# The constraints are handed over as they were signed off, with a header.
# The functional mode takes the flow's file in place of the line that
# sources it, so that each mode is one file.
$(VIEWS_STEM)_func.sdc: $(VIEWS_WORK)/sum
	@{ echo "# Functional-mode constraints of $(VIEWS_TOP) as signed off, generated by make views (flow/views.mk)"; \
		echo "# from $(VIEWS_FUNC_SDC), with $(VIEWS_FLOW_SDC) in place of the line that sources it."; \
		echo "# Do not edit."; \
		awk -v flow=$(VIEWS_FLOW_SDC) '/^source .*info script/ { while ((getline line < flow) > 0) print line; next } { print }' \
			$(VIEWS_FUNC_SDC); } > $@
	@! grep -q 'info script' $@ || { echo "views: $@ still sources a file beside it"; rm $@; exit 1; }

$(VIEWS_STEM)_shift.sdc: $(VIEWS_WORK)/sum
	@{ echo "# Shift-mode constraints of $(VIEWS_TOP) as signed off, generated by make views (flow/views.mk)"; \
		echo "# from $(VIEWS_SHIFT_SDC). Do not edit."; cat $(VIEWS_SHIFT_SDC); } > $@
	@! grep -q 'info script' $@ || { echo "views: $@ still sources a file beside it"; rm $@; exit 1; }

# checks of the views

# The model is compared with the flat block at every port but these. The
# clock ports carry no data. The resets are bounded by set_max_delay
# -ignore_clock_latency, which a model cannot hold, as its arcs include the
# clock latency to the synchronizer.
VIEWS_MODEL_SKIP := clk hclk rst_n hresetn
# in ps, twice the largest difference seen on the frozen design
VIEWS_MODEL_TOLERANCE := 2
# Inputs with no checks: scan_en is held at 0 in the functional mode, and
# the slave ignores bursts, protection and htrans[0]. The resets are
# asynchronous and have a setup bound only.
VIEWS_UNTIMED := scan_en ahb_hburst* ahb_hprot* ahb_htrans[0]
VIEWS_NO_HOLD := rst_n hresetn

VIEWS_WRAPPER = $(VIEWS_CHECK_OUT)/$(VIEWS_TOP)_model_top.v
VIEWS_CHECK_ENV = $(VIEWS_ENV) VIEWS_WRAPPER=$(VIEWS_WRAPPER) VIEWS_WRAPPER_TOP=$(VIEWS_TOP)_model_top \
	VIEWS_LEF=$(VIEWS_STEM).lef

$(VIEWS_WRAPPER): $(VIEWS_STEM).v checks/views_model.py
	@mkdir -p $(@D)
	python3 checks/views_model.py wrapper $< $@ --cell $(VIEWS_TOP) --top $(VIEWS_TOP)_model_top

$(VIEWS_CHECK_STEM)_flat_%.txt: $(VIEWS_STEM)_%.spef $(VIEWS_MODEL_SDC) flow/views_timing.tcl
	@mkdir -p $(@D)
	$(call views_run,$(VIEWS_CHECK_OUT)/flat_$*.log,$(VIEWS_CHECK_ENV) VIEWS_CORNER=$* VIEWS_TIMING=flat VIEWS_SPEF=$< \
		$(VIEWS_PNR) flow/views_timing.tcl)

$(VIEWS_CHECK_STEM)_model_%.txt: $(VIEWS_STEM)_%.lib $(VIEWS_STEM).lef $(VIEWS_WRAPPER) $(VIEWS_MODEL_SDC) flow/views_timing.tcl
	@mkdir -p $(@D)
	$(call views_run,$(VIEWS_CHECK_OUT)/top_$*.log,$(VIEWS_CHECK_ENV) VIEWS_CORNER=$* VIEWS_TIMING=model VIEWS_MODEL=$< \
		$(VIEWS_PNR) flow/views_timing.tcl)

VIEWS_SDC_PAIRS = func $(VIEWS_FUNC_SDC) $(VIEWS_STEM)_func.sdc shift $(VIEWS_SHIFT_SDC) $(VIEWS_STEM)_shift.sdc

$(VIEWS_CHECK_STEM)_func_handed.sdc: $(VIEWS_STEM)_func.sdc $(VIEWS_STEM)_shift.sdc flow/views_sdc.tcl
	@mkdir -p $(@D)
	$(call views_run,$(VIEWS_CHECK_OUT)/sdc.log,$(VIEWS_CHECK_ENV) VIEWS_SDC_PAIRS='$(VIEWS_SDC_PAIRS)' $(VIEWS_PNR) flow/views_sdc.tcl)

VIEWS_CHECK_INPUTS = $(VIEWS_FILES) $(VIEWS_CHECK_STEM)_func_handed.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_STEM)_flat_$(corner).txt $(VIEWS_CHECK_STEM)_model_$(corner).txt)

# Every check runs even after one has failed, so that all figures are seen.
design-views-check: $(VIEWS_CHECK_INPUTS)
	@set -o pipefail; { \
		status=0; \
		python3 checks/views_lef.py $(VIEWS_STEM).lef $(VIEWS_SOURCE).def || status=1; \
		python3 checks/views_liberty.py $(VIEWS_STEM).v $(VIEWS_STEM)_pg.v \
			$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib) --cell $(VIEWS_TOP) \
			--untimed '$(VIEWS_UNTIMED)' --no-hold '$(VIEWS_NO_HOLD)' || status=1; \
		for corner in $(VIEWS_CORNERS); do \
			python3 checks/views_model.py compare $(VIEWS_CHECK_STEM)_flat_$$corner.txt \
				$(VIEWS_CHECK_STEM)_model_$$corner.txt --tolerance $(VIEWS_MODEL_TOLERANCE) \
				--skip '$(VIEWS_MODEL_SKIP)' || status=1; \
		done; \
		for mode in func shift; do \
			python3 checks/views_sdc.py $$mode $(VIEWS_CHECK_STEM)_$${mode}_signed.sdc \
				$(VIEWS_CHECK_STEM)_$${mode}_handed.sdc || status=1; \
		done; \
		for corner in $(VIEWS_CORNERS); do echo "spef $$corner: $$(diff $(VIEWS_STEM)_SS.spef $(VIEWS_STEM)_$$corner.spef \
			| grep -c '^>') of $$(wc -l < $(VIEWS_STEM)_$$corner.spef) lines differ from SS"; done; \
		for corner in SS FF; do head -n 1 $(VIEWS_CHECK_STEM)_scan_en_$$corner.txt; \
			cat $(VIEWS_CHECK_STEM)_crossing_$$corner.txt; done; \
		exit $$status; \
	} 2>&1 | tee $(VIEWS_CHECK_OUT)/views_check.txt

# Each spoiled view must fail its check with the expected line.
VIEWS_BAD = $(VIEWS_CHECK_OUT)/bad

# $(call views_must_fail,COMMAND,WORDS OF THE EXPECTED FAIL LINE)
define views_must_fail
	@if $(1) > $(VIEWS_BAD)/result.txt 2>&1; then \
		cat $(VIEWS_BAD)/result.txt; echo "views-check-bad: $(word 2,$(1)) passed a spoiled view"; exit 1; fi
	@grep -q '^FAIL .*$(2)' $(VIEWS_BAD)/result.txt || { \
		cat $(VIEWS_BAD)/result.txt; echo "views-check-bad: $(word 2,$(1)) failed for another reason"; exit 1; }
	@grep '^FAIL' $(VIEWS_BAD)/result.txt
endef

VIEWS_BAD_LEF = python3 checks/views_lef.py $(VIEWS_BAD)/moved.lef $(VIEWS_SOURCE).def
VIEWS_BAD_LIBERTY = python3 checks/views_liberty.py $(VIEWS_STEM).v $(VIEWS_STEM)_pg.v $(VIEWS_BAD)/flipped_SS.lib \
	--cell $(VIEWS_TOP) --untimed '$(VIEWS_UNTIMED)' --no-hold '$(VIEWS_NO_HOLD)'
VIEWS_BAD_MODEL = python3 checks/views_model.py compare $(VIEWS_CHECK_STEM)_flat_SS.txt \
	$(VIEWS_BAD)/$(VIEWS_DESIGN)_model_SS.txt --tolerance $(VIEWS_MODEL_TOLERANCE) --skip '$(VIEWS_MODEL_SKIP)'
VIEWS_BAD_SDC = python3 checks/views_sdc.py func $(VIEWS_BAD)/$(VIEWS_DESIGN)_func_signed.sdc \
	$(VIEWS_BAD)/$(VIEWS_DESIGN)_func_handed.sdc

views-check-bad: $(VIEWS_CHECK_INPUTS)
	@mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_spoil.py lef $(VIEWS_STEM).lef $(VIEWS_BAD)/moved.lef \
		--move 'p0_rsp_hot_data[0]' --drop 'scan_out[3]'
	$(call views_must_fail,$(VIEWS_BAD_LEF),pins missing.*scan_out\[3\].*p0_rsp_hot_data\[0\] on the west side)
	python3 tests/cases/views_spoil.py direction $(VIEWS_STEM)_SS.lib $(VIEWS_BAD)/flipped_SS.lib --pin commit_valid
	$(call views_must_fail,$(VIEWS_BAD_LIBERTY),direction of commit_valid differs)
	python3 tests/cases/views_spoil.py arc $(VIEWS_STEM)_SS.lib $(VIEWS_BAD)/slower_SS.lib \
		--pin p0_rsp_cold_valid --add 20
	$(call views_run,$(VIEWS_BAD)/top.log,$(VIEWS_CHECK_ENV) VIEWS_CORNER=SS VIEWS_TIMING=model \
		VIEWS_MODEL=$(VIEWS_BAD)/slower_SS.lib VIEWS_CHECK_STEM=$(VIEWS_BAD)/$(VIEWS_DESIGN) $(VIEWS_PNR) flow/views_timing.tcl)
	$(call views_must_fail,$(VIEWS_BAD_MODEL),1 setup slacks differ.*such as p0_rsp_cold_valid.*1 hold slacks differ.*such as p0_rsp_cold_valid)
	python3 tests/cases/views_spoil.py sdc $(VIEWS_STEM)_func.sdc $(VIEWS_BAD)/func.sdc \
		--drop 'set_false_path -hold -from [get_ports {rst_n hresetn}]'
	$(call views_run,$(VIEWS_BAD)/sdc.log,$(VIEWS_CHECK_ENV) VIEWS_SDC_PAIRS='func $(VIEWS_FUNC_SDC) $(VIEWS_BAD)/func.sdc' \
		VIEWS_CHECK_STEM=$(VIEWS_BAD)/$(VIEWS_DESIGN) $(VIEWS_PNR) flow/views_sdc.tcl)
	$(call views_must_fail,$(VIEWS_BAD_SDC),lines differ)
