# Targets of the two-table derivative tsu_h2 that the sign-off command does
# not measure, on its own layout, RTL and sign-off run

H2_CHECKS_OUT := build/checks_h2
H2_PLACED_DEF ?= $(TSU_H2_BUILD)/place/$(H2_TOP).def
H2_FINAL_DEF ?= $(TSU_H2_BUILD)/final/$(H2_TOP).def
H2_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/tsu_h2

# the router DRC count of flow/drc.mk reads the database by the top's name
DRC_COUNT_TOP_tsu_h2 = $(H2_TOP)

.PHONY: h2-early h2-report h2-gate h2-scan-sim h2-scan-sim-bad h2-reset-sim h2-reset-sim-bad \
	h2-signoff-checks h2-layout-checks h2-checks-bad h2-spare-check h2-spare-check-bad

# constraints and taps on the placed design
h2-early: $(TSU_H2_BUILD)/place/$(H2_TOP).odb
	signoff run signoff/tsu_h2.toml --early $(TSU_H2_BUILD)/place/$(H2_TOP).def --out $(SIGNOFF_OUT)/h2_early

# Figures of the finished layout from the ECOs' report scripts, and the gate
# that CI holds them to. The report's path groups name the block's registers,
# which sit under u_tsu here, so it reads the derivative's settings and the
# stage settings that prefix them.
h2-report: h2
	$(call run_h2_stage,h2_congestion,$(H2_ENV) FLOW_IN=$(TSU_H2_BUILD)/final/$(H2_TOP) \
		$(PNR) flow/eco_congestion.tcl)
	$(call run_h2_stage,h2_report,$(H2_ENV) FLOW_LEVEL_SETTINGS=flow/h2/settings.tcl \
		FLOW_LEVEL_STAGES=flow/h2/stages.tcl FLOW_IN=$(TSU_H2_BUILD)/final/$(H2_TOP) \
		FLOW_SPEF=$(TSU_H2_BUILD)/final/$(H2_TOP).spef \
		FLOW_GLOBAL_ROUTE_LOG=$(TSU_H2_BUILD)/logs/h2_congestion.log $(PNR) flow/eco_report.tcl)
	@cat $(TSU_H2_BUILD)/reports/eco_report.txt
	@cat $(TSU_H2_BUILD)/reports/eco_report_groups.txt

h2-gate: h2-report
	python3 checks/route_gate.py $(TSU_H2_BUILD)/reports/eco_report.txt signoff/pending

# Scan shift through every chain, against the chains stitched in this
# layout. The bench instantiates tsu, so a wrapper of that name holds tsu_h2.
H2_SCAN_SIM = $(MAKE) --no-print-directory SCAN_SIM_DIR=build/scan_sim_h2 \
	SCAN_SIM_NETLIST=$(TSU_H2_BUILD)/final/$(H2_TOP).v SCAN_SIM_REPORT=$(TSU_H2_BUILD)/reports/scan_chains.txt \
	SCAN_SIM_WRAPPER=tests/scan_shift_h2_top.sv

h2-scan-sim: h2
	$(H2_SCAN_SIM) scan-sim

# Chains 3 and 4 have 453 flops each here too.
h2-scan-sim-bad: h2
	$(H2_SCAN_SIM) scan-sim-bad

# Four-state reset of the derivative's RTL, with its top and two tables
H2_RESET_SIM = $(MAKE) --no-print-directory TSU_FILE_LIST=$(H2_SRC)/rtl/files.f \
	RESET_SIM_DIR=build/reset_sim_h2 RESET_SIM_BENCH=tests/reset_x_h2_tb.sv RESET_SIM_TOP=reset_x_h2_tb \
	RESET_SIM_MODELS='sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/tie_cells.v'

h2-reset-sim: h2-sources
	$(H2_RESET_SIM) reset-sim

h2-reset-sim-bad: h2-sources
	$(H2_RESET_SIM) reset-sim-bad

# Size against the plan's 37,000 placed instances. HOT_TABLES is 2 by the
# level's definition, not a sizing choice, so only the ceiling of 1.1 times
# the plan holds.
H2_INSTANCE_COUNT = checks/instance_count.py --planned 37000 --fixed-tables 2

# Every check runs even after one has failed, so that all five figures are
# seen. No footprint is checked, since the derivative has its own outline.
h2-signoff-checks:
	@mkdir -p $(H2_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/slvt_share.py $(H2_FINAL_DEF) || status=1; \
		python3 $(H2_INSTANCE_COUNT) $(H2_FINAL_DEF) $(H2_SRC)/rtl/$(H2_TOP).sv || status=1; \
		python3 checks/banned_cells.py $(H2_FINAL_DEF) $(ECO_BANNED) --lef $(ECO_CELL_LEF) || status=1; \
		python3 checks/ir_drop.py $(H2_SIGNOFF_RUN)/report.json || status=1; \
		python3 checks/latency.py $(H2_SIGNOFF_RUN)/bench || status=1; \
		exit $$status; \
	} 2>&1 | tee $(H2_CHECKS_OUT)/checks.txt

# the checks that read the layout alone, for CI
h2-layout-checks:
	@mkdir -p $(H2_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/slvt_share.py $(H2_FINAL_DEF) || status=1; \
		python3 $(H2_INSTANCE_COUNT) $(H2_FINAL_DEF) $(H2_SRC)/rtl/$(H2_TOP).sv || status=1; \
		python3 checks/banned_cells.py $(H2_FINAL_DEF) $(ECO_BANNED) --lef $(ECO_CELL_LEF) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(H2_CHECKS_OUT)/layout_checks.txt

# The grade's routed DEF, 49,938 instances, is over 1.1 times the plan, and
# the block's own RTL sets four tables, not two.
H2_TOO_MANY := more than 1.1 x 37,000$$
h2-checks-bad:
	@mkdir -p $(CHECKS_OUT)
	$(call check_must_fail,$(H2_INSTANCE_COUNT) $(GRADE_FINAL_DEF) $(H2_SRC)/rtl/$(H2_TOP).sv,$(H2_TOO_MANY))
	$(call check_must_fail,$(H2_INSTANCE_COUNT) $(H2_FINAL_DEF) $(H2_SRC)/rtl/tsu.sv,sets HOT_TABLES 4)

# Spare clusters by the grade's rules on this level's bands: the east band
# and the north-west corner come from the derivative's settings. The plan's
# 900 spare cells are 64 clusters, and the floor keeps the grade's margin of
# 50 under its 55. They are 2.4% of the plan's 37,000 instances, 1.5 times
# the grade's 1.6%, so the grade's bounds on the share are taken 1.5 times.
H2_SPARE_FLAGS = --settings flow/settings.tcl --settings flow/h2/settings.tcl --min-clusters 58 --share-min 1.8

h2-spare-check:
	@mkdir -p $(H2_CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/spare_cells.py $(H2_SPARE_FLAGS) --share-max 4.5 $(H2_PLACED_DEF) || status=1; \
		python3 checks/spare_cells.py $(H2_SPARE_FLAGS) --share-max 3.75 $(H2_FINAL_DEF) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(H2_CHECKS_OUT)/spare_cells.txt

# One cluster of the north-west corner removed must fail that corner's
# density: spare_c75 is the cluster that the corner's floor added, and the
# corner's 957 um2 over four clusters is one per 239 um2, above 220.
h2-spare-check-bad:
	@$(MAKE) --no-print-directory grade-spare-check-bad GRADE_CHECKS_OUT=$(H2_CHECKS_OUT) \
		SPARE_BAD_DEF=$(H2_PLACED_DEF) SPARE_BAD_CLUSTER=spare_c75 SPARE_BAD_SHARE_MAX=4.5 \
		SPARE_CHECK_FLAGS='$(H2_SPARE_FLAGS)'
	@grep '^FAIL density_northwest:' $(H2_CHECKS_OUT)/spare_bad.txt \
		|| { echo "h2-spare-check-bad: the north-west corner's density did not fail"; exit 1; }

# Every row site of the derivative's filled layout is covered by a cell. The
# grade's layout leaves sites empty under placement blockages narrower than
# a cluster, where its fill stops short and GATE.S.1 marks the bare gate
# ends beside them (doc/release.rst, release 1.4). The derivative keeps
# that out from the start, and the grade's final DEF is the bad case.
.PHONY: h2-fill-check h2-fill-check-bad
h2-fill-check: h2
	@mkdir -p $(H2_CHECKS_OUT)
	python3 checks/gate_trace.py $(H2_FINAL_DEF) | tee $(H2_CHECKS_OUT)/fill_check.txt; exit $${PIPESTATUS[0]}

h2-fill-check-bad: grade
	@mkdir -p $(CHECKS_OUT)
	$(call check_must_fail,checks/gate_trace.py $(GRADE_FINAL_DEF),empty row sites: [1-9][0-9]* empty sites)
