# Targets of the 1.6 GHz grade that the sign-off command does not measure

GRADE_CHECKS_OUT := build/checks_grade
GRADE_REFERENCE_DEF ?= $(TSU_ECO2_BUILD)/final/$(TSU_TOP).def
GRADE_FINAL_DEF ?= $(TSU_1600_BUILD)/final/$(TSU_TOP).def
GRADE_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/tsu_1600

.PHONY: grade-footprint grade-footprint-bad grade-signoff-checks grade-layout-checks

# Macro places and M9 supply pins against the 1.45 GHz block. An earlier
# stage's DEF can be given, with --macros-only before the power grid.
GRADE_FOOTPRINT_DEF ?= $(GRADE_FINAL_DEF)
GRADE_FOOTPRINT_FLAGS ?=
grade-footprint:
	@mkdir -p $(GRADE_CHECKS_OUT)
	@set -o pipefail; python3 checks/footprint.py $(GRADE_FOOTPRINT_FLAGS) $(GRADE_REFERENCE_DEF) $(GRADE_FOOTPRINT_DEF) \
		2>&1 | tee $(GRADE_CHECKS_OUT)/footprint.txt

# $(call footprint_must_fail,NAME,EAST_UM) moves one VSS shape of the
# reference east and expects that move to be the only fault.
define footprint_must_fail
	python3 grade/tests/footprint_move_pin.py $(GRADE_REFERENCE_DEF) $(GRADE_CHECKS_OUT)/$(1).def --east-um $(2)
	@if python3 checks/footprint.py $(GRADE_REFERENCE_DEF) $(GRADE_CHECKS_OUT)/$(1).def \
		> $(GRADE_CHECKS_OUT)/$(1).txt 2>&1; then \
		cat $(GRADE_CHECKS_OUT)/$(1).txt; echo "grade-footprint-bad: $(1) passed"; exit 1; fi
	@cat $(GRADE_CHECKS_OUT)/$(1).txt
	@grep -qFx 'FAIL footprint: 1 supply pin shape moved against $(GRADE_REFERENCE_DEF)' $(GRADE_CHECKS_OUT)/$(1).txt \
		&& grep -qx 'supply pin shape moved: VSS M9 (.*) by ($(2), 0.000) um' $(GRADE_CHECKS_OUT)/$(1).txt \
		|| { echo "grade-footprint-bad: $(1) failed for another reason"; exit 1; }
	@rm -f $(GRADE_CHECKS_OUT)/$(1).def
endef

# Moved by the strap pitch, the shape lands on its VSS neighbour and must
# still show as one moved shape, not as a missing one. The second case moves
# it by 1 um.
grade-footprint-bad:
	@mkdir -p $(GRADE_CHECKS_OUT)
	$(call footprint_must_fail,footprint_pin_pitch,21.600)
	$(call footprint_must_fail,footprint_pin_1um,1.000)

# Every check runs even after one has failed, so that all six figures are seen.
grade-signoff-checks:
	@mkdir -p $(GRADE_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/slvt_share.py $(GRADE_FINAL_DEF) || status=1; \
		python3 checks/instance_count.py $(GRADE_FINAL_DEF) $(GRADE_SRC)/rtl/tsu.sv || status=1; \
		python3 checks/banned_cells.py $(GRADE_FINAL_DEF) $(ECO_BANNED) --lef $(ECO_CELL_LEF) || status=1; \
		python3 checks/ir_drop.py $(GRADE_SIGNOFF_RUN)/report.json || status=1; \
		python3 checks/latency.py $(GRADE_SIGNOFF_RUN)/bench || status=1; \
		python3 checks/footprint.py $(GRADE_REFERENCE_DEF) $(GRADE_FINAL_DEF) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(GRADE_CHECKS_OUT)/checks.txt

# the checks that read the layout alone, for CI
grade-layout-checks:
	@mkdir -p $(GRADE_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/slvt_share.py $(GRADE_FINAL_DEF) || status=1; \
		python3 checks/instance_count.py $(GRADE_FINAL_DEF) $(GRADE_SRC)/rtl/tsu.sv || status=1; \
		python3 checks/banned_cells.py $(GRADE_FINAL_DEF) $(ECO_BANNED) --lef $(ECO_CELL_LEF) || status=1; \
		python3 checks/footprint.py $(GRADE_REFERENCE_DEF) $(GRADE_FINAL_DEF) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(GRADE_CHECKS_OUT)/layout_checks.txt
