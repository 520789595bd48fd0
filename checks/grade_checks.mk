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

# Spare clusters of the second revision, on the placed and the routed DEF
SPARE_CHECK_FLAGS ?=

.PHONY: grade-spare-check grade-spare-check-bad meco-figures

# The placed DEF has about 6,900 instances fewer than the routed one, which
# the clock trees and repair add, so its share of spare cells is higher.
grade-spare-check:
	@mkdir -p $(GRADE_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/spare_cells.py $(SPARE_CHECK_FLAGS) --share-max 3.0 $(TSU_1600_BUILD)/place/$(TSU_TOP).def \
			|| status=1; \
		python3 checks/spare_cells.py $(SPARE_CHECK_FLAGS) $(GRADE_FINAL_DEF) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(GRADE_CHECKS_OUT)/spare_cells.txt

# $(call spare_drop_cluster,CLUSTER,DEF,COPY) writes the DEF without the
# cluster's 14 cells and its two tie nets, with the section counts corrected.
define spare_drop_cluster
	@awk -v cluster=$(1) ' \
		FNR == 1 { pass++ } \
		/^[A-Z]+ [0-9]+ ;/ { section = $$1 } \
		/^END / { section = "" } \
		section != "" && /^ *- / { \
			drop = (section == "COMPONENTS" && index($$2, cluster "_") == 1) || \
				(section == "NETS" && ($$2 == cluster "_high" || $$2 == cluster "_low")); \
			if (pass == 1 && drop) removed[section]++; \
		} \
		pass == 1 { next } \
		/^(COMPONENTS|NETS) [0-9]+ ;/ { $$2 = $$2 - removed[$$1] } \
		!drop { print } \
		/;[ \t]*$$/ { drop = 0 } \
		END { \
			if (removed["COMPONENTS"] != 14 || removed["NETS"] != 2) { \
				printf "grade-spare-check-bad: %s has %d cells and %d tie nets in %s, not 14 and 2\n", \
					cluster, removed["COMPONENTS"], removed["NETS"], FILENAME > "/dev/stderr"; \
				exit 1; \
			} \
		}' $(2) $(2) > $(3)
endef

# One whole cluster is removed. The check must then fail an item of count,
# reach or density that passed on the DEF as it was, and nothing else may
# change. If the DEF already fails those items the case proves nothing and
# fails too.
SPARE_BAD_DEF ?= $(TSU_1600_BUILD)/place/$(TSU_TOP).def
SPARE_BAD_SHARE_MAX ?= 3.0
SPARE_BAD_CLUSTER ?= spare_c01
SPARE_BAD_ITEMS = cluster_count distance density_east density_northwest density_elsewhere
grade-spare-check-bad:
	@mkdir -p $(GRADE_CHECKS_OUT)
	$(call spare_drop_cluster,$(SPARE_BAD_CLUSTER),$(SPARE_BAD_DEF),$(GRADE_CHECKS_OUT)/spare_bad.def)
	@python3 checks/spare_cells.py $(SPARE_CHECK_FLAGS) --share-max $(SPARE_BAD_SHARE_MAX) $(SPARE_BAD_DEF) \
		> $(GRADE_CHECKS_OUT)/spare_good.txt 2>&1 || true
	@if python3 checks/spare_cells.py $(SPARE_CHECK_FLAGS) --share-max $(SPARE_BAD_SHARE_MAX) \
		$(GRADE_CHECKS_OUT)/spare_bad.def > $(GRADE_CHECKS_OUT)/spare_bad.txt 2>&1; then \
		cat $(GRADE_CHECKS_OUT)/spare_bad.txt; echo "grade-spare-check-bad: removing $(SPARE_BAD_CLUSTER) passed"; exit 1; fi
	@cat $(GRADE_CHECKS_OUT)/spare_bad.txt
	@statuses() { awk '/^(PASS|FAIL|SKIP) [a-z_]+:/ && $$2 != "spare_cells:" { print $$2, $$1 }' $$1 | sort; }; \
	changed=$$(join <(statuses $(GRADE_CHECKS_OUT)/spare_good.txt) <(statuses $(GRADE_CHECKS_OUT)/spare_bad.txt) \
		| awk '$$2 != $$3 { sub(":", "", $$1); print $$1, $$2, $$3 }'); \
	broken=$$(echo "$$changed" | awk -v items="$(SPARE_BAD_ITEMS)" \
		'BEGIN { split(items, list); for (i in list) allowed[list[i]] = 1 } \
		$$2 == "PASS" && $$3 == "FAIL" && $$1 in allowed { print $$1 }'); \
	if [ -z "$$broken" ]; then \
		echo "grade-spare-check-bad: removing $(SPARE_BAD_CLUSTER) broke no item that passed on $(SPARE_BAD_DEF)"; exit 1; fi; \
	if [ "$$(echo "$$changed" | wc -l)" != "$$(echo "$$broken" | wc -l)" ]; then \
		echo "grade-spare-check-bad: removing $(SPARE_BAD_CLUSTER) changed other items:"; echo "$$changed"; exit 1; fi; \
	echo "grade-spare-check-bad: removing $(SPARE_BAD_CLUSTER) failed "$$broken
	@rm -f $(GRADE_CHECKS_OUT)/spare_bad.def

# Figures of the metal-only change against the grade's routed DEF. There is
# no bad case, since it reports figures and passes no judgement, but it fails
# when a DEF or a section cannot be read.
MECO_FINAL_DEF ?= $(TSU_MECO_BUILD)/final/$(TSU_TOP).def
meco-figures:
	@mkdir -p $(GRADE_CHECKS_OUT)
	python3 checks/meco_figures.py $(GRADE_FINAL_DEF) $(MECO_FINAL_DEF) --report $(GRADE_CHECKS_OUT)/meco_figures.txt

# The metal change: the grade's checks of the sign-off figures on its own
# layout and sign-off run, and its spare clusters with some in use
MECO_CHECKS_OUT := build/checks_meco
.PHONY: meco-signoff-checks meco-spare-check
meco-signoff-checks:
	$(MAKE) --no-print-directory grade-signoff-checks GRADE_CHECKS_OUT=$(MECO_CHECKS_OUT) \
		GRADE_FINAL_DEF=$(TSU_MECO_BUILD)/final/$(TSU_TOP).def GRADE_SIGNOFF_RUN=$(SIGNOFF_OUT)/tsu_1600_meco

meco-spare-check:
	@mkdir -p $(MECO_CHECKS_OUT)
	@set -o pipefail; python3 checks/spare_cells.py $(SPARE_CHECK_FLAGS) --eco $(TSU_MECO_BUILD)/final/$(TSU_TOP).def \
		2>&1 | tee $(MECO_CHECKS_OUT)/spare_cells.txt
