# Targets of the specification that the sign-off command does not measure

CHECKS_OUT := build/checks
CHECKS_LEF = $(foreach vt,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_KIT)/lef/fakeram_256x64.lef $(FLOW_KIT)/lef/fakeram7_128x64.lef
CHECKS_REPORT ?= $(SIGNOFF_OUT)/tsu/report.json
CHECKS_BENCH_LOGS ?= $(SIGNOFF_OUT)/tsu/bench

.PHONY: checks checks-bad

# Every check runs even after one has failed, so that all five figures are seen.
checks:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; { \
		status=0; \
		python3 checks/slvt_share.py $(TSU_BUILD)/final/$(TSU_TOP).def || status=1; \
		python3 checks/instance_count.py $(TSU_BUILD)/final/$(TSU_TOP).def rtl/tsu.sv || status=1; \
		python3 checks/outline.py $(TSU_BUILD)/floorplan/$(TSU_TOP).def $(CHECKS_LEF) || status=1; \
		python3 checks/ir_drop.py $(CHECKS_REPORT) || status=1; \
		python3 checks/latency.py $(CHECKS_BENCH_LOGS) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(CHECKS_OUT)/checks.txt

# $(call check_must_fail,SCRIPT AND INPUTS,WORDS OF THE EXPECTED FAIL LINE)
define check_must_fail
	@if python3 $(1) > $(CHECKS_OUT)/bad.txt 2>&1; then \
		cat $(CHECKS_OUT)/bad.txt; echo "checks-bad: $(firstword $(1)) passed a bad input"; exit 1; fi
	@grep -q '^FAIL .*$(2)' $(CHECKS_OUT)/bad.txt || { \
		cat $(CHECKS_OUT)/bad.txt; echo "checks-bad: $(firstword $(1)) failed for another reason"; exit 1; }
	@cat $(CHECKS_OUT)/bad.txt
endef

# Each bad case must fail for its own reason, not because it could not be read.
checks-bad:
	@mkdir -p $(CHECKS_OUT)
	$(call check_must_fail,checks/slvt_share.py tests/cases/checks_slvt_heavy.def,37.50% SLVT)
	$(call check_must_fail,checks/instance_count.py tests/cases/checks_slvt_heavy.def tests/cases/checks_hot_tables_3.sv,with HOT_TABLES below 4)
	$(call check_must_fail,checks/outline.py tests/cases/checks_outline_ratio.def $(CHECKS_LEF),missed: ratio$$)
	$(call check_must_fail,checks/ir_drop.py tests/cases/checks_ir_3pct.json,VDD 3%)
	$(call check_must_fail,checks/latency.py tests/cases/checks_latency_8.txt,remote cold 8 cycles)
	$(call check_must_fail,checks/latency.py tests/cases/checks_latency_missing.txt,no FIGURE latency_cold_remote_cycles)

# The routed design may carry no router DRC, overflow, unrouted net, illegal
# placement, open supply pin or negative slack that signoff/pending does not list.
.PHONY: route-gate route-gate-bad
route-gate: route-report
	python3 checks/route_gate.py $(TSU_BUILD)/reports/route_report.txt signoff/pending

route-gate-bad:
	@mkdir -p $(CHECKS_OUT)
	$(call check_must_fail,checks/route_gate.py tests/cases/route_report_bad.txt /dev/null,router DRC markers 3; flow setup at SS -5 ps)

# Every register's next state, output and SRAM input pin of each level's
# routed netlist, proved against its RTL with the registers paired by name.
# The equivalence check proves outputs and SRAM pins with registers free, and
# the sign-off's rtl check leaves 132 next states to random cycles.
.PHONY: register-proof register-proof-bad
REGISTER_PROOF_OUT := $(CHECKS_OUT)/register_proof
REGISTER_PROOF = python3 checks/register_proof.py --out $(REGISTER_PROOF_OUT)

register-proof: finish eco eco2 grade meco h2
	@mkdir -p $(REGISTER_PROOF_OUT)
	@set -o pipefail; { \
		status=0; \
		$(REGISTER_PROOF)/tsu --file-list $(TSU_FILE_LIST) --netlist $(TSU_BUILD)/final/$(TSU_TOP).v \
			--liberty-dir $(FLOW_KIT)/lib/NLDM || status=1; \
		$(REGISTER_PROOF)/tsu_eco --file-list $(TSU_FILE_LIST) --netlist $(TSU_ECO_BUILD)/final/$(TSU_TOP).v \
			--liberty-dir $(KIT_BUILD)/lib || status=1; \
		$(REGISTER_PROOF)/tsu_eco2 --file-list $(ECO2_SRC)/rtl/files.f --netlist $(TSU_ECO2_BUILD)/final/$(TSU_TOP).v \
			--liberty-dir $(KIT_BUILD)/lib || status=1; \
		$(REGISTER_PROOF)/tsu_1600 --file-list $(GRADE_SRC)/rtl/files.f --netlist $(TSU_1600_BUILD)/final/$(TSU_TOP).v \
			--liberty-dir $(KIT_BUILD)/lib || status=1; \
		$(REGISTER_PROOF)/tsu_1600_meco --file-list $(MECO_SRC)/rtl/files.f \
			--netlist $(TSU_MECO_BUILD)/final/$(TSU_TOP).v --liberty-dir $(KIT_BUILD)/lib || status=1; \
		$(REGISTER_PROOF)/tsu_h2 --file-list $(H2_SRC)/rtl/files.f --top $(H2_TOP) \
			--netlist $(TSU_H2_BUILD)/final/$(H2_TOP).v --liberty-dir $(KIT_BUILD)/lib || status=1; \
		exit $$status; \
	} 2>&1 | tee $(REGISTER_PROOF_OUT)/register_proof.txt

# Two inputs of one AO32 swapped in a decoder's syndrome cone, the kind of
# fault that the equivalence check left undecided
register-proof-bad: finish
	@mkdir -p $(CHECKS_OUT)
	python3 tests/swap_pins.py --instance _33782_ $(TSU_BUILD)/final/$(TSU_TOP).v $(CHECKS_OUT)/register_proof_bad.v
	$(call check_must_fail,checks/register_proof.py --out $(REGISTER_PROOF_OUT)/bad --file-list $(TSU_FILE_LIST) \
		--netlist $(CHECKS_OUT)/register_proof_bad.v --liberty-dir $(FLOW_KIT)/lib/NLDM,u_decoder.syndrome)
