# Targets of the kit-update ECO against the frozen design

ECO_FROZEN_DEF ?= $(TSU_BUILD)/final/$(TSU_TOP).def
ECO_DEF ?= build/tsu_eco/final/tsu.def
ECO_BANNED ?= build/kit/banned_cells.txt
ECO_SDC ?= constraints/tsu_func.sdc constraints/tsu_shift.sdc constraints/tsu_flow.sdc
ECO_CELL_LEF = $(foreach vt,L R SL SRAM,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CHECKS_WORK := build/eco_checks_work

.PHONY: eco-checks eco-checks-bad

# Every check runs even after one has failed, so that all four figures are seen.
eco-checks:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/banned_cells.py $(ECO_DEF) $(ECO_BANNED) --lef $(ECO_CELL_LEF) || status=1; \
		python3 checks/retention.py $(ECO_FROZEN_DEF) $(ECO_DEF) --changed $(CHECKS_OUT)/eco_changed.txt || status=1; \
		python3 checks/macros_frozen.py $(ECO_FROZEN_DEF) $(ECO_DEF) || status=1; \
		python3 checks/sdc_exceptions.py $(ECO_SDC) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(CHECKS_OUT)/eco_checks.txt

# The retention case is a copy of the frozen DEF with one cell in twelve
# moved. It is made here, to keep a full-size DEF out of the repository.
eco-checks-bad:
	@mkdir -p $(CHECKS_OUT) $(ECO_CHECKS_WORK)
	$(call check_must_fail,checks/banned_cells.py tests/cases/eco_banned_one.def tests/cases/eco_banned_cells.txt --lef $(ECO_CELL_LEF),banned instances 1 (masters 1))
	python3 tests/cases/eco_move_cells.py $(ECO_FROZEN_DEF) $(ECO_CHECKS_WORK)/eco_moved.def
	$(call check_must_fail,checks/retention.py $(ECO_FROZEN_DEF) $(ECO_CHECKS_WORK)/eco_moved.def --changed $(ECO_CHECKS_WORK)/eco_moved_changed.txt,below the limit of 95.0%$$)
	$(call check_must_fail,checks/macros_frozen.py tests/cases/eco_macros_frozen.def tests/cases/eco_macro_moved.def,frozen design: 1 moved$$)
	$(call check_must_fail,checks/macros_frozen.py tests/cases/eco_macros_frozen.def tests/cases/eco_macro_rotated.def,frozen design: 1 rotated$$)
	$(call check_must_fail,checks/macros_frozen.py tests/cases/eco_macros_frozen.def tests/cases/eco_macro_placed.def,frozen design: 1 not FIXED$$)
	$(call check_must_fail,checks/macros_frozen.py tests/cases/eco_macros_frozen.def tests/cases/eco_macro_added.def,frozen design: 1 added$$)
	$(call check_must_fail,checks/sdc_exceptions.py tests/cases/eco_mcp_no_hold.sdc,has no -hold multiplier$$)
	$(call check_must_fail,checks/sdc_exceptions.py tests/cases/eco_mcp_no_reason.sdc,:7: multicycle path without a reason line)
	$(call check_must_fail,checks/sdc_exceptions.py tests/cases/eco_mcp_in_loop.sdc,exception inside a foreach command cannot be read)
